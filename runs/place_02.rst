Trial placement 02
==================

Place 02 repeats place 01 on the same RTL (commit 66123be) with two
changes: synthesis with ABC's area script after Yosys's own ABC pass, and
macro rows that keep the north channel open. Everything else is as in
place 01: the real clock, scan flops, clock gates, 5% OCV and the
specification's uncertainty, 4 threads. Timing is from
``flow/place_report.tcl`` on the placed database.

Cause and fix
-------------

Place 01's worst paths were the lanes' final product add, about 30 gates
deep with short wires, so the depth came from synthesis rather than from
placement. The same RTL was synthesized again with ``ABC_AREA = 1`` and
``SYNTH_ARGS`` empty (so Yosys's ``abc -fast`` runs before the area script),
and both netlists were timed unplaced at ss_100C_1v60 with no wires:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Cells less buffers and ties
     - Area (um2)
     - Worst ``clk`` slack, unplaced (ns)
   * - delay script (place 01)
     - 74,992
     - 68,811
     - 674,574
     - +0.56
   * - area script after Yosys's ABC pass (place 02)
     - 101,460
     - 95,045
     - 658,306
     - +2.94

The area script is 2.4 ns ahead with 2.4% less area, and stays under the
bar of 111,000 cells. The outline was recomputed from this netlist by
``flow/outline.py``: a core of 2,447.20 x 1,632.00 um (45.94%) and a die of
2,458.24 x 1,642.88 um.

In place 01 the top macro row had been snapped 17 um north to put its top
edge on a route tile, which left a north channel of 2.3 um with one row at
86%. ``macro_place.tcl`` now moves the top row only south of its target
and accepts a top edge within 1.4 um above a multiple of 6.9 um. The
channels came out as west 307.7, N 15.9, H1 122.0, B 230.8 and S 13.6 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 01
     - Place 02
   * - setup WNS, ss, placement parasitics (ns)
     - -1.386
     - +0.120
   * - setup TNS, ss (ns)
     - -53.03
     - 0.00
   * - hold WNS, ss / ff (ns)
     - 0.306 / 0.054
     - 0.302 / 0.053
   * - setup WNS, ss, global-route parasitics (ns)
     - not obtained
     - -0.852 (TNS -101.6)
   * - the same with met1 to met3 capacitance +12% (ns)
     - not obtained
     - -1.507 (TNS -510.1)
   * - global-route overflow, 5 rounds
     - 124,026 (same settings, run afterwards)
     - 82,983
   * - placed cell area (um2)
     - 797,032
     - 762,007
   * - banned cells
     - 0
     - 0

Channel densities at placement::

    channel west     307.7 x 1632.0 um  density  60.6%
    channel N       2139.5 x   15.9 um  density  72.5%
    channel H1      2139.5 x  122.0 um  density  63.8%
    channel B       2139.5 x  230.8 um  density  52.8%
    channel S       2139.5 x   13.6 um  density  66.0%
    channel V1.1..3   40.0 x  416.5 um  density  42.0% to 57.5%
    channel V2.1..3   40.0 x  416.5 um  density  49.0% to 65.9%

.. image:: place_02.png
   :width: 600

Congestion and the paths left
-----------------------------

Of the overflow listed by tile, 22,636 lies over the macros themselves,
almost all deep inside them where met1 to met4 have no capacity, so it
comes from nets that cross the macros rather than from crowded pins. The
rest is mostly band B (2,927, horizontal) and H1 (1,155). The picture
shows why: the solver (red) fills the west strip and band B and also takes
H1 under column 1, and lane 0 (orange) sits at the north end of the west
strip, so its read data and write data cross its own macros. Lane 1
(pink) spreads from column 1 into column 2.

The worst path with global-route parasitics is a working-set read in the
solver, from ``u_solver/u_seq/issue_b_addr[2]`` through the read
multiplexer of ``g_set[0]`` to ``u_solver/u_cmac/b_im[4]``. The read
address takes 4.9 ns to fan out through four buffers to the entries, whose
flops are spread over the west strip and band B, so the rest of the path
has 6 ns. Placement parasitics give the same path +0.12 ns.

Flow and checks from a clean build
----------------------------------

``flow/config.mk`` now holds these settings, and ``make flow-ci`` from an
empty ``build/flow`` gave the same placed database (102,682 cells) in
1,668 s on 4 threads: synthesis 3 min 52 s, floorplan 1 min, global
placement 15 min 18 s, repair 53 s, detailed placement 2 min 7 s, then
``check_placed.tcl``, ``check_targets.py`` and the early sign-off run
(about 2 minutes), all passed. ``make flow-place-report`` then took 309 s and
gave the figures above again.

What failed or was not checked
------------------------------

- Global routing ran only five rip-up rounds, so the overflow figures rank
  arrangements but are not a routability verdict.
- Channel densities in N, H1, S and V2.3 are above the plan's 60%, and
  three are above 65%: N (72.5%) and S (66.0%), the two 14 um channels, and
  V2.3 (65.9%).
- The solver's working-set read and the +12% capacitance case are not
  closed at global route.
