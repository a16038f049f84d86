# Ollerton-ECA

Ollerton-ECA is the echo canceller coefficient adaptation engine of the
full-duplex cable node companion chip. For each of 32 channelizer subbands
it accumulates the 8x8 autocorrelation matrix and cross-correlation vector
of the FPGA's regressor beats over a window, solves for a tap correction by
Cholesky factorization, and writes eight complex 16-bit taps per subband
into a two-page coefficient store that the FPGA reads. It is one flat block
in sky130hd at 81.92 MHz (ss_100C_1v60) with nine 512x32 SRAM macros.

![Trial placement](runs/place_01.png)

*Trial placement 01: macros in blue, solver in red, lanes 0 to 3 in
orange, pink, light green and yellow, controller logic in the north-west
corner.*

## Status

The RTL, reference model and testbench are complete and the testbench
passes. The design has been placed once on its floorplan at the real
clock. It has not been routed, so nothing is signed off yet.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Regressor interval | 11 cycles | 11 | bench `workload`, commit 73f9726 |
| Solve, window close to last write | 8,000 cycles | 7,004 (upper bound) | bench `workload`, commit 73f9726 |
| Readout latency | 5 cycles | 4 | bench `workload`, commit 73f9726 |
| Bench runs | all pass | 12 of 12, 12 s | `signoff run --only bench`, commit 73f9726 |
| Mutants | 85% (all), 70% (control) | 90% (27 of 30), 90% (18 of 20) | `signoff run --only mutants`, commit 73f9726 |
| Cells | about 37,000 | 74,992 (open) | synthesis of place 01, commit 66123be |
| Setup at ss_100C_1v60, placed | WNS no worse than -0.61 ns | -1.386 ns (open) | place 01, commit 66123be |
| Hold at ff_n40C_1v95, placed | >= 0 | +0.054 ns | place 01, commit 66123be |
| Banned cells | 0 | 0 | place 01, commit 66123be |
| Outline | 3:2 at 46% | 2,469.28 x 1,651.04 um die, 45.86% | place 01, commit 66123be |
| Constraints before routing | `signoff run --early` | PARTIAL, every judged check passes | place 01 database, commit 2040bad SDC |
| Routed timing, IR drop, hold buffers, DRC, LVS | the specification's limits | not run | |

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`).
- Bit-exact reference model against a double-precision solve
  (`python3 model/test_model.py`).
- All twelve testbench runs and the mutant bars.

Open:
- The cell count is twice the plan, mostly in the solver's working sets
  (about 20,000 cells of flops and multiplexers). `LANES` stays 4, because
  three lanes miss the 11-cycle interval.
- Placed setup misses by 1.386 ns. The worst paths are the lanes' final
  product add and the working-set exponent write; both need a pipeline
  stage in the RTL (see `runs/place_01.rst`).
- Global routing of place 01 shows overflow that the router had not
  removed after 27 of 50 extra iterations, and the +12% met1 to met3
  capacitance timing was not obtained.
- Clock tree, routing, GDS and the whole sign-off run in both modes have
  not been run, and RTL freeze has not been declared.

## Tools

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator 5, Python 3 with NumPy, KLayout, and the sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. `build/`
holds every generated file; make it a link to a scratch folder if you like.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

On a clean checkout of commit 2040bad it passed in 36 minutes. It runs
the model tests, the solver unit bench, `signoff run --only
lock,design,bench` and `--only mutants`, then the flow through placement
(`make flow-place`), the placed-design checks (`flow/check_placed.tcl`,
`flow/check_targets.py`) and `signoff run --early` on the placed database.
Other targets: `make bench`, `make mutants`, `make coverage`,
`make flow-place-report` (channel densities, timing at both corners and the
layout picture).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated testbench cases and their generator |
| `tests/unit/` | solver unit bench and core smoke test |
| `sim/` | simulation model of the SRAM macro |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and the project's own hooks and checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, plan, review table |
| `runs/` | run table and run records |
