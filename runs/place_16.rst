Place 16 (the frozen outline) and the outline that routes
=========================================================

Place 16 places the netlist of the second freeze (RTL 9b0dde7, 57,068
cells) on the outline derived from it (d752239, 2,369.00 x 1,583.04 um
die, 45.81%), with the flow of place 15 (edge bands at 25%). It ran
ORFS's floorplan and placement steps and ``flow/place_report.tcl`` at 6
threads in a scratch clone. The outline is 3.7 um wider and 2.7 um
taller than place 15's, and the result is the same within the noise of
one placement to the next.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 15 (outline 7582908)
     - Place 16 (outline d752239)
   * - setup WNS at ss, placement / global route
     - -0.096 / -1.011 ns
     - +0.279 / -1.270 ns
   * - the same, met1-met3 capacitance +12%
     - -0.490 / -1.619 ns
     - -0.240 / -2.108 ns
   * - global-route overflow (5 rounds), over macros
     - 33,653, 19,770
     - 31,149, 19,766
   * - track use, met1 / met2 / met3 / met4
     - 73.4 / 75.9 / 57.8 / 42.1%
     - 71.9 / 75.5 / 57.5 / 43.0%
   * - density, west / H1 / B / densest gap
     - 77.8 / 73.3 / 59.7 / 77.5%
     - 78.1 / 73.5 / 58.4 / 75.9% (V1.2)

The worst path at global route is in lane 1's product
(``operand_b[13]`` to ``g_product[1].carry_row[15]``, -1.27 ns).

.. image:: place_16.png
   :width: 600

.. image:: place_16_congestion.png
   :width: 600

What crosses the macros
-----------------------

Every overflowing edge over a macro reads ``capacity:0 usage:1`` in the
congestion report, so each of the 19,766 is one net segment on one
6.9 um tile where no track exists. Of the 698 nets whose guides cross a
macro, 109 join band B to H1 and 64 join H1 to band N (the write wraps
of rows 2 and 1 and the lane logic beside them), 27 join B to S, and
about 250 join a band to the gap below or above it by the L route over
the macro's corner rather than the one along the band. Examples from
the database: a placement buffer in gap V2.2 drives a flop in the east
strip straight across the row-2 macro of column 3 (``net10357``), and a
buffer of the reciprocal square root in H1 drives cells in H1 and in
gap V2.2, with the route cut across the centre macro
(``u_solver/u_rsqrt/net6311``). The router takes these routes because
the bands and gaps are full along their length (H1 73.5%, met1 and
met2 at 72% and 76% over the whole block), not because of the topology
of a few nets.

By the driver's unit, the placed half-perimeter wire is 2.97 m over
59,449 nets. The 2,716 nets driven from the top level (the placer's and
repair's buffers on the buses and wraps between units, and the scan
enable tree) carry 0.79 m of it, 289 um a net. The solver's own logic
carries 0.86 m (its MAC 0.27 m, sequencer 0.14 m, normalizer 0.09 m) and
each lane 0.24 to 0.29 m, 30 to 48 um a net.

Wider gaps and larger outlines
------------------------------

To find what the arrangement needs, the same netlist and flow were
placed on outlines with the columns moved apart (scratch clones, 4
threads, the include written by hand with the columns and rows below,
everything else as committed). The outlines at 37% and below break the
46% rule of the specification, and those over 4,038,600 um2 break the
locked die cap, so none of them can be taken. They are recorded as
the figures that a decision on the outline needs.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um2)
     - West strip / gaps (um)
     - Overflow (over macros)
     - Track use, met1 / met2
     - Setup at ss, placement / global route
   * - place 16, 45.81%
     - 3,750,222
     - 119.6 / 74.5
     - 31,149 (19,766)
     - 71.9 / 75.5%
     - +0.279 / -1.270 ns
   * - 45.81%, gaps widened
     - 3,750,222
     - 59.8 / 104.0
     - 34,667 (20,215)
     - 72.0 / 75.7%
     - +0.381 / -1.515 ns
   * - die cap, 36.97% (place 14: gaps 74.5, 18,367)
     - 4,025,871
     - 59.8 / 146.7
     - 13,762 (11,321)
     - 60.6 / 62.0%
     - -0.334 / -1.263 ns
   * - die cap, 36.97%
     - 4,025,871
     - 99.8 / 127.1
     - 8,803 (7,197)
     - 62.1 / 61.3%
     - -0.773 / -1.817 ns
   * - 34.06%
     - 4,147,983
     - 99.8 / 145.2
     - 1,100 (743)
     - 52.2 / 49.7%
     - -0.488 / -1.651 ns
   * - 31.04%
     - 4,298,929
     - 99.8 / 167.4
     - 36 (6)
     - 48.9 / 45.6%
     - -1.131 / -2.084 ns
   * - 28.05%
     - 4,480,147
     - 99.8 / 193.7
     - 33 (0)
     - 43.0 / 40.8%
     - -0.184 / -0.671 ns

At 46%, moving area from the west strip into the gaps does not help:
the strip then fills to 69% and band B to 65%, and the overflow rises.
On the die cap, gaps twice as wide as place 14's cut the overflow by
half, and a 100 um west strip cut it by another third, but 7,197 of it
is still over the macros (the west column's rows 1 and 2, and the
centre macro). At 34.06% (2.7% over the cap) 1,100 remain, 743 of them
over macros. The arrangement routes from 31% down: the overflow
after five rounds is 36 at 31.04% and 33 at 28.05%, with track use
under 50% on every layer. The worst path at 31.04% is the sequencer's
operand select into the solver's MAC (``entry[38]`` to ``b_re[3]``,
-1.13 ns placed), which lengthens as the solver spreads over the wider
band B.

.. image:: place_16_cap_congestion.png
   :width: 600

.. image:: place_16_wide.png
   :width: 600

The first picture is the die cap with 147 um gaps, and the second the
placement at 28.05%, where the lanes' logic sits in H1 and the gaps of
its own columns and the solver in band B.

Routing at 28%
--------------

The 28.05% placement was taken on through the flow's clock-tree step and
global route at 6 threads, with antenna repair off and timing repair at
global route on (``SKIP_ANTENNA_REPAIR=1 SKIP_INCREMENTAL_REPAIR=0
DETAILED_ROUTE_END_ITERATION=30`` on make's command line). A first try
with antenna repair on stopped in global route (``GRT-0232``, routing
congestion too high) when the repair's incremental route met the 162 of
overflow that the clock tree's and repair's cells had brought. Without
it, global route ended with 162 of overflow and 4.91 m of wire, and its
timing repair left setup at +0.013 ns and one hold endpoint at -0.067 ns
against the 0.05 ns margin (``g_lane[3].u_lane/in_word[2]``).

Detailed routing was stopped for time in its third round, and then run
again from the saved global route at 10 threads with
``DETAILED_ROUTE_END_ITERATION=6``. Rounds 0 and 1 repeated exactly, and
that run was stopped after round 3, again for time:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - met1 shorts
     - met1 spacing
   * - 0
     - 66,429
     - 33,950
     - 8,521
   * - 1
     - 41,901
     - 27,975
     - 7,218
   * - 2
     - 40,016
     - 27,009
     - 6,777
   * - 3
     - 10,786
     - 5,923
     - 2,957

After round 1, met1 carried 1.40 m of the 3.79 m of wire. The flow's
global-route adjustments (0.25, 0.20, 0.10 and 0.10 on met1 to met4)
leave met1 to the router, and its pin access among the dense cells
fails. With the heavier adjustments that the kit's guidance gives for
sky130hd blocks of this size (0.6, 0.45, 0.2 and 0.15), global route of
the same tree database left 22,059 of overflow (met1 9,305, met2 5,497,
met3 5,521, met4 1,736) and 5.50 m of wire. Round 3, whose repair
windows are wider, cut the violations to a sixth, so detailed routing
does converge at 28%, but whether it reaches zero, and in how many
rounds, was not seen.

What it means
-------------

With this netlist and the 3 by 3 arrangement, global route ends without
overflow from about 4.3 mm2 (31% starting utilization, 6.4% over the die
cap) with gaps of about 170 um and a west strip of 100 um, and not on
the cap itself. At 28% detailed routing converges (10,786 violations
after four rounds, mostly met1 shorts), but met1 has none of the reserve
that the kit's guidance leaves, so the netlist's wire (4.9 m at 57,068
cells) sets how far the outline must grow. The 46% rule of the
specification and the die cap are not changed here.
