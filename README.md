# Ollerton-ECA

Ollerton-ECA is the echo canceller coefficient adaptation engine of the
full-duplex cable node companion chip. For each of 32 channelizer subbands
it accumulates the 8x8 autocorrelation matrix and cross-correlation vector
of the FPGA's regressor beats over a window, solves for a tap correction by
Cholesky factorization, and writes eight complex 16-bit taps per subband
into a two-page coefficient store that the FPGA reads. It is one flat block
in sky130hd at 81.92 MHz (ss_100C_1v60) with nine 512x32 SRAM macros.

![Global-route congestion](runs/route_01_congestion.png)

*Overflow listed by global routing in run route 01 (`runs/route_01.rst`),
over the macros in blue; green to red for rising overflow.*

## Status

The RTL is frozen at commit 66123be (see the plan, section RTL freeze),
with the outline fixed at a 2,458.24 x 1,642.88 um die. The RTL, reference
model and testbench are complete and the testbench passes. The design has
been taken through the clock tree and global routing (route 01), but not
yet through detailed routing, so there is no routed database or GDS and
no whole sign-off run. Global routing leaves 94,771 of overflow with 85%
of all met1 to met4 tracks in use, because the netlist (101,460 cells) is
close to three times the planned size. Nothing of the layout is signed
off. The misses measured so far, and the checks that cannot run yet,
stand in `signoff/pending`.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Regressor interval | 11 cycles | 11 | bench `workload`, commit 894b035 |
| Solve, window close to last write | 8,000 cycles | 7,004 (upper bound) | bench `workload`, commit 894b035 |
| Readout latency | 5 cycles | 4 | bench `workload`, commit 894b035 |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench`, commit 894b035 |
| Coverage | 90% of lines and branches | 99.93% lines, 99.78% branches | `signoff run --only coverage`, commit 894b035 |
| Mutants | 85% (all), 70% (control) | 28 of 30, 18 of 20 | `signoff run --only mutants`, commit 894b035 |
| Gate-level bench | all runs on both netlists | 18 of 24 (open: `core_reset`, `reset_min`) | `signoff --only gatesim` on the tree database, route 01 |
| Netlist against RTL | every register | 531 of 10,848 differ (open) | `signoff --only rtl` on the tree database, route 01 |
| Cells | about 37,000 | 101,460, 95,045 without buffers and ties (open; the size check passes) | synthesis of place 02, RTL 66123be |
| Outline | 3:2 at 46% | 2,458.24 x 1,642.88 um die, 45.94% | route 01 (`check_layout.tcl`) |
| Utilization after tree and repair | | 58.72% | route 01 (`check_layout.tcl`) |
| Hold-buffer area | under 8% of cells | 1.37% (1,105 buffers) | route 01 (`check_layout.tcl`) |
| Link port-register spread at ss | 366 ps from the mean | 277 ps | route 01 (`check_layout.tcl`) |
| `clk` insertion delay and skew at ss | | 5.171 ns mean, 1.681 ns skew | route 01 (`check_layout.tcl`) |
| Scan chains | every flop on a chain, each shifts | 9 chains, 10,649 flops, all shift | `tests/scan/run_scan_shift.sh` on the tree netlist |
| Control outputs after reset | none unknown | none | `tests/xcheck/run_xcheck.sh`, synthesized netlist |
| Setup at ss, global-route parasitics | >= 0 | -0.039 ns (open) | route 01 |
| Hold at ss / ff, global-route parasitics | >= 0 | -0.682 / -0.378 ns (open) | route 01 |
| Global-route overflow | 0 | 94,771 after 10 rounds (open) | route 01 |
| Routed timing, DRC, LVS, antennas, power, IR drop | the specification's limits | not run: no routed database | |

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`); RTL freeze and outline.
- Bit-exact reference model against a double-precision solve
  (`python3 model/test_model.py`).
- All twelve testbench runs, coverage and the mutant bars.
- The clock tree step of the project's own (`flow/cts_pre.tcl`,
  `flow/cts_post.tcl`, `flow/cts_ports.tcl`, record `runs/cts_01.rst`).
- The own checks: `flow/check_layout.tcl` (utilization, hold-buffer area,
  port-register skew, insertion delay), `tests/scan/run_scan_shift.sh`
  (every chain shifted on a gate-level netlist) and
  `tests/xcheck/run_xcheck.sh` (no control output unknown after reset).
  Each was seen to fail on a damaged input.

Open:
- Routability. The netlist of the frozen RTL needs 85% of every met1 to
  met4 track (95% on met1) and leaves 94,771 of global-route overflow.
  Wider channels made it worse (`runs/place_04.rst`), and lane fences
  failed (`runs/place_03.rst`). The cell count must come down, mostly the
  solver's two flop working sets (61,188 solver cells in all); that RTL
  change has route 01 as its reason.
- Detailed routing of route 01 reached 60% of its first round (227,601
  violations after 64 minutes) and ends with the working session, so there
  is no routed database, GDS or whole sign-off run in `func` and `shift`
  yet.
- `gatesim`: `core_reset` and `reset_min` fail on both netlists with a
  read-valid pulse after a core reset; `rtl`: 531 lane registers differ
  from the RTL. Neither is diagnosed.
- `grid`: late buffers of the tree step were not joined to the supplies
  in route 01; `flow/cts_post.tcl` now runs `global_connect`, not yet
  rerun.
- Antenna repair is off while global route leaves overflow; hold misses
  of up to 0.682 ns appear at global route.
- The `clk` tree spreads the registers over 1.68 ns at ss, and the SRAM
  clock pins arrive 0.70 ns after the registers' mean
  (`runs/cts_01.rst`).
- The figures in this README come from the runs named in the table, on
  commits up to the one that adds `runs/route_01.rst`.

## Tools

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, Python 3 with NumPy, KLayout, and the sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. `build/`
holds every generated file; make it a link to a scratch folder if you like.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the solver unit bench, `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants`, the four-state
check on the synthesized netlist (`make xcheck`), then the flow through
placement, the placed-design checks (`flow/check_placed.tcl`,
`flow/check_targets.py`) and `signoff run --early` on the placed database.
On a clean checkout of commit a4365b5 with an empty HOME it passed in
1,985 s.

`make signoff` builds the level from the sources to GDS (`make
flow-final`), runs the own checks (`make check-layout`, `make scan-shift`
and the four-state check on the final netlist) and then the whole
`signoff run signoff/ollerton_eca.toml`. Other targets: `make bench`,
`make mutants`, `make coverage`, `make flow-place-report` (channel
densities, timing at both corners and the layout picture), `make
flow-cts` and `make flow-route`.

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
