# Ollerton-ECA functional mode

set clk_period 12.207
set ctl_clk_period 20.0

# Hold scan shift off, since the tester drives scan_en only in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Keep the reset synchronizers in the path, since test_mode is tied low in functional use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ollerton_eca.common.sdc]
