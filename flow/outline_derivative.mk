# Outline and macro places, written by flow/outline.py from the synthesized netlist
# python3 flow/outline.py build/flow/reports/sky130hd/ollerton_eca/base/synth_stat.txt --arrangement grid --utilization 0.28 --write flow/outline_derivative.mk --rst runs/outline_01_plan.rst
# 526402 um2 of cells at synthesis, utilization 27.92%
export DIE_AREA = 0 0 2593.48 1732.64
export CORE_AREA = 5.52 5.44 2587.96 1727.20
# grid: 3 by 3 grid of the second freeze, R0, MX and MY, solver along band B
ECA_MACRO_COLUMNS_grid = 117.76 945.76 1773.76
ECA_MACRO_ROWS_grid = 1267.52 715.36 46.24
export ECA_MACRO_COLUMNS = $(ECA_MACRO_COLUMNS_$(ECA_ARRANGEMENT))
export ECA_MACRO_ROWS = $(ECA_MACRO_ROWS_$(ECA_ARRANGEMENT))
