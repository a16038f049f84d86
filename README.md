# Ollerton-ECA

Ollerton-ECA is the echo canceller coefficient adaptation engine of the
full-duplex cable node companion chip. For each of 32 channelizer subbands
it accumulates the 8x8 autocorrelation matrix and cross-correlation vector
of the FPGA's regressor beats over a window, solves for a tap correction by
Cholesky factorization, and writes eight complex 16-bit taps per subband
into a two-page coefficient store that the FPGA reads. It is one flat block
in sky130hd at 81.92 MHz (ss_100C_1v60) with nine 512x32 SRAM macros.

![Layout of close 06 on the derivative outline](runs/close_06_layout.png)

*The GDS of close 06 (`runs/close_06.rst`, drawn by
`flow/gds_image.py`), the fifth freeze's base level on the derivative
outline: the nine SRAM macros (red) in a 3 by 3 grid, with the logic and
its wiring in the bands and gaps between them. Release 1.1's ECO level is
in `runs/eco_06_layout.png`.*

## Fifth freeze

The fifth RTL freeze is commit a9542ef. It changes the controller port's
ready flop and the command and status crossings, so that no register that
another clock samples is changed between that clock's edges by a reset
(`runs/freeze_05.rst`):

- `ctl_rx_ready` changes only at `ctl_clk` edges. Its flop is reset by
  `ctl_rst_n` alone and takes the core reset through `core_run_ctl`,
  `rst_n` synchronized to `ctl_clk`, so it is sampled low from the fourth
  `ctl_clk` edge after `rst_n` falls and high from the fourth after the
  release, and a byte taken before it falls is parsed as usual.
- The held command and status words have no reset and load only at a
  hand-over's start. Each carries the value that its toggle takes at the
  load, so a toggle change made by a reset is never taken as a new word.

The new runs (`ready_reset` and `status_reset_sweep` in the
meeting-request bench, five runs of the crossing's unit bench
`tests/unit/run_ctl_cdc.sh`) fail on the RTL of cc477dc and pass on the
fifth freeze, apart from `cmd_idle_ctl_reset_even`, which cannot fail
there. The meeting-request bench passes its five runs, the crossing unit
bench its five, the solver unit bench its six cases.

**The specification's main testbench fails on the fifth freeze.** It
wants `ctl_rx_ready` low within 150 ps of `rst_n` falling, at any phase
of `ctl_clk`, where the port's 9.0 ns output delay needs it stable before
each edge. Every one of its 15 runs stops at its first core reset
(402.981 ns, 427.395 ns in `start_launch`) with `ctl_rx_ready not low
right after rst_n fell`, so
sign-off's bench, coverage, mutants and gate-level runs, and the power
and IR-drop checks that take their activity from its workload run, stand
in `signoff/pending` on both levels. `tests/run_bench.sh` reports these
runs as listed misses (MISS) for exactly the two messages of that check.
A run-time copy of the testbench with the check narrowed to `ctl_clk`
edges from the fourth after `rst_n` falls passed all 15 runs; it is a
diagnostic, not a check.

The fifth freeze's base level is close 06 (`runs/close_06.rst`): route
10 (`runs/route_10.rst`, `make signoff-base` on a clean clone of a9542ef
at 12 threads, the flow's settings unchanged) after the closure stage.
Global route leaves no overflow and detailed routing converges to no
violations. The closure stage, with the files of 31d00d6, swaps each scan
flop whose reset is tied off for its twin without a reset (the new
synchronizer `u_core_run_ctl_sync`, whose setup on sdfrtp missed its
12 ns bound), keeps tie cells free in legalization so their padding
holds, repairs setup from -0.290 to -0.048 ns on its own report and
changes 117 cells (0.16%). `signoff run signoff/ollerton_eca.toml
--record` on close 06 passes DRC, LVS, routing, crossings, equivalence,
the final netlist against the RTL, hold at every corner in both modes
(+0.051 ns) and every source check. These stand open in
`signoff/pending`:

- slack: setup at ss -0.054 ns on 3 of 20,367 endpoints, all on paths
  from the `rst_n` pin (to the new synchronizer's D, and to the test-mode
  bypass muxes of the two `rst_n` synchronizers at -0.041 ns). The pin's
  6.0 ns input delay counts from the mean clock arrival (5.338 ns), so
  its 12 ns bound leaves 0.66 ns inside the block. The solver's paths
  meet;
- antenna: 3 nets on met3 into the address pins of lane 3's Q-part
  accumulator SRAM, up to 4.3% over the kit's ratio, after route 10's
  five and the closure stage's three antenna rounds;
- electrical: 17 slew pins at ss (worst 2.454 ns against 1.5) and 2
  capacitance pins;
- clocks: clock-pin slew at tt up to 703.4 ps on 5 of 9,914 pins, and
  sign-off's port skew 0.685 ns at ss (21 of 283 registers over). The
  own check reads the link port registers within 0.363 ns of their mean
  (limit 0.366 ns);
- bench, coverage, mutants, gatesim, power, ir and the bench goals (the
  main testbench, above);
- goals: the derivative's die (the specification's outline is missed).

The ECO level (the late kit update) is ECO 10 on close 06
(`runs/eco_10.rst`, `make signoff-eco` in the same clone). The
incremental global route now builds its grid with the routed wires
detached (`ECO_FREE_GRID`): with them in place it counted them as
blockages and left the changed nets a seventh of the met1 tracks, which
is why ECO 09 routed its changed nets up to 3.3 mm round their pins and
read -11.692 ns. ECO 10 routes 292 nets again on guides of at most
1,539 um, changes 112 cells (0.16%) with no banned cell, and reads setup
at ss -0.298 ns in sign-off. `signoff run
signoff/ollerton_eca_eco.toml --record` on ECO 10 passes routing,
antenna, DRC, LVS, frozen, equivalence, crossings, hold at every corner
in both modes (+0.053 ns) and every source check. Slack (setup -0.298 ns
at ss on 6 endpoints: `scan_in[5]` through a repair buffer driving
199 fF, and the `rst_n` pin's three paths at -0.258 ns with the late
rules), electrical (88 slew and 8 capacitance pins at ss), clocks (close
06's tree with the late rules: 770.3 ps, port skew 0.702 ns), the items
of the main testbench and the die goal stand in `signoff/pending`; power,
ir and the bench goals failed there only because their rows were added
after the run started. The own check of the link port registers fails
on the late rules (0.405 ns from their mean, limit 0.366 ns).

The layouts of the other sections of this README were built from the
third and fourth freezes. `runs/signoff.csv` holds both levels' figures
from the sign-off runs named here (`--record`).

| Target | Requirement | Close 06 (base level) | ECO 10 (ECO level) | Source |
|---|---|---|---|---|
| Regressor interval, solve, readout | 11 cycles, 8,000 cycles, 5 cycles | not measured by sign-off (the main testbench stops at its first core reset); 11, 6,849, 4 in the run-time diagnostic copy (no check) | | `make bench` |
| Main testbench runs | all pass | 0 of 15: each stops at its first core reset on the check that wants `ctl_rx_ready` low within 150 ps of `rst_n` (open, listed misses) | | `make bench` |
| Meeting-request bench, crossing unit bench | all pass | 5 of 5, 5 of 5; of the 7 new runs, 6 fail on cc477dc (`cmd_idle_ctl_reset_even` cannot) | | `make bench`, `make unit-test` |
| Solver unit bench | bit-exact and cycle-exact | 6 cases pass | | `make unit-test` |
| Coverage, mutants, gate-level bench | 90%; 85% and 70%; all runs | not measured: the main testbench stops at its first core reset (open) | | sign-off |
| Control outputs after reset, scan shift | none unknown; every chain | pass; 9 chains pass | pass; 9 chains pass | `tests/xcheck`, `make scan-shift` |
| Equivalence, final netlist against RTL | equal | equal (with `scan_en` and `test_mode` at 0) | equal | `equiv`, `rtl` |
| Cells | about 37,000 (size check: at most 111,000) | 57,823 at synthesis | | `size` |
| Outline | 3:2 at 46% | derivative 2,593.48 x 1,732.64 um, 27.89% at synthesis (46% missed, listed) | | `check_layout.tcl` |
| Global route after the tree and repair | no overflow | none (route 10) | | route 10 |
| Setup, func, ss | >= 0 | -0.054 ns, 3 endpoints, all from the `rst_n` pin (open; route 10 -0.290 ns before the closure stage) | -0.298 ns, 6 endpoints (open; close 06 with the late rules -0.600 ns) | sign-off `slack` |
| Hold, func and shift, every corner | >= 0 | met (+0.051 ns) | met (+0.053 ns) | sign-off `slack` |
| Routing, antennas, DRC, LVS | clean | routing, DRC and LVS pass; 3 antenna nets (open) | 0 router violations, antenna, DRC and LVS pass | sign-off |
| Slew and capacitance | Liberty and SDC limits | 17 slew and 2 capacitance pins at ss (open) | 88 and 8 at ss (open) | sign-off `electrical` |
| Clock-pin slew at tt | 150 ps | 703.4 ps on 5 of 9,914 pins (open) | 770.3 ps on 5 pins (open) | sign-off `clocks` |
| Port registers' spread at ss | 366 ps (plan), 500 ps (sign-off) | link ports 0.363 ns (own check, extracted); sign-off 0.685 ns, 21 of 283 over (open) | link ports 0.405 ns (own check fails); sign-off 0.702 ns (open) | `check_layout.tcl`, `clocks` |
| Hold-buffer area | under 8% of cells | 2.01% (1,409 buffers) | 2.01% | `check_layout.tcl` |
| Power, static IR drop | 3% drop | not measured: the activity comes from the main testbench's workload run (open) | not measured (open) | sign-off `power`, `ir` |
| Banned cells, ECO footprint | none; at most 5% of cells changed | | no banned cell, 112 of 72,097 cells changed (0.16%), macros unmoved | `eco/check_eco.tcl`, `frozen` |

## Outline

**The specification's outline is missed, so the block is not signed off
at it.** The third freeze's netlist does not route at the 46% outline
(2,369.00 x 1,583.04 um, 3,750,222 um2): global route after the tree and
repair leaves 51,594 overflow (attempt 05; route 07 51,687), and every
layout check of release 1.1 is open from it. The block is therefore also
built on a derivative outline, which is a proposal to the chip team:
2,593.48 x 1,732.64 um (4,493,567 um2, 19.8% over the die goal, 27.92%
starting utilization), the same 3:2 aspect, arrangement, layers and pin
order (the plan, section Derivative outline; `doc/integration.rst` gives
both abstracts and each pin's move). It is the densest of the outline
trials at 40%, 34%, 31% and 28% whose global route leaves no overflow
after the tree and repair, with the gaps beside macro row 3 held to 30%
of their rows (`runs/outline_01.rst`): no channel above 82.3% of its
tracks on any layer, setup at ss on global-route parasitics -0.048 ns
with the kit's RC and -0.498 ns with met1 to met3 capacitance raised by
12%. The die goal stands in `signoff/pending` on both levels, and the
project's floorplan check reports the 46% rule as a listed miss
(`outline_utilization_46`).

`make` builds the derivative by default; `make ECA_OUTLINE=spec` builds
the specification's outline with release 1.1's fallback routing
settings.

Route 08 (`runs/route_08.rst`) was the third freeze's base level on the
derivative (sign-off without `--record`, DRC not finished); close 05
(route 09 after the closure stage, `runs/close_05.rst`) was the fourth
freeze's, and close 06, the fifth freeze's, replaces both (section Fifth
freeze). Release 2.0
(both levels signed off but for the die goal, from one clean-checkout
`make signoff`) is not built.

## Release 1.1

Release 1.1 is tagged `release-1.1` in this repository. **The block is
not signed off.** Global route still overflows at the specification's
outline, so the flow builds the best database it can with
`-allow_congestion` and two detailed-route rounds (the fallback, named in
`flow/config.mk`, and for the ECO in `eco/eco.mk`), and every layout check
that fails stands in `signoff/pending` with its figure, cause and the
attempts made:

- The base level `ollerton_eca` is route 07 (`runs/route_07.rst`):
  `make signoff` on a clean checkout of 385dd03 (the third freeze with
  clock tree 02). Sign-off ends SIGNOFF OPEN with 22 checks passed; the
  release bars (`signoff run --release`) fail routing, antenna, drc, lvs,
  slack, clocks and electrical, with 23 passed (`runs/release_1_1.rst`).
  Setup at ss -3.033 ns, hold -1.416 / -0.895 / -0.537 ns at ss / tt /
  ff, DRC 57,466, 1,210 shorts.
- The ECO level `ollerton_eca_eco` is ECO 06 (`runs/eco_06.rst`): the
  late kit update by ECO 04's method on route 07's database, run by `make
  signoff-eco` at 154e732 after the first run at 385dd03 stopped on
  DRT-1231. It changes 0.55% of the cells, leaves no banned cell, meets
  hold at ss (sign-off: -0.038 ns at tt and ff, four endpoints in all)
  and leaves setup at ss at -4.064 ns with the late rules against the
  base's -3.984 ns. Sign-off ends SIGNOFF OPEN
  with 23 checks passed and the same seven open; the release bars fail
  those seven, with 24 passed (`record` among them).
- The hand-off views of both databases are rebuilt and read back
  (`make handoff`); the link pin table is unchanged.
- The closure stage (`make close`) ran on route 06 (close 02,
  `runs/close_02.rst`: hold met at every corner, setup at ss -3.367 to
  -8.435 ns from seven split nets that the incremental global route
  detoured by 1.7 to 3.5 mm) and, with the ECO's detour guard that this
  found, on route 07 (close 03, `runs/close_03.rst`: hold met at every
  corner, setup at ss -3.033 to -3.206 ns, one detoured split taken back).
  The closure stage is not part of `make signoff`.

`runs/signoff.csv` holds both levels' recorded figures. The main figures
of the table below name their run; the records name their commits.

## Release 1.0

Release 1.0 (tag `release-1.0`) was built from route 04 and ECO 03 on the
second freeze and is not signed off (`runs/release_1_0.rst`). Its base
ended SIGNOFF OPEN with 22 checks passed, setup at ss -8.406 ns and
76,244 of global-route overflow; its ECO level rerouted every net of a
changed cell and took setup to -68.923 ns. ECO 04 (`runs/eco_04.rst`)
then kept the base's wires where the update needs none (-10.872 ns).

## Routing at the frozen outline

Since release 1.0 each routing attempt builds the clock tree and runs its
repair before the global route that judges it (`make flow-grt`), and
`make flow-attempt-report` measures it (the plan, section Routing at the
frozen outline). On the frozen netlist and outline:

- The global-route layer adjustments are set from detailed routes of
  band windows (met1 0.10, met2 0.20, met3 0.10, met4 0.10,
  `runs/tracks_01.rst`).
- The power grid is sized to about 1.5% of static drop: met2 strap pairs
  in the free columns and met5 straps at 122.4 um instead of met4 straps
  tied to every rail. On route 04's placement it reads 1.32% / 1.25%
  (VDD / VSS) and gives global route 9.4% more tracks
  (`runs/grid_01.rst`).
- Two arrangements of turned macros (five columns by two rows, the
  solver in a west slot) score within the channel plan's limits but
  overflow more than the 3 by 3 grid after the tree and repair (109,716
  and 116,615 against 76,244, `runs/place_17.rst`), so the grid is kept.
- Global placement holds the bands between macro rows to 68%, the west
  strip to 60% and the edge bands to 50%.

Together these take the overflow after the tree and repair from 76,244
(route 04) to 41,528 (attempt 04, 8ed649f with the settings that 9524bb9
made the defaults, `runs/attempt_01.rst`), two
thirds of it over the macros, with 66% of all tracks in use. The block
still does not route. `runs/traffic_01.rst` names the signals that
cross each channel of attempt 04: over the centre macro the lanes' read
results returning to the solver take 38% of the overflow and the
solver's lane bus 19%, while each unit's own nets are still the largest
share of every channel cut. The third freeze (46c7ee1) therefore merges
the returns where the lanes sit. On its global route (attempt 05,
`runs/attempt_05.rst`, the clean-checkout `make signoff-base` of
607cd02) the nets across the gaps beside row 2 fall from 224 to 183 and
from 168 to 142, and the overflow over the centre macro from 9,453 to
7,236, but the total is 51,594: that placement put more of the solver's
own registers into the gap beside row 3 (283 nets across it against
118), and the overflow over lane 3's I macro grew from 5,225 to 12,990.
After scan and the tree's repair the rows hold 65.9% of their area, so
capping one channel moves the cells into the next.

Route 06 (`runs/route_06.rst`), the clean-checkout `make signoff-base`
of 607cd02, is the first database routed to the end with these changes:
sign-off's DRC falls from 86,598 (route 05) to 61,518, setup at ss from
-8.070 to -3.370 ns, and the reset recovery miss is gone with the
synchronizers at their pins. Static drop on the sized grid is 2.01% /
1.82%. Sign-off still ends SIGNOFF OPEN on the seven layout checks.

Route 07 (`runs/route_07.rst`), the clean-checkout `make signoff` of
385dd03, adds clock tree 02 (`runs/cts_02.rst`: SRAM clock chains timed
to the registers' mean, port-register moves capped): hold buffers fall
from 2,095 to 1,286, the own port-register check passes (0.193 ns on
placement estimates), and DRC, shorts, setup and hold improve by 7% to
17% (setup at ss -3.033 ns, DRC 57,466). The routed clock to the
coefficient store's write-data registers in the south-west corner still
arrives 2.3 ns after the mean, which makes both the hold miss and the
port-skew miss of sign-off.

## Status

This section and its table describe the third freeze and release 1.1
(route 07 and ECO 06); the fifth freeze's figures are in the section
Fifth freeze above.

The third RTL freeze is commit 46c7ee1 (the plan, section RTL freeze). It
changes only where the lanes' read results are merged on their way to the
solver: lanes 0 to 2 in a unit of their own between macro rows 1 and 2,
lane 3 beside the solver, so one merged bus crosses row 2 where two did.
The channel plan scores it at 107 of 194 free tracks in the gap beside row
2 (149 before). On it the bench, the unit bench, coverage, the mutants,
the four-state check and sign-off's gate-level runs on the synthesized
netlist pass. Its netlist is 57,104 cells and 526,402 um2, and the
outline stays the second freeze's die at 45.92% (429b73d).

The second RTL freeze is the in-place RTL of 9b0dde7, and the outline is
derived from its netlist (2,369.00 x 1,583.04 um die, 45.81%). The first
freeze (66123be) held each subband being solved in two register working
sets and needed 83% to 96% of every met1 to met4 track. That netlist and
its outline are withdrawn (the plan, section Change after the first
freeze). The solver now factors each subband in place in the lane
macros, over one shared bus with a normalizer in each lane (the plan,
section Solver). It is verified against the bit-exact model and the
schedule model at the top level and on its own.

The netlist of 9b0dde7 is 57,068 cells and 525,126 um2 with ABC's speed
script. Placed setup is +0.279 ns at ss on the frozen outline (place 16).
The block does not route in its 3 by 3 arrangement at 46%. Place 16
leaves 31,149 of global-route overflow after five rounds, 19,766 of it on
nets routed straight across macros, where no track exists. Every band is
full along its length and every gap along its height (place 13), and the
channels hold 58% to 78% of their rows after scan and repair, against
the 65% of R15. Turning the rows, lane regions, empty gaps, gap buffers
and wider gaps at 46% did not help (places 11 to 16). Outlines beyond the
specification's rules show what routing needs (`runs/place_16.rst`): on
the locked die cap (36.97%) the best split leaves 8,803, at 34% 1,100,
and from 31% (4.30 mm2, 6.4% over the cap, gaps of 170 um) global route
ends without overflow. At 28% detailed routing converges (66,429
violations after its first round, 10,786 after its fourth, mostly met1
shorts, stopped for time). The netlist's wire (4.9 m routed, a quarter
of it on the buses and wraps between units) fills the channels. A
routed layout therefore needs a decision above the block on the outline,
the layers or the arrangement, or a netlist with less wire.

Repair after routing must keep the base's wires on this database. The
closure stage and release 1.0's ECO (`runs/close_01.rst`,
`runs/eco_03.rst`) routed every net of a changed cell again through a
global route that is already full, and setup at ss fell to -37.426 ns
and -68.791 ns. Since e9d80d6 the ECO keeps the flops at their size,
gives a resized cell that had to move its base master back, and keeps
the wire of each net whose only change is a cell resized in place: ECO
04 on route 04 ended at -10.862 ns, ECO 06 on route 07 at -4.060 ns
against the base's -3.984 ns with the late rules. The closure stage on
route 06 (`runs/close_02.rst`) showed a second cause: the incremental
global route sent seven nets that a buffer had split round the full
regions, 1.7 to 3.5 mm longer than in the base, and setup at ss went from
-3.367 to -8.435 ns while hold was met. Since e11e4e9 (with 37fa740) the ECO script
takes such a split back (the buffers removed, the base wire attached
again) and lists it in `eco_detours.txt`.

Figures of the RTL and its placement are from the third freeze (46c7ee1)
and the frozen outline unless the table says otherwise. The base level's
layout figures come from route 07, `make signoff` on a clean checkout of
385dd03 (`runs/route_07.rst`); the ECO level's from ECO 06, `make
signoff-eco` at 154e732 on route 07's database with the late rules
(met1 to met3 capacitance 12% up, `runs/eco_06.rst`). The DRC figures
count the items of sign-off's report database. `runs/signoff.csv` holds
the figures that both runs recorded. Rows that the ECO does not touch
(the RTL, its bench and the outline) have no ECO entry.

| Target | Requirement | Base level (route 07) | ECO level (ECO 06, on route 07) | Source |
|---|---|---|---|---|
| Regressor interval | 11 cycles | 11 |  | `make bench`, in-place RTL |
| Solve, window close to last write | 8,000 cycles | 6,849 (bench, upper bound), 6,842 (schedule model) |  | `make bench`, `python3 model/eca_schedule.py` |
| Readout latency | 5 cycles | 4 |  | `make bench` |
| Bench runs | all pass | 12 of 12, and `start_launch`, `swap_delay`, `reset_solve` |  | `make bench` |
| Solver unit bench | bit-exact and cycle-exact | 6 cases, last write at 6,807 cycles after launch as modelled |  | `make unit-test` |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches |  | `make coverage`, third freeze (46c7ee1), testbench of aceeaab |
| Mutants | 85% (all), 70% (control) | 29 of 30, 19 of 20 (survivors below) |  | `signoff run --only mutants -j 3`, third freeze (46c7ee1), testbench of aceeaab |
| Gate-level bench | all runs on both netlists | 24 of 24 (12 runs on the synthesized and the final netlist) | 24 of 24 | route 07, ECO 06 (`gatesim`) |
| Control outputs after reset | none unknown | none, on the synthesized and the final netlist | none on the ECO netlist | `make xcheck`, route 07, ECO 06 |
| Scan shift | every chain | 9 chains pass | 9 chains pass on the ECO netlist | `make scan-shift`, route 07, ECO 06 |
| Equivalence, final netlist against RTL | equal | equal (with `scan_en` and `test_mode` at 0) | equal (with `scan_en` and `test_mode` at 0) | route 07, ECO 06 (`equiv`, `rtl`) |
| Cells | about 37,000 (size check: at most 111,000 without buffers and ties) | 57,104 (speed script, third freeze; 57,068 at the second); 80,502 with the area script on 66328fd |  | `make flow-synth` |
| Outline | 3:2 at 46%, fixed at freeze | 2,369.00 x 1,583.04 um die, 45.92% (third freeze, 46c7ee1; 45.81% at the second) |  | `flow/outline.py`, `flow/check_targets.py` |
| Channel density after scan | 65% (R15) | 49.3% to 91.8%: bands 68.6% and 64.0%, west strip 61.7%, gaps beside rows 2 and 3 up to 91.8% and 89.4% (open) |  | attempt 05 (`runs/attempt_05.rst`) |
| Global route after the tree and repair | no overflow | 51,687 after 10 rounds (open); 51,594 on attempt 05 (41,582 over macros), second freeze 41,528 (attempt 04), route 04 76,244 |  | route 07, attempts 05 and 04, route 04 |
| Setup, func, ss, before detailed routing | >= 0, within 5% of the period | -1.574 ns at global route after the tree and repair (-2.387 ns with met1 to met3 capacitance +12%) (open); -0.360 ns after the tree's repair |  | route 07, `runs/cts_02.rst` |
| Clock tree | balanced over flops and SRAM clock pins | insertion 4.990 ns mean (4.388 to 6.047 ns) at ss on placement estimates, SRAM clock pins 0.029 ns before the registers' mean; routed, the south-west corner's registers arrive up to 7.538 ns (open) | tree kept, no clock net rerouted; insertion 5.669 ns mean (5.035 to 8.393 ns) at ss with the late rules, SRAM pins 0.217 ns before the mean | route 07, ECO 06 (`check_layout.tcl`) |
| Link port-register spread at ss | 366 ps from the mean | 193 ps on placement estimates (own check, link port); sign-off's port skew over every port's registers 2,329 ps, the coefficient store's write-data registers on a late routed clock (open) | 307 ps extracted with the late rules (own check); sign-off 2,565 ps (open) | route 07, ECO 06 (`check_layout.tcl`, `clocks`) |
| Shift-mode reset path at ss | >= 0 | -8.58 ns through the test-mode bypass; no path since the shift mode holds both resets high (worst of the group +9.48 ns) |  | OpenSTA on the tree of place 14 |
| Hold-buffer area | under 8% of cells | 1.91% (1,286 buffers) | 2.16% (1,465 buffers) | route 07, ECO 06 (`check_layout.tcl`) |
| Setup, func, ss | >= 0 | -3.033 ns, 139 endpoints (open); recovery met | -4.064 ns, 220 endpoints (open); recovery met | route 07, ECO 06 |
| Hold, func and shift, ss / tt / ff | >= 0 | -1.416 / -0.895 / -0.537 ns at the coefficient store's write-data registers, on a late routed clock (open) | met / -0.038 / -0.038 ns, 3 and 1 endpoints (open) | route 07, ECO 06 |
| Routing, antennas, DRC, LVS | clean | 36,007 markers, 1,014 nets, 57,466 violations, 1,210 shorts (open) | 35,912 markers, 1,000 nets, 58,444 violations, 1,101 shorts (open) | route 07, ECO 06 |
| Slew and capacitance | Liberty and SDC limits | 713 and 221 pins over at ss (open) | 832 and 236 pins over at ss (open) | route 07, ECO 06 |
| Clock-pin slew at tt | 150 ps | 674.5 ps on 1,149 pins (open) | 755.8 ps on 1,249 pins (open) | route 07, ECO 06 |
| Power over the workload |  | 159.1 mW (estimate: typical-only SRAM views) | 161.3 mW (estimate) | route 07, ECO 06 |
| Static IR drop | 3% | 1.97% VDD, 1.93% VSS on the sized grid (estimate: typical-only SRAM views) | 2.04% VDD, 2.05% VSS on the sized grid (estimate) | route 07, ECO 06 |
| Banned cells, ECO footprint | none; at most 5% of cells changed, macros and pins unmoved | | none; 348 of 62,730 cells (0.55%), macros and pins in place | ECO 06 (`eco/check_eco.tcl`, `frozen`) |

Closed:
- The fifth RTL freeze (a9542ef): `ctl_rx_ready` and the held command
  and status words change only at their clocks' edges at a reset, with
  the meeting-request bench's `ready_reset` and `status_reset_sweep` and
  the crossing unit bench failing before and passing after
  (`runs/freeze_05.rst`).
- The ECO level's detours: the incremental global route's grid is built
  with the routed wires detached, and ECO 10 reads -0.298 ns at ss
  against ECO 09's -11.692 ns (`runs/eco_10.rst`).
- The fourth RTL freeze (a7a0a1f): the swap at a held start's opening,
  the status answer after a core reset and the reset crossings fixed,
  the meeting-request bench failing before and passing after, and every
  bench, coverage, the mutant bars and gatesim passing on it.
- Route 09 on the derivative and its closure stage (close 05): global
  route without overflow, detailed routing without violations, sign-off's
  DRC, LVS, routing, antenna, hold at every corner, IR drop and the own
  checks (`runs/route_09.rst`, `runs/close_05.rst`); setup at ss from
  -0.464 to -0.124 ns.
- ECO routing in sessions of its own and antenna repair after routing
  against the kit's rule: the late kit update on the fourth freeze routes
  to no violations and no antenna net, and sign-off's routing, antenna,
  DRC and LVS pass on ECO 08 and ECO 09.
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`, with the
  in-place solver, its bus, latencies and schedule) and review table
  (`doc/design_review.rst`, R1 to R21).
- Bit-exact reference model with the in-place storage view, and the
  schedule model with the RTL's macro latencies.
- The in-place solver RTL, its three assertions (each seen to fire on a
  broken sequencer), all fifteen testbench runs, coverage and the mutant
  bars.
- The placer's divergence: a -6.0 ns slack read on the unstitched chain
  inputs (`runs/place_06.rst`).
- The final netlists of route 07 and ECO 06 are equivalent to the RTL,
  pass the bench (`gatesim`, 24 of 24 each), the scan shift of all nine
  chains and the four-state check, and hold the hold buffers to 1.91% and
  2.16% of cell area. Their constraints (`sdc`, both modes) and static
  IR drop (1.97% and 2.05%, sized grid) pass, and the reset ports meet
  recovery.
- The ECO level's own limits on ECO 03 to ECO 06: no banned instance,
  at most 1,469 of 63,212 cells changed (ECO 03, 2.32%, limit 5%; ECO 06
  348 of 62,730, 0.55%), macros, pins, pin order and outline unchanged
  (`eco/check_eco.tcl` and sign-off's `frozen`), and each netlist passes
  equivalence, the bench, the scan shift and the four-state check.
  `eco/check_wires.tcl` finds no pin left apart on any of ECO 06's
  62,928 nets, and `flow/check_layout.tcl` passes on ECO 06 with its
  late-rule parasitics (link port registers 0.307 ns from their mean).
- The hand-off views of both release databases (`make handoff`): GDS,
  abstract LEF, Liberty at both corners (each corner in a session of its
  own), netlist, SPEF and SDC of both modes, read back by
  `handoff/check_views.py` (`runs/release_1_1.rst`, route 07 and ECO 06).
- The own checks: `flow/check_targets.py` and `flow/check_layout.tcl`
  hold the outline to 46% within half a point and to 3:2 (and
  `check_targets.py` the sign-off feed points to the flow's),
  `tests/scan/run_scan_shift.sh`, `tests/xcheck/run_xcheck.sh`, and the
  ECO's `eco/check_eco.tcl` and `eco/check_wires.tcl`, and `handoff/check_views.py`. Each was seen
  to fail on a damaged input. Since release 1.0 also `flow/check_supply.tcl`
  (every SRAM supply bar joined to its grid, in `make flow-checks`),
  seen to fail on a turned floorplan without the bar straps.
- The power grid sized to its drop budget (1.32% / 1.25% on route 04's
  placement, `runs/grid_01.rst`; 1.97% / 1.93% in sign-off on route 07)
  and the global-route adjustments set from the track trial
  (`runs/tracks_01.rst`).
- The third RTL freeze (46c7ee1) with its reruns, and clock tree 02
  through a routed run (route 07): SRAM clock pins 0.029 ns before the
  registers' mean and link port registers 0.193 ns from theirs on
  placement estimates, hold buffers 1,286.
- The closure stage keeps hold met without the detours that took setup
  down (close 03 on route 07, `runs/close_03.rst`).

- The derivative outline (`runs/outline_01.rst`): global route without
  overflow after the tree and repair, and route 08's detailed route with
  no violations; sign-off passes routing, lvs, ir, power and gatesim on
  it (`runs/route_08.rst`). The sign-off feed points, the floorplan check
  and the ECO's routing settings follow `ECA_OUTLINE`, and `make
  floorplan-test` shows the check failing on a die of neither outline,
  a feed point off the die and a missing 46% row.
- The via4 cuts on the SRAM bars carry at most 37.9% of the kit's limit
  on route 07 with each macro's current drawn along its bars (133.9% at
  the analysis's one point, `runs/grid_02.rst`), so the grid is kept.

Open:
- The specification's outline: the die goal is missed on both levels by
  the derivative (19.8% larger), listed in `signoff/pending` with the
  figures and attempts at 46%.
- The specification's main testbench against the fifth freeze: it wants
  `ctl_rx_ready` low within 150 ps of `rst_n` falling, which the port's
  9.0 ns output delay forbids between `ctl_clk` edges, so its 15 runs stop
  at their first core reset and sign-off's bench, coverage, mutants,
  gatesim, power, ir and bench goals are unmeasured on both levels.
- Close 06, the fifth freeze's base level: setup at ss -0.054 ns on three
  paths from the `rst_n` pin, 3 antenna nets at lane 3's Q-part SRAM
  address pins, 17 slew and 2 capacitance pins at ss, clock-pin slew at
  tt (703.4 ps on 5 pins) and sign-off's port skew (0.685 ns). The
  synchronizer that the fifth freeze adds takes `rst_n` at a D pin, which
  needs more setup than the reset pins of the other synchronizers; a
  fix is a later freeze. No single uninterrupted clean-checkout `make
  signoff` has run: route 10's `make signoff-base` stopped in the closure
  stage (DPL-0011), which ran again with the files of 31d00d6, and the
  base's own checks and sign-off ran by hand in the same clone.
- ECO 10, the fifth freeze's ECO level: setup at ss -0.298 ns on six
  endpoints (the `rst_n` pin's three paths at -0.258 ns with the late
  rules, and `scan_in[5]` through a 199 fF repair buffer), 88 slew and 8
  capacitance pins at ss, the base's clock misses, and the own check's
  link port registers at 0.405 ns from their mean at ss (limit 0.366 ns)
  on the late rules. The hand-off views of close 06 and ECO 10 are not
  built.
- A denser derivative: the 31% trial's channel search left band H1 at
  73 um, and it failed with and without the row-3 gap cap; a search
  that keeps H1 wide was not tried.
- Routability at the frozen outline. The measured adjustments, the
  sized grid, another arrangement and the density caps leave 41,528 of
  overflow after the tree and repair (attempt 04), against 76,244 on
  route 04 (`runs/attempt_01.rst`, `runs/place_17.rst`). The third
  freeze lowers the nets across row 2 but leaves 51,594 on its one
  placement (attempt 05, R21). The flow keeps `-allow_congestion` and
  two detailed-route rounds to build the best database.
- Channel density after scan is over the 65% of R15 in the gaps beside
  rows 2 and 3 (up to 91.8% and 89.4%, attempt 05); over all channels
  the rows hold 65.9% after scan and the tree's repair.
- Setup at global route: -1.654 ns on attempt 05, in the solver's
  normalizer (-0.905 ns on attempt 04).
- The turned arrangement's supply: on place 17's turned floorplan 12 of
  the 36 SRAM supply bars (the row-1 macros) get no via from the bar
  straps (`flow/check_supply.tcl`). The arrangement is not used.
- The clock tree: 4.990 ns mean insertion at ss on route 07's placement
  estimates, with the ungated registers behind the tree builder's delay
  buffers later than the gated ones. Routed, the coefficient store's
  write-data registers in the congested south-west corner get their
  clock at 7.538 ns at ss against a mean of 5.209 ns, which gives both
  the hold miss and sign-off's port-skew miss; the clock routes there
  were not traced further. Clock-pin slew at tt is 674.5 ps (limit 150).
- Mutant survivors (the plan, section Mutant survivors): 1 and 91 change
  no port, and each has its reason there. 103, which changes
  `ctl_tx_data` only while `ctl_tx_valid` is low, is caught since the
  interface specification says that the port holds the last byte
  transferred then and the testbench checks it. Since the sequencer
  writes each slot's `issue` by its own expression (a12db27), Yosys finds
  no combinational loop in the block, and sign-off's proof of equivalent
  mutants runs. It proved 21 and 106 of the draw equivalent.
- Route 07's and ECO 06's layout checks: routing, antennas, DRC, LVS,
  slack (setup -3.033 and -4.064 ns at ss; hold -1.416 ns at ss on the
  base, -0.038 ns at tt and ff on the ECO level), slew and capacitance
  and the clocks, all from the overflowed global route
  (`signoff/pending`, `runs/route_07.rst`, `runs/eco_06.rst`). The
  release bars fail these seven on both levels (`runs/release_1_1.rst`).
- The closure stage on route 07 (the specification's outline) met hold
  at every corner but left setup at ss at -3.206 ns (close 03). Since
  5bc0d57 it is part of the base level (`runs/close_05.rst`).
- Detailed routing of the base, the ECO and the closure stage is bounded
  (two rounds and one round) and antenna repair is off, as the fallback
  for an overflowed global route needs; both ECO 06 and close 03 needed
  one retry after DRT-1231 at a cell that they did not touch.
- `make signoff` on a clean checkout of 385dd03 built both levels in
  4 h 20 min (14:48 to 19:08 at 12 and 8 threads, route 07 and ECO 06,
  the ECO's first run stopped on DRT-1231 and its second at 154e732
  included, `runs/release_1_1.rst`).

## Tools

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, Python 3 with NumPy, KLayout, and the sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. `build/`
holds every generated file; make it a link to a scratch folder if you like.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the solver and crossing unit benches, `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants`, the four-state
check on the synthesized netlist (`make xcheck`), then the flow through
placement, the placed-design checks (`flow/check_placed.tcl`,
`flow/check_targets.py`) and `signoff run --early` on the placed database.
On a clean checkout of commit 38e9cbe with an empty HOME it passed in
793 s; the commits after it change only run records, two rows of
`signoff/pending` for the ECO level's goals and this README. Since the
fifth freeze, `signoff run --only lock,design,bench`, `--only coverage`
and `--only mutants` end SIGNOFF PARTIAL with the main testbench's items
open, and `tests/run_bench.sh` reports its runs as listed misses
(section Fifth freeze).

`make signoff` builds and signs off both levels. `make signoff-base`
builds the base from the sources to GDS (`make flow-final`), runs the
closure stage on its routed database (`make close`, whose result under
`build/flow/results/sky130hd/ollerton_eca/close` is the base level), the
own checks (`make close-checks`, which hold `flow/check_layout.tcl` on
the closed database's extraction, `make scan-shift` and the four-state
check on the closed netlist) and the whole `signoff run
signoff/ollerton_eca.toml --record`. `make signoff-eco` then takes the
late kit update on the base's database (`make eco`), runs the ECO's own
checks (`make eco-checks`, the scan shift and the four-state check on
the ECO netlist) and `signoff run signoff/ollerton_eca_eco.toml
--record`. `make release` runs the release bars on both levels, and `make
handoff` writes and checks the hand-off views of both databases
(`doc/integration.rst`). `make close` runs the closure stage on the
flow's routed database (`runs/close_06.rst`). Other targets: `make bench`,
`make mutants`, `make coverage`, `make flow-place-report` (channel
densities, timing at both corners and the layout picture), `make
flow-grt` (the flow up to the global route after the tree and repair),
`make flow-attempt-report` (an attempt's figures at that global route,
`runs/attempt_00.rst`), `make flow-supply` (every SRAM supply bar joined
to the grid), `make flow-tracks` (the track trial on a band window,
`runs/tracks_01.rst`), `make flow-cts` and `make flow-route`.
`ECA_ARRANGEMENT=turned` or `paired` builds the arrangements of
`runs/place_17.rst`. The picture of a final GDS is drawn by
`$PYTHON_EXE flow/gds_image.py GDS PNG` with the klayout module.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the specification's top-level testbench and the meeting-request bench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated testbench cases and their generator |
| `tests/unit/` | solver unit bench, crossing unit bench and core smoke test |
| `sim/` | simulation model of the SRAM macro |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and the project's own hooks and checks |
| `eco/` | the late kit update's views, the ECO stage and its checks |
| `handoff/` | hand-off views, their read-back check and the link pin table |
| `tests/eco/` | planted ECO inputs for the checks' bad-input runs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, plan, review table, integration and ECO guides |
| `runs/` | run table and run records |
