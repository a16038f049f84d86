# Ollerton-ECA

Ollerton-ECA is the echo canceller coefficient adaptation engine of the
full-duplex cable node companion chip. For each of 32 channelizer subbands
it accumulates the 8x8 autocorrelation matrix and cross-correlation vector
of the FPGA's regressor beats over a window, solves for a tap correction by
Cholesky factorization, and writes eight complex 16-bit taps per subband
into a two-page coefficient store that the FPGA reads. It is one flat block
in sky130hd at 81.92 MHz (ss_100C_1v60) with nine 512x32 SRAM macros.

![Routed layout](runs/route_02_layout.png)

*Met1 to met4 of route 02's GDS (`runs/route_02.rst`): the SRAM macros
in a 3 by 3 grid, the logic in the west strip, channel H1 and band B.*

## Status

The RTL was frozen at commit 66123be with the outline fixed at a
2,458.24 x 1,642.88 um die (the plan, section RTL freeze). The layout of
that RTL has been taken to a routed database and GDS (route 02) and
through the whole sign-off run in `func` and `shift`, at commit f7d095d.
The run judged every check, and a second run with the pending list of
commit f2c807b ended SIGNOFF OPEN (22 passed, 8 open). The checks that rest on the RTL, the
netlists and the placement pass, but the routing does not close: global
routing leaves 94,771 of overflow with 85% of all met1 to met4 tracks in
use, so detailed routing left shorts and spacing violations that fail
routing, DRC, LVS, timing, slew and antenna checks. Nothing of the layout
is signed off. Every miss stands in `signoff/pending` with its figure.

Since route 02 the RTL has changed once, with its reasons (commit
d19cfbf): each working-set entry has its own clock gate (96,644 cells
against 101,460), and the netlist's register names now follow the RTL.
That RTL has been placed and globally routed twice (`runs/place_05.rst`)
but not detail-routed, and its global routes overflow as much as route
01's.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Regressor interval | 11 cycles | 11 | whole run, route 02 (f7d095d); bench on d19cfbf too |
| Solve, window close to last write | 8,000 cycles | 7,004 (upper bound) | whole run, route 02; bench on d19cfbf too |
| Readout latency | 5 cycles | 4 | whole run, route 02; bench on d19cfbf too |
| Bench runs | all pass | 12 of 12 | whole run, route 02 |
| Coverage | 90% of lines and branches | 99.86% lines, 99.12% branches | whole run, route 02 |
| Mutants | 85% (all), 70% (control) | 28 of 30, 18 of 20 | whole run, route 02 |
| Gate-level bench | all runs on both netlists | 24 of 24 | whole run, route 02 |
| Netlist against RTL | every register | 531 of 10,848 differ on route 02 (open); every register matches on d19cfbf's synthesized netlist | whole run, route 02; `signoff --only rtl` on d19cfbf |
| Equivalence, structure, crossings | pass | pass | whole run, route 02 |
| Cells | about 37,000 (size check: at most 111,000 without buffers and ties) | 101,460 (route 02), 96,644 (d19cfbf) | synthesis |
| Outline | 3:2 at 46%, fixed at freeze | 2,458.24 x 1,642.88 um die, 45.94% (route 02), 43.36% (d19cfbf) | `check_layout.tcl`, `check_targets.py` |
| Hold-buffer area | under 8% of cells | 1.37% (1,105 buffers) | route 02 (`check_layout.tcl`) |
| Link port-register spread at ss | 366 ps from the mean | 432 ps (open) | route 02 (`check_layout.tcl`, extracted) |
| `clk` insertion delay and skew at ss | | 5.705 ns mean, 1.811 ns skew | route 02 (`check_layout.tcl`, extracted) |
| Scan chains | every flop on a chain, each shifts | 9 chains, all shift | `tests/scan/run_scan_shift.sh` on route 02's final netlist |
| Control outputs after reset | none unknown | none | `tests/xcheck/run_xcheck.sh` on route 02's final netlist |
| Setup, func, ss | >= 0 | -2.698 ns, TNS -1,112 ns (open) | whole run, route 02 |
| Hold, func, ss / tt / ff | >= 0 | -0.168 / -0.160 / -0.100 ns (open) | whole run, route 02 |
| Routing | no violation | 36,170 markers (open) | whole run, route 02 |
| Antennas | none | 1,329 nets (open) | whole run, route 02 |
| DRC | clean | 115,971 violations (open) | whole run, route 02 |
| LVS | clean | 2,112 shorts, one between VDD and VSS (open) | whole run, route 02 |
| Slew and capacitance | Liberty and SDC limits | 695 and 172 pins over at ss (open) | whole run, route 02 |
| Clock-pin slew at tt | 150 ps | 918 ps on 66 of 10,649 pins (open) | whole run, route 02 |
| Power over the workload | | 159.9 mW, 95.1 mW of it in the macros (estimate: typical-only SRAM views) | whole run, route 02 |
| Static IR drop | 3% | 0.53% (8.47 mV) | whole run, route 02 |

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`); RTL freeze and outline.
- Bit-exact reference model against a double-precision solve
  (`python3 model/test_model.py`).
- All twelve testbench runs, on the RTL and on both netlists; coverage
  and the mutant bars.
- The clock tree step of the project's own (`flow/cts_pre.tcl`,
  `flow/cts_post.tcl`, `flow/cts_ports.tcl`, record `runs/cts_01.rst`).
- The own checks: `flow/check_layout.tcl` (utilization, hold-buffer area,
  port-register skew, insertion delay), `tests/scan/run_scan_shift.sh`
  (every chain shifted on a gate-level netlist) and
  `tests/xcheck/run_xcheck.sh` (no control output unknown after reset).
  Each was seen to fail on a damaged input.
- A layout flow from the sources to GDS, and a whole sign-off run on it.

Open:
- Routability. The netlists need 83% to 96% of every met1 to met4 track
  at global routing, and global placement diverges near an overflow of
  0.19 in every run (`runs/place_05.rst`). Detailed routing on such a
  global route takes over three hours and leaves shorts
  (`runs/route_02.rst`). Until a global route has no overflow, routing,
  antenna, DRC, LVS, timing, slew and clock-slew checks all fail.
- The `rtl` miss of route 02 is cleared in the RTL of d19cfbf, which
  has no routed database yet.
- The link port registers spread 432 ps around their mean at ss after
  routing (limit 366 ps); the `clk` tree has 1.81 ns of skew.
- In `shift`, `rst_n` reaches 1,044 asynchronous resets 8.2 ns too late
  at ss through the test-mode bypass, on the shorted and unrepaired
  routes of route 02.
- The ECO of the kit's late update (`make eco`, `make eco-checks`,
  `signoff/ollerton_eca_eco.toml`, guide `doc/eco.rst`) and the hand-off
  views (`make handoff`, guide `doc/integration.rst`) were proven on route
  02 only (`runs/eco_01.rst`). Their figures on a signed-off base are not
  measured yet.
- `make signoff` from a clean checkout has not been run; it rebuilds the
  whole flow, about five hours at this size.
- The figures in this README come from the runs named in the table.
  Route 02 was built from RTL 66123be with the flow of commit 0fd7291 and
  judged at commit f7d095d; place 05 and the RTL checks on d19cfbf come
  from that commit.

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
On a clean checkout of commit d19cfbf with an empty HOME it passed in
1,435 s.

`make signoff` builds the level from the sources to GDS (`make
flow-final`), runs the own checks (`make check-layout`, `make scan-shift`
and the four-state check on the final netlist) and then the whole
`signoff run signoff/ollerton_eca.toml`. Other targets: `make bench`,
`make mutants`, `make coverage`, `make flow-place-report` (channel
densities, timing at both corners and the layout picture), `make
flow-cts` and `make flow-route`. The picture of a final GDS is drawn by
`$PYTHON_EXE flow/gds_image.py GDS PNG` with the klayout module.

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
| `eco/` | the late kit update's views, the ECO stage and its checks |
| `handoff/` | hand-off views, their read-back check and the link pin table |
| `tests/eco/` | planted ECO inputs for the checks' bad-input runs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, plan, review table, integration and ECO guides |
| `runs/` | run table and run records |
