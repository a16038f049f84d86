Place 15 (the north and south bands kept for the write wraps)
=============================================================

Place 14 left 43,000 um2 of lane logic in band N and 27,000 um2 in band
S, where only the write stages of rows 1 and 3 belong. Those cells used
the bands' horizontal tracks, which the write wraps need to reach the
macro faces from the gaps, and 87 of their nets joined cells in N to
cells in H1 straight across a row-1 macro. ``flow/edge_bands.tcl`` now
puts a partial placement blockage of 25% over each of the two bands
before global placement (``ECA_EDGE_BAND_DENSITY``, 100 turns it off).
The detailed placer takes any blockage as a full one, so
``flow/dpl_pre.tcl`` drops the two blockages once global placement has
used them. The first run without that step failed in detailed placement
on 554 cells (``DPL-0036``), the write-stage flops among them.

The run placed place 14's netlist (RTL 9b0dde7) on the same outline
(7582908) in a scratch clone, with ORFS's placement steps and
``flow/place_report.tcl`` at 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 14
     - Place 15
     - Place 15 with every row turned (not taken)
   * - setup WNS / TNS at ss, placement
     - +0.057 / 0.00 ns
     - -0.096 / -0.10 ns
     - -0.741 / -6.22 ns
   * - the same, met1-met3 capacitance +12%
     - -0.456 / -0.71 ns
     - -0.490 / -2.81 ns
     - -1.208 / -17.04 ns
   * - setup WNS / TNS at ss, global route
     - -0.872 / -5.49 ns
     - -1.011 / -19.15 ns
     - -1.976 / -192.03 ns
   * - the same, met1-met3 capacitance +12%
     - -1.491 / -59.71 ns
     - -1.619 / -84.04 ns
     - -2.601 / -652.81 ns
   * - global-route overflow (5 rounds)
     - 40,159
     - 33,653
     - 74,630
   * - of it over macros
     - 21,300
     - 19,770
     - 22,344
   * - of it in N / S
     - 528 / 552
     - 18 / 34
     - 82 / 87
   * - track use, met1 / met2 / met3 / met4
     - 76.1 / 78.0 / 61.1 / 39.9%
     - 73.4 / 75.9 / 57.8 / 42.1%
     - 86.7 / 86.5 / 67.1 / 48.9%
   * - density, west / N / H1 / B / S
     - 70.7 / 63.4 / 69.0 / 60.9 / 48.7%
     - 77.8 / 18.9 / 73.3 / 59.7 / 17.3%
     - 76.0 / 21.1 / 80.4 / 59.2 / 19.9%
   * - densest gap
     - V2.2, 52.5%
     - V1.2, 77.5%
     - V1.2, 69.7%

The overflow fell by a sixth and the bands themselves are clear, but the
cells that left them raised the west strip to 77.8%, H1 to 73.3% and V1.2
to 77.5%, all over the 65% of R15. Of the 722 nets still routed across a
macro, 103 join lane logic in H1 to the write stages of the row-2 macros
in band B, 57 do the same for row 1 in band N, and 35 for lane 3 in band
S. These are the write wraps themselves, which the plan routes through
the gaps and the router takes straight across the macro.

With the edge bands held, the rows were also turned as in place 13 (rows
1 R0, 2 MX and 3 MX, coefficient store R180), so that each lane's write
port faces H1 and only its read data wraps. H1 then held both write
ports of lanes 0 to 2 besides their logic, reached 80.4%, and the
overflow doubled. The orientation of place 12 stays.

.. image:: place_15.png
   :width: 600

.. image:: place_15_congestion.png
   :width: 600

.. image:: place_15_turned_congestion.png
   :width: 600

The placer's target density was also raised with the edge bands held,
to see whether denser units with shorter wires route better
(``PLACE_DENSITY``, 3 threads):

.. list-table::
   :header-rows: 1

   * - Target density
     - 0.60 (place 15)
     - 0.70
     - 0.80
   * - setup WNS at ss, placement / global route
     - -0.096 / -1.011 ns
     - -0.327 / -1.195 ns
     - -0.547 / -1.074 ns
   * - global-route overflow (over macros)
     - 33,653 (19,770)
     - 29,774 (19,078)
     - 50,098 (21,601)
   * - density, west / H1 / B / densest gap
     - 77.8 / 73.3 / 59.7 / 77.5%
     - 74.2 / 74.5 / 63.0 / 73.4%
     - 84.1 / 69.7 / 56.5 / 70.3%

At 0.70 the overflow fell by a ninth and setup at global route lost
0.18 ns, and at 0.80 the west strip filled to 84% and the overflow rose
by half. The over-macro part hardly moves with the density, and the
difference at 0.70 is within what one placement to the next has shown,
so 0.60 stays.

Buffers in the gaps were tried once more on place 15's database, in a
scratch script that puts a ``buf_4`` in the gap beside a macro, at the
driver's end, for every driver and sink whose two L routes both cross
that macro, then legalizes and routes (5 rounds, 6 threads). Only 46
macro input pins are fed from across their macro; buffering them left
35,264 of overflow. Buffering all 272 such connections of any net left
39,815, 20,595 of it over macros. With both legs clear of the macro the
router still takes the straight way across, as on place 12, so buffers
alone do not move the crossings.

``flow/check_targets.py`` and ``flow/check_placed.tcl`` both pass on
place 15's database. Place 15's settings go into the flow, and the
clean-checkout run of 340dcad that was started before them keeps place
14's.
