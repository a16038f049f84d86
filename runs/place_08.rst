Place 08 (arrangement trials for the in-place solver, not taken)
================================================================

Place 08 placed and globally routed the netlist of the in-place solver
(RTL b9576f4) with both synthesis scripts, on the 46% outline that
``flow/outline.py`` derives from each, to find a macro arrangement whose
global route ends without overflow. The netlists were the flow's own
synthesis of b9576f4, taken as they were:

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - Area at synthesis (um2)
     - Solver
     - Core (um), utilization
   * - area (``ABC_AREA = 1``)
     - 80,304
     - 546,188
     - 35,066 cells, 237,036 um2
     - 2,370.84 x 1,580.32, 46.06%
   * - delay (``ABC_AREA = 0``)
     - 64,286
     - 578,306
     - 29,333 cells, 264,012 um2
     - 2,394.76 x 1,596.64, 45.80%

Each run was ``make do-floorplan do-place`` from the synthesis results
with ``WORK_HOME`` and an outline include of its own, then
``flow/place_report.tcl`` (global route of 5 rounds with the layer
adjustments of ``flow/grt_layers.tcl``). Every run used 3 threads, two
runs at a time. No detailed routing was started.

None of the three arrangements was taken. Place 07c, the plain 3 by 3
grid with rows in every channel and no regions, on the outline derived
from the speed-script netlist of 66328fd, left 61,443 of overflow, less
than the best trial here (C2, 93,147). The trials' changes to
``flow/outline.py`` and the tap script (routing gaps without rows, lane
regions dropped before legalization) are therefore not in the flow, and
the commands below them are not part of this repository. What the trials
show about the solver's strip still holds for place 07c.

Cause
-----

Before this work the same area-script netlist had been placed on the
first outline (38% for this netlist) with the 3 by 3 grid of place 06.
Routed again with the flow's layer adjustments, that placement gives::

    global route: total overflow 375868 after 5 rounds, worst tile 30 horizontal and 35 vertical
    global route: met1 318749 of 217637 tracks, 146.46%
    global route: met2 339208 of 238327 tracks, 142.33%
    timing placement: slow_setup_wns=-9.031

The solver is 43% of the logic. It filled the west strip and all of band
B, an L of 1,600 and 2,100 um, and pushed lane 0 to the north end of the
west strip. Its own nets came to 3.09 m of the design's 6.37 m of
half-perimeter wire, at 88.6 um a net, against 34.6 um for a lane's nets.

The macros leave little choice. Nine macros of 683.1 x 416.54 um fit at
most three to a row and three to a column of the core, so about 320 um
across and 330 um down are left for all the logic, and every logic area
is a strip no wider than that. No square region for the solver exists.
Rotated macros (R90) would put the met4 data pins on vertical faces, where
met4 is the vertical layer, so they were not tried. The 3 by 3 stack of
place 06 (lanes 0 to 2 with I over Q around H1, lane 3 and the solver in
band B, link and controller in the west strip) already matches the data
flow, so the work went into what fills each strip.

Fix
---

Three arrangements were placed, all with the same macro slots and
orientations:

- C1: the routing gaps (N, S, V1, V2 and V3) sized from their crossing
  signals instead of from cell area, H1 sized for lanes 0 to 2 at 62%
  after scan, each lane held in a box beside its macros by a region
  through global placement, and soft blockages at the four mouths of V1
  and V2. The regions first stopped detailed placement (``DPL-0036`` on
  590 cells, repair buffers and solver cells that global placement had
  left inside the inclusive boxes), so ``flow/dpl_pre.tcl`` now drops them
  before legalization.
- C2: as C1, but the north and south channels, V2 and V1 beside rows 1
  and 2 have no rows at all. Blockages over them could not be used: the
  global placer counts every placement blockage against each lane region,
  which gave the lane regions utilizations of -64% to -92%.
- C3: as C2, but the rows around column 1 (V1, and the north and south
  channels west of column 2) stay, to give the solver more room.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - met1 / met2 / met3 / met4 use
     - WNS placement (ns), +12%
     - WNS global route (ns), +12%
   * - before, area script, first outline
     - 375,868
     - 146% / 142% / 99% / 103%
     - -9.031, -10.704
     - -9.687, -10.943
   * - C1, area script
     - 187,848
     - 125% / 106% / 86% / 57%
     - -3.564, -4.442
     - -4.943, -5.911
   * - C1, delay script
     - 169,360
     - 118% / 110% / 82% / 58%
     - -3.513, -4.061
     - -5.022, -5.722
   * - C2, area script
     - 440,405
     - 175% / 148% / 120% / 93%
     - -3.903, -4.880
     - -5.271, -6.291
   * - C2, delay script
     - 93,147
     - 80% / 89% / 75% / 55%
     - -2.056, -2.478
     - -3.078, -3.481
   * - C3, area script
     - 230,637
     - 133% / 113% / 97% / 70%
     - -1.740, -2.482
     - -8.240, -9.715
   * - C3, delay script
     - 126,333
     - 93% / 98% / 79% / 58%
     - -1.578, -2.032
     - -6.865, -8.253

Timing is at ss_100C_1v60 with the functional constraints, and +12% is
the case with met1 to met3 capacitance raised by 12%. Hold at ff stays at
+0.052 ns or better in every run. The worst path of C2 with the delay
script runs inside the solver, from ``u_solver/u_seq/entry[61]`` to
``u_solver/u_cmac/b_im[0]``, so it is the solver's depth and not a wire
across the block.

In C1 the lanes stayed in their boxes, but the solver, which found no
room in the west strip and the west end of band B, spread through the
north and south channels and every gap around the die. With the gaps
taken out of its reach (C2) its nets fell from 2.03 m to 1.12 m of
half-perimeter wire (66.4 to 39.0 um a net, delay script), the whole
design's from 4.06 to 3.29 m, and the overflow of the delay-script netlist
from 169,360 to 93,147. The area-script netlist, with 5,700 more solver
cells in less area, filled the same strip to 86% and routed far worse
(440,405). Giving the solver the rows around column 1 (C3) lowered the
west strip to 70% but spread the solver into strips 45 um and 27 um wide,
and the overflow rose again. C2 with the delay script was the best of the
trials.

C2 with the delay script, per channel (density counts every placed cell,
buffers included; crossings are nets whose route guides cross the cut)::

    channel west     245.2 x 1596.6 um  rows   385609 um2  cells   304083 um2  density  78.9%
    channel H1      2149.6 x  176.4 um  rows   362505 um2  cells   221897 um2  density  61.2%
    channel B       2149.6 x  108.4 um  rows   216334 um2  cells   155575 um2  density  71.9%
    channel V1.3      45.1 x  416.5 um  rows    14932 um2  cells    10020 um2  density  67.1%
    (N, S, V1.1, V1.2, V2 and V3 have no rows)

.. list-table::
   :header-rows: 1

   * - Cut
     - Crossing nets
     - Overflow in the channel
   * - west strip beside rows 1 / 2 / 3
     - 454 / 788 / 543
     - 4,512
   * - V1 beside rows 1 / 2 / 3
     - 82 / 89 / 115
     - 11 / 122 / 326
   * - V2 beside rows 1 / 2 / 3
     - 71 / 82 / 68
     - 0
   * - V3
     - 20
     - 36
   * - N at V1 / V2
     - 41 / 30
     - 15
   * - H1 at V1 / V2
     - 304 / 211
     - 1,321
   * - B at V1 / V2
     - 282 / 271
     - 3,437
   * - S at V1 / V2
     - 53 / 25
     - 217

The congestion report lists 20,000 tiles, of which those inside the
channels hold the figures above and those over the macros 27,021, most
of it over column 1 beside the west strip. The tiles beyond the report's
limit are not in either figure.

.. image:: place_08.png
   :width: 600

.. image:: place_08_congestion.png
   :width: 600

The first picture shows C2 with the delay script: the solver (red) in the
west strip, the west end of band B and gap V1 beside the coefficient
store, lanes 0 to 2 (yellow, orange, light green) in H1 under their
columns, lane 3 (pink) at the east end of band B, ingest (green) and the
controller (cyan, purple) at the west edge. The second shows its
overflow, which lies in the west strip and over the column 1 macros; H1
and the east of band B are below capacity. For comparison, the overflow
before this work covered the whole block:

.. image:: place_08_congestion_before.png
   :width: 600

What limits it
--------------

The overflow is left where the solver is. Across the block C2 uses 76.5%
of the derated tracks (589,720 of 770,786) and 52% of all tracks
(1,138,624), so the supply is there, but the solver's 29,333 cells in the
245 um west strip and the 108 um band need more tracks than the strip
holds: 788 nets cross the west strip beside row 2, where the channel plan
counts about 480 free vertical tracks. The same placement routed with the
stock adjustment of 0.2 on every layer still leaves 66,747 of overflow at
67% use, so the layer adjustments are not the cause. The scan netlist
already fills the west strip and the west end of band B to 73% (79% and
72% once placement has added its buffers), above the 65% limit, and the
outline cannot grow.

To be placed within the limit, the solver must fit its strip. At 65% the
west strip and the west end of band B hold about 315,000 um2 of cells
after scan, against 355,956 um2 for the solver (289,060) and the west-edge
units. The outline shrinks with the netlist, and these channels take 38%
of the free area, so each um2 taken off the solver at synthesis frees only
0.55 um2 of that excess: the solver must lose about 73,000 um2 at
synthesis, more than a quarter of its 264,012 um2, if the lanes keep
theirs. Its top level (the pivot-row register file, 89,583 um2 with the
area script) and the complex MAC (80,767 um2) are its largest parts.
Whether the block then routes without overflow is for the next trial
placement to show.

What was not done
-----------------

Only one placement of each arrangement and script was run, and no
detailed routing, clock tree or timing repair. The runs started from the
synthesis results of b9576f4. The crossing signal counts of the channel
plan are estimates. The wide-band and edge-row variants that move whole
rows were not placed, because with three macros to a row and to a column
every variant leaves the same strips of at most about 330 um. The figures
of the area-script runs come from the ``ABC_AREA = 1`` setting that the
flow no longer uses.
