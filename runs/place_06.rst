Place 06 (the placer's divergence, and the derived outline)
===========================================================

Place 06 found the -6.0 ns worst slack of place 05's timing-driven
passes, removed it, and then placed and globally routed the netlist of
d19cfbf (96,644 cells) on an outline derived by ``flow/outline.py``, to
prove the new floorplan, check and report scripts before the netlist of
the in-place solver arrives. Every run used 6 threads.

The -6.0 ns path
----------------

The path starts at the chain inputs ``scan_in[0]`` to ``scan_in[8]``
(input delay 6.0 ns on ``clk``, and on ``ctl_clk`` for chain 8) and has no
endpoint. Until ``scan_stitch.tcl`` joins the chains after global
placement, each of these ports drives a net with no pin. OpenSTA takes a
pin without fanout as an unconstrained endpoint, and the resizer's slack
at a net's driver (the figure that the placer weights its nets by) reads
its required time as zero, so each port showed 0 - 6.0 = -6.0 ns. The
timer's own worst slack leaves unconstrained ends out, which is why plain
OpenSTA showed no negative slack. Reproduced on place 05's floorplan
database after ``remove_buffers``, ``buffer_ports`` and ``repair_design``::

    worst slack max -0.69
    port scan_in[0] slack -6.000000   (and scan_in[1] to scan_in[8])
    port lnk_rx_ready slack -0.690804

``flow/gpl_pre.tcl`` (``PRE_GLOBAL_PLACE_TCL``) now takes the input delay
off every input port whose net reaches no pin, in the placer's session
only. Every later step reads the constraints afresh, so the chain inputs
keep their delay once the chains exist. The ports then read a slack of
zero (no arrival and no requirement), so the placer's "worst slack" line
shows 0 where every real net has positive slack.

Global placement of place 05's floorplan database (``3_2_place_iop.odb``
of run b), flow settings as committed (timing- and routability-driven):

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the fix
     - With the fix
   * - worst slack at timing-driven passes 1 and 2
     - -6.0 / -6.0 ns (iterations 317, 686)
     - 0 / 0 ns (iterations 317, 619)
   * - end of global placement
     - divergence (GPL-0323), reverted to iteration 688, overflow 0.187
     - converged at iteration 680, overflow 0.099
   * - HPWL
     - 4,885,110 um
     - 4,793,141 um
   * - routability inflation
     - +32.3%
     - +37.3%

The run without the fix repeated place 05a's log line for line
(``Revert to iter: 688 overflow: 0.187 HPWL: 4885110405``), at 6 threads
where place 05 used 4.

The fix alone does not cure place 05b's setting
(``GPL_ROUTABILITY_DRIVEN = 0``). With it, that run still diverged after
its second timing-driven pass (iteration 443, worst real slack -0.72 ns),
where ``repair_design`` created 6,539 cells and deleted 5,946, and went
back to iteration 456 at an overflow of 0.177 (place 05b: 448, 0.185).
The target density of 0.60 (0.635 after the first pass's repair) stands
close to the least feasible one, 0.57, in that run. With the resizer's
changes discarded (``GPL_KEEP_OVERFLOW = 0``) it reached an overflow of
0.099 at iteration 533, but its HPWL rose from 3,418,316 to 4,496,523 um
over the last 50 iterations, so that setting was not taken.

.. list-table::
   :header-rows: 1

   * - ``GPL_ROUTABILITY_DRIVEN = 0``
     - End of global placement
     - HPWL (um)
   * - place 05b, no fix
     - divergence, reverted to iteration 448, overflow 0.185
     - 3,988,269
   * - with the fix
     - divergence, reverted to iteration 456, overflow 0.177
     - 4,127,032
   * - with the fix, ``GPL_KEEP_OVERFLOW = 0``
     - converged at iteration 533, overflow 0.099
     - 4,496,523

Placement on the derived outline
--------------------------------

``flow/outline.py`` on d19cfbf's synthesis report gave a core of
2,423.28 x 1,615.68 um (45.87%, die 3,959,568 um2) and channels of west
184.9, N 26.8, H1 59.5, B 252.6, S 27.2, V1 and V2 74.5 and V3 40.0 um.
Floorplan and placement ran with ``make do-floorplan do-place``. Global
placement converged at iteration 754 (overflow 0.099, worst real slack
-0.08 ns at its second timing-driven pass), and detailed placement left
an HPWL of 5,458,863 um. ``flow/place_report.tcl`` then gave:

.. list-table::
   :header-rows: 1

   * - Channel
     - Size (um)
     - Density
     - Crossing nets
   * - west strip
     - 184.9 x 1,615.7
     - 74.0%
     - 399 / 432 / 655 beside rows 1 / 2 / 3
   * - N
     - 2,238.4 x 26.8
     - 71.3%
     - 47 at V1, 65 at V2
   * - H1
     - 2,238.4 x 59.5
     - 66.5%
     - 115 at V1, 183 at V2
   * - B
     - 2,238.4 x 252.6
     - 50.6%
     - 687 at V1, 718 at V2
   * - S
     - 2,238.4 x 27.2
     - 62.4%
     - 95 at V1, 75 at V2
   * - V1 beside rows 1 / 2 / 3
     - 74.5 wide
     - 62.5% / 59.5% / 45.8%
     - 193 / 217 / 256
   * - V2 beside rows 1 / 2 / 3
     - 74.5 wide
     - 55.8% / 62.5% / 51.1%
     - 182 / 217 / 215
   * - V3
     - 40.0 x 1,561.7
     - 53.8%
     - 89

Global route (5 rounds, layer adjustments of ``flow/grt_layers.tcl``)::

    global route: total overflow 278259 after 5 rounds, worst tile 23 horizontal and 21 vertical
    global route: met1 286629 of 199704 tracks, 143.53%
    global route: met2 285580 of 225106 tracks, 126.86%
    global route: met3 240019 of 239306 tracks, 100.30%
    global route: met4 132074 of 153925 tracks, 85.80%

The adjustments (0.45, 0.35, 0.10 and 0.10 on met1 to met4) leave fewer
tracks than place 05's flat 0.2, so the shares are not comparable with
its 83%. Timing at ss_100C_1v60, functional constraints:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS / TNS (ns)
     - Slew / capacitance violations
   * - placement
     - -0.884 / -19.91
     - 285 / 2
   * - placement, met1 to met3 capacitance +12%
     - -1.631 / -63.17
     - 492 / 39
   * - global route
     - -1.971 / -114.52
     - 606 / 74
   * - global route, met1 to met3 capacitance +12%
     - -2.755 / -574.64
     - 915 / 152

Hold at ff is +0.052 ns throughout (before the tree). The picture shows
the cells by unit: the solver (red, 55% of the cells of this netlist)
fills band B, the west strip, the gaps and most of H1, lane 0 (yellow)
sits at the north end of the west strip and in N, lane 1 (orange) in H1
and N under columns 1 and 2, lane 2 (light green) at the east end of H1
and V3, and lane 3 (pink) at the east end of band B. The placer pulls the
lanes away from their macros.

.. image:: place_06.png
   :width: 600

Lane regions
------------

``flow/unit_regions.tcl`` groups each lane's cells by their name prefix
(``g_lane[k].u_lane/``) into an inclusive region. A first version with
one box around each lane's column, macros included, was stopped: the
placer counted no fixed cell inside the boxes (``GPL-0017 Fixed instances
area: 0.000``, utilization 8.6% to 10.1%) and would have spread the lanes
over their macros, as place 03 saw. Boxes clear of the macros cannot hold
a lane on this outline::

    unit_regions: lane 0, 62566 um2 of cells in 37305 um2 of rows, 167.7%
    Error: unit_regions: lane 0 needs 167.7% of its box, over 65%

so the regions are off (``ECA_UNIT_REGIONS = 0``) until an arrangement
gives each lane room beside its macros.

Checks seen to fail
-------------------

``flow/check_targets.py`` passed on this run's ``3_place.odb`` (45.88%,
1.4999, the outline of ``flow/outline.mk``, chains, pins, macros). On
place 05's ``3_place.odb`` it failed twice (first outline against the
include, utilization 43.36%), and on a copy of this run's database with
the core made 40.8 um shorter (by ``dbBlock.setCoreArea``) it failed three
times (include, 49.49%, aspect 1.5387). ``flow/check_layout.tcl`` failed
the same way on place 05's tree database (43.36% and the outline) and on
the shortened copy (49.49%, aspect 1.5387, outline), and passed its
utilization and outline checks on this run's placement (its clock checks
fail there, since no tree is built).

What this decides, and what was not done
----------------------------------------

The -6.0 ns path is gone. With the committed settings (routability- and
timing-driven) global placement now converges where it diverged before,
on place 05's floorplan and on the derived outline, but without
routability-driven placement it still diverges at the second
timing-driven pass, so that setting stays off. The floorplan, check and report
scripts run from the outline include, so the new netlist can go from
``make flow-outline`` through floorplan, placement and
``flow/place_report.tcl`` in one pass. This netlist still does not route
on met1 to met4 (278,259 overflow after 5 rounds), as expected with the
register working sets. The plan's own figures for the new netlist
(Floorplan, Channel plan) show that the 3 by 3 arrangement misses the
65% density and the crossing budget beside row 2, and no redesigned
arrangement was made or placed. Soft blockages at the channel mouths
were not tried, and no clock tree or detailed route was run.
