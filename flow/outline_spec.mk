# Outline and macro places, written by flow/outline.py from the synthesized netlist
# python3 flow/outline.py build/flow/reports/sky130hd/ollerton_eca/base/synth_stat.txt --write flow/outline_spec.mk --rst build/flow/reports/sky130hd/ollerton_eca/base/channel_plan.rst --channels build/flow/reports/sky130hd/ollerton_eca/base
# 526402 um2 of cells at synthesis, utilization 45.92%
export DIE_AREA = 0 0 2369.00 1583.04
export CORE_AREA = 5.52 5.44 2363.48 1577.60
# grid: 3 by 3 grid of the second freeze, R0, MX and MY, solver along band B, over the limits in H1, V1.1, V1.2, V2.1, V2.2, V3.1, V3.2, B, V1.3, V2.3, V3.3
ECA_MACRO_COLUMNS_grid = 125.12 882.74 1640.36
ECA_MACRO_ROWS_grid = 1123.36 625.60 32.64
# turned: five turned columns by two rows, a lane in each column, solver in the west slot
ECA_MACRO_COLUMNS_turned = 54.28 516.58 978.88 1441.18 1903.48
ECA_MACRO_ROWS_turned = 870.40 35.36
# paired: five turned columns by two rows, each lane's two macros facing one gap, solver in the west slot
ECA_MACRO_COLUMNS_paired = 54.28 495.88 992.68 1427.38 1924.18
ECA_MACRO_ROWS_paired = 870.40 35.36
export ECA_MACRO_COLUMNS = $(ECA_MACRO_COLUMNS_$(ECA_ARRANGEMENT))
export ECA_MACRO_ROWS = $(ECA_MACRO_ROWS_$(ECA_ARRANGEMENT))
