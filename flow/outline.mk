# Outline and macro grid, written by flow/outline.py from the synthesized netlist
# 621245 um2 of cells at synthesis, utilization 45.87%
export DIE_AREA = 0 0 2434.32 1626.56
export CORE_AREA = 5.52 5.44 2428.80 1621.12
export ECA_MACRO_COLUMNS = 190.44 948.06 1705.68
export ECA_MACRO_ROWS = 1177.76 701.76 32.64
