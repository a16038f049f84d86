# Outline and macro grid, written by flow/outline.py from the synthesized netlist
# python3 flow/outline.py build/flow/reports/sky130hd/ollerton_eca/base/synth_stat.txt --write flow/outline.mk --rst build/flow/reports/sky130hd/ollerton_eca/base/channel_plan.rst
# 580047 um2 of cells at synthesis, utilization 45.94%
export DIE_AREA = 0 0 2405.80 1607.52
export CORE_AREA = 5.52 5.44 2400.28 1602.08
export ECA_MACRO_COLUMNS = 161.92 919.54 1677.16
export ECA_MACRO_ROWS = 1150.56 660.96 32.64
