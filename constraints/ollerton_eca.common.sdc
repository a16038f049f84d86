# Ollerton-ECA clocks, ports and crossings

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_clk_period [get_ports ctl_clk]

set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their only timing view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# Hold every pin, the SRAM address and mask pins included, to the standard cells' own 1.5 ns. The macro view's
# 0.04 ns on those pins is met by no cell, and the timer takes a slew limit on ports and the design only.
set_max_transition 1.5 [current_design]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctl_clk_outside [at_mean_arrival ctl_clk]

# Link interface
set link_inputs [get_ports {lnk_rx_valid lnk_rx_data[*] lnk_rd_req lnk_rd_addr[*]}]
set link_outputs [get_ports {lnk_rx_ready lnk_rd_valid lnk_rd_data[*] lnk_rd_page}]
set_input_delay {*}$clk_outside -max 7.93 $link_inputs
set_input_delay {*}$clk_outside -min 0.0 $link_inputs
set_output_delay {*}$clk_outside -max 7.93 $link_outputs
set_output_delay {*}$clk_outside -min 0.0 $link_outputs

# Controller port
set controller_inputs [get_ports {ctl_rx_valid ctl_rx_data[*] ctl_tx_ready}]
set controller_outputs [get_ports {ctl_rx_ready ctl_tx_valid ctl_tx_data[*]}]
set_input_delay {*}$ctl_clk_outside -max 9.0 $controller_inputs
set_input_delay {*}$ctl_clk_outside -min 0.0 $controller_inputs
set_output_delay {*}$ctl_clk_outside -max 9.0 $controller_outputs
set_output_delay {*}$ctl_clk_outside -min 0.0 $controller_outputs

# Test ports
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 6.0 $core_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_test_inputs
set_output_delay {*}$clk_outside -max 6.0 $core_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ctl_clk_outside -max 6.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ctl_clk_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ctl_clk_outside -max 6.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ctl_clk_outside -min 0.0 [get_ports {scan_out[8]}]

# Resets
set_input_delay {*}$clk_outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ctl_clk_outside -max 6.0 [get_ports ctl_rst_n]
set_input_delay {*}$ctl_clk_outside -min 0.0 [get_ports ctl_rst_n]

# Bound each asynchronous reset pin to 12 ns, because its assertion reaches the flops unclocked
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]

# Drop the hold check on the reset pins, because their release is synchronized in each domain
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# Crossings between clk and ctl_clk
# Bound paths from clk to ctl_clk to 12 ns, because the clocks are asynchronous and each path ends in a synchronizer or a qualified word
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]

# Drop the hold check from clk to ctl_clk, because the two clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# Bound paths from ctl_clk to clk to 12 ns, because the clocks are asynchronous and each path ends in a synchronizer or a qualified word
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]

# Drop the hold check from ctl_clk to clk, because the two clocks have no phase relation
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
