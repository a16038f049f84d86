# Ollerton-ECA sign-off configuration

include = ["signoff/ollerton_eca.limits.toml", "signoff/ollerton_eca.power.$outline.toml"]
design = "design.json"
patience = 4

# Outline of the feed points, as ECA_OUTLINE selects it in the flow: derivative or spec
[vars]
outline = "derivative"

[files]
synth = "build/flow/results/sky130hd/ollerton_eca/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ollerton_eca/close/6_final.odb"
gds = "build/flow/results/sky130hd/ollerton_eca/close/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ollerton_eca.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ollerton_eca.shift.sdc"]

# Run-time copy of the macro LEF with antenna gate areas added
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The kit view limits these pins to 0.04 ns of slew, which no cell meets
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns transition limit is met by no standard cell; the SDC sets a real limit on these pins"

# Command word held while its toggle crosses
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_cdc.cmd_toggle", "u_ctl_cdc.cmd_ack", "u_ctl_cdc.status_toggle", "u_ctl_cdc.status_ack"]
reason = "toggle handshakes of the command and status crossings, each into an eca_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_cdc.cmd_hold", "u_ctl_cdc.cmd_hold_seq", "u_ctl_cdc.status_hold", "u_ctl_cdc.status_hold_seq"]
reason = "held words, captured only when the synchronized toggle shows a new word"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ctl_rst_n"]
reason = "each reset is released through a reset synchronizer in both domains"

# Scan chains and their ports are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"

# Runs beyond the twelve of design.json, on the same testbench
[[extra_bench]]
top = "ollerton_eca_tb"
files = ["tb/eca_tb_pkg.sv", "tb/ollerton_eca_tb.sv"]
plusargs = ["+test=start_launch", "+test=swap_delay", "+test=reset_solve"]
timescale = "1ns/1ps"

# Requests that meet at a held start, a flip and a core reset, and a core reset against the controller port, on their own testbench
[[extra_bench]]
top = "ollerton_eca_meet_tb"
files = ["tb/eca_tb_pkg.sv", "tb/ollerton_eca_meet_tb.sv"]
plusargs = ["+test=held_swap", "+test=flip_swap", "+test=status_reset", "+test=ready_reset", "+test=status_reset_sweep"]
timescale = "1ns/1ps"

# Code that no functional stimulus reaches
[[coverage.exclude]]
module = "eca_reset_sync"
text = ["assign rst_n_out = test_mode ? rst_n_in : stage2;"]
reason = "test_mode is 1 only on the tester, where the reset pins bypass the synchronizers. Functional use and every bench run hold it at 0"

[power]
mode = "func"
workload = "test=workload"
