# Ollerton-ECA scan shift mode

set clk_period 50.0
set ctl_clk_period 50.0

# Hold every flop in shift, with the lane and solver clock gates forced open
set_case_analysis 1 [get_ports scan_en]

# Bypass the reset synchronizers, so the tester holds the resets from the pins
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive, because the tester keeps them high for the whole shift and a reset would clear
# the chains. Through the bypass a reset pin reaches every flop, which no 12 ns bound can cover.
set_case_analysis 1 [get_ports {rst_n ctl_rst_n}]

source [file join [file dirname [info script]] ollerton_eca.common.sdc]
