# Ollerton-ECA

Ollerton-ECA is the echo canceller coefficient adaptation engine of the
full-duplex cable node companion chip. For each of 32 channelizer subbands
it accumulates the 8x8 autocorrelation matrix and cross-correlation vector
of the FPGA's regressor beats over a window, solves for a tap correction by
Cholesky factorization, and writes eight complex 16-bit taps per subband
into a two-page coefficient store that the FPGA reads. It is one flat block
in sky130hd at 81.92 MHz (ss_100C_1v60) with nine 512x32 SRAM macros.

![Trial placement](runs/place_02.png)

*Trial placement 02 (`runs/place_02.rst`): macros in blue, solver in red,
the lanes and controller logic in other colours.*

## Status

The RTL, reference model and testbench are complete and the testbench
passes. The design has been placed once on its floorplan at the real
clock and meets the placement-stage setup target there. It has not been
routed, so nothing is signed off yet.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Regressor interval | 11 cycles | 11 | bench `workload`, commit 73f9726 |
| Solve, window close to last write | 8,000 cycles | 7,004 (upper bound) | bench `workload`, commit 73f9726 |
| Readout latency | 5 cycles | 4 | bench `workload`, commit 73f9726 |
| Bench runs | all pass | 12 of 12, 12 s | `signoff run --only bench`, commit 73f9726 |
| Mutants | 85% (all), 70% (control) | 90% (27 of 30), 90% (18 of 20) | `signoff run --only mutants`, commit 73f9726 |
| Cells | about 37,000 | 101,460 (open; 95,045 without buffers and ties) | synthesis of place 02, RTL 66123be |
| Setup at ss_100C_1v60, placed | WNS no worse than -0.61 ns | +0.120 ns | place 02, RTL 66123be |
| Setup at ss_100C_1v60, global route (5 rounds) | | -0.852 ns; -1.507 ns with met1 to met3 capacitance +12% (open) | place 02, RTL 66123be |
| Global-route overflow | 0 | 82,983 after 5 rounds (open) | place 02, RTL 66123be |
| Hold at ff_n40C_1v95, placed | >= 0 | +0.053 ns | place 02, RTL 66123be |
| Banned cells | 0 | 0 | place 02, RTL 66123be |
| Outline | 3:2 at 46% | 2,458.24 x 1,642.88 um die, 45.94% | place 02, RTL 66123be |
| Constraints before routing | `signoff run --early` | PARTIAL, every judged check passes | place 02 database |
| Routed timing, IR drop, hold buffers, DRC, LVS | the specification's limits | not run | |

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`).
- Bit-exact reference model against a double-precision solve
  (`python3 model/test_model.py`).
- All twelve testbench runs and the mutant bars.

Open:
- The cell count is well over the plan, mostly in the solver (61,188
  cells, its two working sets built from flops). ABC's area script gives
  101,460 cells and timing; its delay script gives 74,992 cells but missed
  placed setup by 1.386 ns (`runs/place_01.rst`). `LANES` stays 4,
  because three lanes miss the 11-cycle interval.
- The placement does not route yet: 82,983 of overflow after five rounds,
  much of it in nets crossing the macros because the solver fills H1 under
  column 1 and pushes lane 0 away. Lane fences failed (`runs/place_03.rst`).
- At global route, setup is -0.852 ns (-1.507 ns with the +12%
  capacitance). The worst path is the solver's working-set read address;
  registering it is the likely RTL fix.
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

On a clean checkout of commit 2040bad it passed in 36 minutes; the later
synthesis and outline settings were run through `make flow-ci` from an
empty build folder (28 minutes on 4 threads), not through a clean-checkout
CI run. It runs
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
