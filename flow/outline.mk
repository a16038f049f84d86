# Outline and macro grid, written by flow/outline.py from the synthesized netlist
# python3 flow/outline.py build/flow/reports/sky130hd/ollerton_eca/base/synth_stat.txt --write flow/outline.mk --rst build/flow/reports/sky130hd/ollerton_eca/base/channel_plan.rst
# 584959 um2 of cells at synthesis, utilization 45.85%
export DIE_AREA = 0 0 2409.94 1610.24
export CORE_AREA = 5.52 5.44 2404.42 1604.80
export ECA_MACRO_COLUMNS = 166.06 923.68 1681.30
export ECA_MACRO_ROWS = 1150.56 660.96 32.64
