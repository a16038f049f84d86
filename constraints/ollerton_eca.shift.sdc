# Ollerton-ECA scan shift mode

set clk_period 50.0
set ctl_clk_period 50.0

# Hold every flop in shift, with the lane and solver clock gates forced open
set_case_analysis 1 [get_ports scan_en]

# Bypass the reset synchronizers, so the tester holds the resets from the pins
set_case_analysis 1 [get_ports test_mode]

# Give a reset from its pin one shift period to reach every flop, because the bypass takes it to every
# reset pin and, through the core-in-reset flags, to data pins, and the tester holds it for whole periods
set reset_bound 50.0

source [file join [file dirname [info script]] ollerton_eca.common.sdc]
