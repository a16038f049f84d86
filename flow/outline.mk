# Outline and macro grid, written by flow/outline.py from the synthesized netlist
# python3 flow/outline.py build/flow/reports/sky130hd/ollerton_eca/base/synth_stat.txt --write flow/outline.mk --rst build/flow/reports/sky130hd/ollerton_eca/base/channel_plan.rst
# 525126 um2 of cells at synthesis, utilization 45.81%
export DIE_AREA = 0 0 2369.00 1583.04
export CORE_AREA = 5.52 5.44 2363.48 1577.60
export ECA_MACRO_COLUMNS = 125.12 882.74 1640.36
export ECA_MACRO_ROWS = 1123.36 625.60 32.64
