Attempts 01 to 04: the sized grid, the density caps and the measured adjustments
==================================================================================

These attempts keep the frozen netlist (route 05's synthesis of 9b0dde7),
the frozen outline and the 3 by 3 arrangement, and change what the
earlier trials measured: the power grid sized to its budget
(``runs/grid_01.rst``), placement density caps where the attempt report
showed one channel full beside an empty one, and the global-route layer
adjustments from the track trial (``runs/tracks_01.rst``). Each ran ORFS's
floorplan, placement, clock tree with its repair and global route (ten
rounds, ``make flow-grt``) at 4 threads in a build folder of its own, and
was read by ``make flow-attempt-report``. Attempt 00 is route 04's global
route read the same way (``runs/attempt_00.rst``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit and settings
     - Change against the one before
   * - 00
     - d752239 (route 04)
     - the previous grid, adjustments 0.25/0.20/0.10/0.10, north and south bands held to 25%
   * - 01
     - b159286's flow with a2d493b's grid
     - the sized grid (met2 strap pairs in the free columns, met5 at 122.4 um, no met4 straps)
   * - 02
     - attempt 01 with 8ed649f's west-strip cap, ``ECA_EDGE_BAND_DENSITY=40 ECA_WEST_STRIP_DENSITY=60``
     - the west strip held to 60% in global placement and the north and south bands raised to 40%
   * - 03
     - 8ed649f, ``ECA_EDGE_BAND_DENSITY=40 ECA_WEST_STRIP_DENSITY=60``
     - the measured adjustments (met1 0.10) and a placement blockage under each met2 strap pair
   * - 04
     - 8ed649f, ``ECA_EDGE_BAND_DENSITY=50 ECA_WEST_STRIP_DENSITY=60 ECA_BAND_DENSITY=68``
     - the two bands between macro rows held to 68% and the north and south bands raised to 50%

Attempt 02 ran from attempt 01's floorplan. Attempts 03 and 04 ran from
the synthesized netlist on, and their flow settings are those of
9524bb9, whose defaults are attempt 04's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 00
     - 01
     - 02
     - 03
     - 04
   * - overflow after the tree and repair
     - 76,244
     - 56,473
     - 42,956
     - 50,979
     - 41,528
   * - over macros (gcell grid)
     - 50,301
     - 37,018
     - 32,942
     - 39,914
     - 33,823
   * - overflow, met1 / met2 / met3 / met4
     - 20,348 / 38,334 / 8,893 / 8,669
     - 17,136 / 26,314 / 6,679 / 6,344
     - 17,030 / 15,572 / 6,117 / 4,237
     - 20,292 / 20,398 / 5,793 / 4,496
     - 11,008 / 22,880 / 3,698 / 3,942
   * - track use, met1 / met2 / met3 / met4
     - 84.9 / 91.9 / 68.8 / 52.8%
     - 81.2 / 81.2 / 67.5 / 44.9%
     - 78.7 / 75.9 / 64.5 / 43.0%
     - 77.5 / 79.4 / 58.8 / 41.0%
     - 76.8 / 76.1 / 58.2 / 39.1%
   * - global-route tracks (all layers)
     - 809,460
     - 885,493
     - 885,608
     - 932,075
     - 931,230
   * - half-perimeter / routed wire
     - 3.63 / 6.02 m
     - 3.57 / 6.04 m
     - 3.38 / 5.70 m
     - 3.48 / 5.99 m
     - 3.45 / 5.81 m
   * - solver / top-level nets, routed
     - 1.57 / 1.39 m
     - 1.56 / 1.41 m
     - 1.50 / 1.37 m
     - 1.53 / 1.46 m
     - 1.51 / 1.47 m
   * - density after scan: west / band 1|2 / band 2|3 / densest gap / north / south
     - 85.9 / 79.1 / 63.1 / 91.8 / 24.2 / 20.7%
     - 85.9 / 79.4 / 67.8 / 77.0 / 20.0 / 15.5%
     - 55.8 / 85.0 / 73.1 / 73.8 / 32.7 / 30.9%
     - 56.2 / 87.4 / 69.8 / 75.6 / 34.9 / 33.6%
     - 62.5 / 70.1 / 64.1 / 94.2 / 52.4 / 50.7%
   * - overflow in the west strip / band 1|2 / band 2|3
     - 16,331 / 4,500 / 2,799
     - 12,382 / 2,859 / 3,061
     - 5 / 3,520 / 4,368
     - 7 / 6,734 / 1,646
     - 17 / 1,192 / 2,307
   * - hold buffers after the tree's repair
     - 1,055
     - 1,733
     - 1,538
     - 1,461
     - 2,073
   * - setup at ss on global-route parasitics, kit RC / +12%
     - -3.114 / -4.147 ns
     - -4.880 / -6.195 ns
     - -1.511 / -2.129 ns
     - -3.843 / -4.970 ns
     - -0.905 / -1.554 ns

Hold at global route, before any repair on routed parasitics, was read by
``flow/grt_post.tcl`` in attempts 03 and 04 only: -0.211 ns at ss and
-0.155 ns at ff on attempt 04, and -0.288 and -0.264 ns on attempt 03.

Attempt 00's figures are those of its own record; its hold-buffer count
is place 17's figure for route 04.

What changed the overflow
-------------------------

The sized grid gave global route 9.4% more tracks, and the overflow fell
by a quarter (attempt 01). Its report then showed the west strip at
85.9% after scan, with 12,382 of the overflow, while the north and south
bands held 20% and 16%: lane 0 (44,580 um2) and the solver (31,722 um2)
had spread into the strip beside the link logic. Holding the strip to 60%
and letting the edge bands take 40% removed the strip's overflow (12,382
to 5) and a quarter of the rest (attempt 02). Band 1|2 then filled to
85% and band 2|3 to 73%. Holding both to 68%, with the edge bands at 50%,
took them to 70.1% and 64.1% (attempt 04, which also has the measured
adjustments and the strap blockages of attempt 03), and the cells moved into the
gaps beside row 2, which reached 94.2% and 82.8%.

The measured adjustments (attempt 03, met1 from 0.25 to 0.10) raised
met1's resource from 239,578 to 286,045 and let the router put more wire
on met1 (demand 188,426 to 221,641), but the overflow did not fall. The
placement blockages under the four strap pairs took about 25,000 um2 of
rows, and band 1|2 rose to 87.4%. The difference between attempts 02,
03 and 04 is within what one placement to the next gives on this
netlist, so the caps and the adjustments are judged by the channel
densities, not by the last few thousand of overflow.

In every attempt two thirds or more of the overflow lies over the
macros, where no track exists, and track use is 66% to 78% of every
layer's tracks over the whole block. After attempt 04 the congestion
lies around the centre macro and the gaps beside row 2, where lane 1's
logic and the solver's bus to lanes 0 to 2 cross between the two bands
(picture below). The netlist's wire (5.8 m routed, 3.45 m half-perimeter,
of which the solver's own nets carry 1.51 m and the 4,000 top-level
nets 1.47 m) is what fills the channels, and no arrangement of the rows
tried here has removed that. Under the plan's order, the third freeze
(fewer crossing signals per free track) is the next step.

.. image:: attempt_04.png
   :width: 600

.. image:: attempt_04_congestion.png
   :width: 600

The first picture is attempt 04's placement coloured by unit with the
channels named, and the second its overflow by route tile (yellow and
red are the fullest).

Detailed routing of attempt 04
------------------------------

To see whether the sized grid, its strap blockages and the lighter met1
adjustment suit the detailed router, attempt 04's global route was taken
into ORFS's detailed-route step at 10 threads (``do-5_2_route``, the
flow's two rounds), and its first round was read before the run was
stopped for time:

.. list-table::
   :header-rows: 1

   * - Round 0
     - Route 05 (route 04's flow, 12 threads)
     - Attempt 04 (10 threads)
   * - violations
     - 492,958
     - 241,178
   * - shorts, met1 / met2 / met3 / met4
     - 147,770 / 141,408 / 97,748 / 24,311
     - 96,989 / 42,007 / 33,942 / 16,592
   * - metal spacing, met1 / met2 / met3 / met4
     - 16,279 / 14,129 / 12,773 / 6,598
     - 14,431 / 3,796 / 5,081 / 5,533
   * - wire
     - 4.52 m
     - 4.34 m
   * - elapsed
     - 1 h 17 min
     - 39 min

Round 0 leaves half the violations of route 05's, and a third of its
met2 shorts. The rounds after it were not run, so whether they converge
is not known, and with 41,528 of global-route overflow they are not
expected to reach zero.

Not checked
-----------

- Detailed routing beyond its first round was not run on any attempt,
  since none reached a global route without overflow.
- The sign-off IR check needs a routed database. The sized grid's drop
  is the analysis of ``runs/grid_01.rst`` on route 04's placement.
- Each attempt is one placement. Placements of this netlist differ by
  several thousand of overflow from one setting to the next, and no
  attempt was repeated.
- The clock tree was measured on attempt 04 only, by
  ``flow/check_layout.tcl`` on its ``5_1_grt.odb`` with placement
  parasitics (the script's own fallback without SPEF): the ``clk`` port
  registers lie within 0.240 ns of their mean at ss and 0.105 ns at ff
  (limit 0.366 ns), insertion delay 4.801 ns mean at ss (4.130 to
  6.308 ns) with 52 delay buffers, the SRAM clock pins 0.960 ns after the
  registers' mean, and hold buffers 3.06% of cell area. The other trees
  had 48 to 50 delay buffers and were not measured.
