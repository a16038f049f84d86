Place 09 (the sequencer's timing, on its derived outline)
=========================================================

Place 09 repeats place 07c with the RTL whose solver sequencer decodes
each slot's next step a cycle early and keeps its waits in shift
registers (merged at 73f09e7). The outline was derived again from that
netlist and committed with this record (861698c), and the flow ran
``make flow-outline flow-place flow-place-report`` at 5 threads.

Synthesis with the speed script gave 64,571 cells and 584,959 um2
(solver 29,894 cells, 269,471 um2), 498 cells more than place 07c.
``flow/outline.py`` derived a die of 2,409.94 x 1,610.24 um at 45.85% and
again reported the lane and band channels over their limits. Global
placement converged, and every timing-driven pass read a worst slack of
0 (the chain inputs' delay is off in that session, place 06).

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 07c (RTL 66328fd)
     - Place 09
   * - setup WNS / TNS at ss, placement
     - -1.944 / -115.43 ns
     - -0.963 / -4.71 ns
   * - the same, met1-met3 capacitance +12%
     - -2.468 / -204.68 ns
     - -1.510 / -10.13 ns
   * - setup WNS / TNS at ss, global route
     - -2.425 / -275.79 ns
     - -2.000 / -37.62 ns
   * - the same, met1-met3 capacitance +12%
     - -2.903 / -455.48 ns
     - -2.647 / -83.97 ns
   * - hold WNS at ff, before the tree
     - +0.057 ns
     - +0.053 ns
   * - slew / capacitance misses at placement
     - 215 / 0
     - 149 / 5
   * - global-route overflow (5 rounds)
     - 61,443
     - 51,270
   * - track use, met1 / met2 / met3 / met4
     - 88.3% / 87.3% / 69.3% / 50.5%
     - 86.1% / 83.6% / 67.6% / 49.2%
   * - density, west strip / H1 / band B
     - 62.9% / 60.4% / 66.3%
     - 71.0% / 59.9% / 63.5%

The sequencer no longer appears among the failing endpoints. At placement
the worst paths end in lane 2's product registers ``real_part[24]`` and
``imag_part[24]`` (-0.96 ns), then lane 1's ``real_part[23]`` (-0.25 ns)
and the solver's alignment register ``b_shift`` (-0.11 ns). Of the
overflow, 21,125 still lies over the macros, 1,346 in band B, 1,312 in H1
and 488 in N. The west strip rose to 71.0%, over the 65% allowed, because
the solver spreads further into it.

.. image:: place_09.png
   :width: 600

.. image:: place_09_congestion.png
   :width: 600

Detailed routing was not started: the global route overflows and setup
at placement misses the 5% margin by 1.6 ns. What remains is the same as
after place 07 and place 08: a solver small enough for its strip, and the
lanes' product adders.
