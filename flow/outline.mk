# Outline and macro grid, written by flow/outline.py from the synthesized netlist
# python3 flow/outline.py build/flow/reports/sky130hd/ollerton_eca/base/synth_stat.txt --write flow/outline.mk --rst build/flow/reports/sky130hd/ollerton_eca/base/channel_plan.rst
# 523216 um2 of cells at synthesis, utilization 46.14%
export DIE_AREA = 0 0 2365.32 1580.32
export CORE_AREA = 5.52 5.44 2359.80 1574.88
export ECA_MACRO_COLUMNS = 121.44 879.06 1636.68
export ECA_MACRO_ROWS = 1123.36 625.60 32.64
