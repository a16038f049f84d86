Tracks 01 (track capacity that detailed routing honours)
=========================================================

The global-route layer adjustments decide how many tracks global route may
promise on each layer, and the channel plan scores every arrangement with
the same figures. Until now they were 0.25, 0.20, 0.10 and 0.10 on met1 to
met4, set from overflow counts alone (place 11). This trial routes windows
of the real placed design in detail and sets the adjustments from what the
detailed router delivered. The resulting figures are 0.10, 0.20, 0.10 and
0.10, in ``flow/grt_layers.tcl``, and ``flow/outline.py`` now reads them
from there.

Method
------

Each window is cut from route 04's tree database (``4_cts.odb`` of
d752239, a copy in this build folder) by ``flow/track_window.py``. The
cells wholly inside the window are kept and the others removed. A net that
leaves the window gets a pin on the window edge where route 04's global
route guides cross it: met3 on the west and east edges (met1 where met3 is
full), and met2 or met4 as the guide has it on the south and north edges.
A macro pin on the window edge is copied where it stands. Nets with no pin
inside are dropped unless their guides pass through. The supply grid of
``flow/pdn.tcl`` is kept shape for shape (met1 rails, met4 straps with
their via stacks, met5), cut at the window edge, and the rows and tracks
are cut without moving any track.

Route 04's global route left 76,244 of overflow, and most of the wires
that it laid across the H1 and B windows' south and north edges run over
the macros, where no track exists. The pins at a share of 1 therefore
carry more traffic than a legal route can. ``TRACK_SHARE`` keeps the pins
of only that share of the leaving nets (picked by a hash of the net name),
and cuts the rest off at the window edge, so one placement is routed under
several loads.

``flow/track_trial.tcl`` then runs ``pin_access`` and global route with
ten congestion rounds and without ``-allow_congestion``, at each set of
adjustments, as the flow's global-route step does. Detailed routing runs
at 2 threads to the tool's own end (it stops at zero violations), and
``flow/track_use.py`` measures the routed wire per layer in each 6.9 um
route tile, in the layer's own direction, against the tracks through the
tile. Each run is one command, for example::

    make flow-tracks TRACK_NAME=h1_s30_chosen TRACK_SHARE=0.3 \
        TRACK_SETS="{0.10 0.20 0.10 0.10}" TRACK_DETAIL=1 FLOW_THREADS=2

The scans of many sets on one window ran the same global-route commands
from a scratch copy at 1 or 2 threads, which ``make flow-tracks`` with
``TRACK_DETAIL=0`` repeats.

.. list-table:: Windows (um), cut at commit 81d3284
   :header-rows: 1

   * - Window
     - Box
     - Cells
     - Density of rows
     - Nets with a pin inside
     - Pins at share 1, macro pins included (W / E / S / N)
   * - H1, under column 2
     - 962.32 1042.14 to 1505.12 1123.36
     - 3,041
     - 63.8%
     - 2,852
     - 270 / 275 / 488 / 563
   * - B, under column 2
     - 962.32 449.18 to 1505.12 625.60
     - 5,773
     - 53.2%
     - 5,042
     - 554 / 437 / 313 / 346
   * - V1.2, gap beside row 2
     - 808.22 625.60 to 882.74 1042.14
     - 1,849
     - 90.5%
     - 1,683
     - 328 / 363 / 179 / 195

Density is cell area over row area without the tap cells. The west and
east edges of the H1 and B windows lie midway between two met4 straps, so
no via stack is cut.

Global route
------------

Total overflow after ten congestion rounds (0 means global route passed).
The last two columns are the sets at and between the kit's and the flow's
figures that matter below.

.. list-table::
   :header-rows: 1

   * - Window, share
     - 0.6 0.45 0.2 0.15 (kit)
     - 0.4 0.3 0.15 0.1
     - 0.25 0.20 0.10 0.10 (flow)
     - 0.10 0.20 0.10 0.10
     - none
   * - H1, 1
     - 7,445
     -
     - 2,801
     - 1,496
     - 201
   * - H1, 0.7
     - 5,625
     - 3,375
     - 1,469
     -
     - 7
   * - H1, 0.5
     - 4,156
     - 2,184
     - 474
     - 44
     - 0
   * - H1, 0.3
     - 3,057
     - 1,175
     - 51
     - 0
     - 0
   * - H1, 0.15
     - 2,208
     - 512
     - 14
     -
     - 0
   * - H1, 0 (own nets only)
     - 1,628
     - 231
     - 0
     -
     - 0
   * - B, 1
     - 8,753
     -
     - 1,008
     - 435
     - 0
   * - B, 0.7
     - 5,281
     - 1,510
     - 287
     - 138
     - 0
   * - B, 0.5
     - 3,135
     - 727
     - 165
     -
     - 0
   * - V1.2, 1
     - 2,849
     -
     - 982
     - 969
     - 275
   * - V1.2, 0.5
     -
     -
     - 473
     -
     - 141

With the kit's figures no window passes, and the H1 window's own nets
alone overflow by 1,628, because H1's cells need about 11,700 horizontal
tile crossings and the kit's figures leave 11,118 on met1 and met3
together. Global route's own capacity without adjustment, with the grid,
the rails' via stacks and the cell obstructions taken out, is 66.8% of the
raw met1 tracks in the H1 window, 86.7% of met2, 94.0% of met3 and 84.9% of
met4 (``GRT-0053``, 12,293, 10,226, 8,617 and 5,010 track crossings).

Detailed route
--------------

.. list-table:: Violations after each round (2 threads)
   :header-rows: 1

   * - Round
     - H1, 0.3, no adjustment
     - H1, 0.3, 0.10 0.20 0.10 0.10
     - H1, 0, 0.25 0.20 0.10 0.10
     - B, 1, no adjustment
     - V1.2, 0.5, no adjustment (141 overflow)
   * - global route use, met1 / met2 / met3 / met4
     - 73 / 30 / 57 / 8%
     - 81 / 43 / 68 / 13% of the adjusted capacity
     - 78 / 42 / 61 / 13% of the adjusted capacity
     - 76 / 46 / 73 / 14%
     - 52 / 70 / 38 / 67%
   * - 0
     - 4,842
     - 3,967
     - 2,460
     - 19,159
     - 5,431
   * - 1
     - 3,266
     - 2,859
     - 1,519
     - 18,403
     - 4,489
   * - 2
     - 3,617
     - 2,773
     - 1,588
     - 17,422
     - 4,052
   * - 3
     - 836
     - 812
     - 214
     - 12,865
     - 3,332, stopped in round 4
   * - 4
     - 240
     - 197
     - 16
     - 10,961, stopped in round 5
     -
   * - 5
     - 87
     - 16
     - 0
     -
     -
   * - 6 to 8
     - 49, 43, 43
     - 1, 1, 0
     -
     -
     -
   * - 9
     - 0
     -
     -
     -
     -
   * - detailed-route time
     - 38 min 36 s
     - 19 min 8 s
     - 12 min 10 s
     - 2 h 9 min, stopped
     - about 35 min, stopped

In every run the violations are mostly met1 shorts, then met2 shorts and
met1 spacing, as in the 28% block run of place 16 (round 0 of the
adjusted H1 run: 2,534 met1 shorts, 465 met1 spacing, 313 met3 shorts,
139 met2 shorts). The three H1 runs end clean. Band B, whose global
route has no overflow without adjustment, still has 10,961 violations
after five rounds (5,722 met1 shorts, 2,512 met2 shorts), and V1.2 with
141 overflow made little progress. Both were stopped for time, so whether
they reach zero, and after how many rounds, is not known.

Track use of the clean routes
-----------------------------

Routed wire in each layer's own direction per route tile, against the
tracks through the tile (``track_use.py``, 78 by 11 tiles):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route's free share of the tracks
     - H1, no adjustment: window / 98th percentile / densest tile
     - H1, 0.10 0.20 0.10 0.10: the same
     - Usable share of global route's capacity
   * - met1
     - 66.8%
     - 44.0 / 66.7 / 78.2%
     - 43.9 / 75.9 / 85.4%
     - 1.00 to 1.14
   * - met2
     - 86.7%
     - 32.0 / 62.1 / 77.5%
     - 33.5 / 65.2 / 78.8%
     - 0.72 to 0.75
   * - met3
     - 94.0%
     - 64.2 / 90.8 / 98.5%
     - 64.7 / 89.6 / 98.4%
     - 0.95 to 0.97
   * - met4
     - 84.9%
     - 5.4 / 26.1 / 59.6%
     - 6.6 / 29.2 / 42.9%
     - not loaded

The usable share is the 98th-percentile tile's use over global route's
free share. The lighter run of H1's own nets at the old figures reached
61.2%, 60.3% and 83.3% on met1 to met3 in its 98th-percentile tile, less
because less was asked of it. On met1 and met3 the router filled the
densest tiles to what global route counts as free, so those layers need
no reserve for pin access at this density. On met2 it used 62% to 65% of the tracks in the
densest tiles although global route had planned only 30% to 43% of its
met2 capacity over the window: the rest is pin access and jogs, which
global route does not see. Met4 carried too little to be measured (26% to
43% of its tracks in the 98th-percentile tile of the three H1 runs).

Choice
------

By the measured shares alone, met1 and met3 would need no adjustment and
met2 about 0.25. Band B shows that no adjustment is too light: its global
route passes but detailed routing is far from clean after five rounds. The
figures are therefore:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - Now
     - Reason
   * - met1
     - 0.25
     - 0.10
     - measured share 1.0 or more, with a tenth kept because band B does not converge at none
   * - met2
     - 0.20
     - 0.20
     - measured share 0.72 to 0.75 in the densest tiles, up to 0.91 in the densest one
   * - met3
     - 0.10
     - 0.10
     - measured share 0.95 to 0.97
   * - met4
     - 0.10
     - 0.10
     - not measured, kept

At these figures the heaviest scanned window whose global route passes
(H1 at a share of 0.3) routes clean in nine rounds, in half the time of
the same window without adjustment, and band B at full traffic overflows
by 435 in global route instead of passing into a detailed route that did
not finish in two hours. At the flow's old figures the same H1 window overflowed by 51 in
global route, although detailed routing completes it. The only window
whose global route passes at the old figures is H1 with its own nets only,
and it routes clean in six rounds. The trial therefore shows no case in
which the old figures' global route passed and detailed routing then
failed. The one case of a light setting that promises what detailed
routing does not deliver in the time run is band B without adjustment.

``flow/outline.py`` reads the four figures from ``flow/grt_layers.tcl``
and stops if any of met1 to met4 is missing there (seen with met3 removed
from a copy: ``outline: ... sets no global-route adjustment for met3``).
Its channel scores change with met1 and met2, since they used 0.45 and
0.35 before, not the flow's 0.25 and 0.20.

What failed or went unchecked
-----------------------------

- Band B without adjustment and V1.2 were stopped before the end, so
  neither is shown to fail for good. Round 3 cut the H1 runs by three
  quarters or more and band B's by a quarter.
- No window was routed at a share of 0.5 or more in detail with a global
  route that passes, apart from band B, and no window was cut from bands
  N and S or from the other gaps. The west strip could not be cut at all,
  because its north edge holds more crossing nets than it has met2 and
  met4 tracks.
- The 28% block run of place 16 was not continued. Its violations fell
  in round 3 as the H1 windows' did, so it may have converged.
- Met4 and the vertical channels are not measured. V1.2 overflows in
  global route at every setting, even with half its traffic.
- No timing constraints were read, so global route saw no clock nets and
  routed the tree's nets on met1 to met4 like signals.
- The pins stand for route 04's overflowing global route, partly over the
  macros. A legal route would cross the band ends instead.
- Antenna repair was not run, and the full block was not routed with the
  new figures.
