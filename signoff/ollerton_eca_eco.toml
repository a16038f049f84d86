# Ollerton-ECA ECO sign-off configuration

include = ["signoff/ollerton_eca_eco.limits.toml", "signoff/ollerton_eca.power.$outline.toml"]
design = "design.json"
patience = 4

# Outline of the feed points, as ECA_OUTLINE selects it in the flow: derivative or spec
[vars]
outline = "derivative"

# The ECO changes no logic, so the base's synthesized netlist stays the reference
[files]
synth = "build/flow/results/sky130hd/ollerton_eca/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ollerton_eca/eco/6_final.odb"
gds = "build/flow/results/sky130hd/ollerton_eca/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ollerton_eca.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ollerton_eca.shift.sdc"]

# Extraction with the late update's rules, met1 to met3 capacitance 12% up, written by eco/kit_update.py
[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_update/rules.openrcx.sky130A_late.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_update/rules.openrcx.sky130A_late.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_update/rules.openrcx.sky130A_late.min.calibre"

# Held against the base's final database
[frozen]
start = "build/flow/results/sky130hd/ollerton_eca/close/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the chip's top is built around the base's abstract, so the ECO keeps its outline, pins and pin order, and it may only resize, buffer and swap cells. The base is built without banned cells, so no 2111 gate is split; a split would show here as a logic change, to be reviewed and listed then"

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
