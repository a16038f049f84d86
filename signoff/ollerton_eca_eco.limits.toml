# Ollerton-ECA ECO limits from the specification, the same as the base level's

kind = "block"
kit = "sky130hd"

# Ceiling: twice the estimated 37,000 cells, since synthesis settings alone move the count by half
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Static drop at the sign-off corner, with 6 mW for each SRAM macro
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_delay_ns = 12.0

# Core clock, 81.92 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.37]

# Controller clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Link interface, west edge, 65% of the core period outside
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 7.93]
output_ns = [0.0, 7.93]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Controller port, north edge
[[timing.port]]
name = "ctl_rx_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ctl_tx_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Sustained workload: cycles per accepted regressor
[[goal]]
figure = "bench_regressor_cycles"
max = 11

# Window close to the last coefficient written, all 32 subbands
[[goal]]
figure = "bench_solve_cycles"
max = 8000

# Coefficient request sampled to data on the port
[[goal]]
figure = "bench_readout_latency"
max = 5

# Outline: no larger than the die fixed at the second RTL freeze (2,369.00 x 1,583.04 um)
[[goal]]
figure = "die_area_um2"
max = 3750222
