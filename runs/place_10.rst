Place 10 (the lanes' product add moved into the accumulate stage)
=================================================================

Place 10 repeats place 09 on the RTL whose lanes resolve the product in
the accumulate stage (0000153), on the outline of 861698c. Place 09's RTL
(b060e22) was run again in the same way for the comparison, and gave
place 09's figures exactly. Both ran ``make flow-place-report`` at 3
threads.

Cause and fix
-------------

At place 09 the worst paths ended in lane 2's ``real_part[24]`` and
``imag_part[24]`` (-0.96 ns). Stage 2 of the lane took the four product
rows through two carry-save levels and a 25-bit carry-propagate add. ABC
maps that add only as fast as its delay target needs, so it had +2.90 ns
unplaced, and placement took 3.9 ns of it.

Stage 2 now registers each part as two rows. The rows only sum to the part
modulo 2^25, so the sum row's top two bits are replaced by the two rows'
bits 24:23 added modulo 4. A part lies within +-2^23 and the rows' lower 23
bits add to less than 2^24, so that two-bit value, read as signed, is
exactly the rest of the part. Stage 3 reduces the old sum and the two rows
to two rows of 33 bits and adds the low half. Stage 4 adds the high half
and saturates as before. ``RMW_LATENCY`` stays at 4, and the ports and
every bench figure are unchanged (11 cycles a regressor, 6,849 solve
cycles, readout latency 4). All fifteen testbench runs print the same
logs as before the change.

Unplaced timing
---------------

The unplaced figures come from OpenROAD's timer on ``1_2_yosys.v`` with
the ss_100C_1v60 Liberty, the flow's slow SRAM view and
``constraints/ollerton_eca.func.sdc``, with ideal clocks and no wires.
They count the data pins of the lane registers and macros. The
asynchronous reset pins read -6.91 ns in both netlists, because the
unplaced ``rst_n`` net has no buffers.

.. list-table::
   :header-rows: 1

   * - Lane endpoints, worst slack (ns)
     - b060e22
     - 0000153
   * - stage 2 (``real_part`` / ``real_sum``)
     - +2.900
     - +8.014
   * - stage 3 (``low_i``, ``low_q``)
     - +2.503
     - +4.123
   * - stage 4 (``wr_data_i``, ``wr_data_q``)
     - +2.392
     - +3.838
   * - every lane data endpoint
     - +2.392
     - +3.838

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells, b060e22
     - Area (um2), b060e22
     - Cells, 0000153
     - Area (um2), 0000153
   * - 0
     - 7,678
     - 65,929
     - 7,784
     - 67,871
   * - 1
     - 7,544
     - 64,189
     - 7,730
     - 66,309
   * - 2
     - 7,267
     - 60,408
     - 7,222
     - 61,692
   * - 3
     - 7,804
     - 67,578
     - 7,955
     - 68,996
   * - all four
     - 30,293
     - 258,103
     - 30,691
     - 264,868

Each lane has 64 more flops. The block came to 65,029 cells and
591,773 um2 against 64,571 and 584,959. The solver's netlist moved by 60
cells although its RTL did not, so ABC's results differ by about that
much between netlists.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - b060e22
     - 0000153
   * - setup WNS / TNS at ss, placement
     - -0.963 / -4.71 ns
     - +0.231 / 0.00 ns
   * - the same, met1-met3 capacitance +12%
     - -1.510 / -10.13 ns
     - -0.066 / -0.08 ns
   * - worst lane endpoint, placement
     - -0.963 (lane 2 ``real_part[24]``)
     - +1.039 (lane 1 ``wr_data_q[17]``)
   * - setup WNS / TNS at ss, global route
     - -2.000 / -37.62 ns
     - -0.888 / -5.92 ns
   * - lanes' failing endpoints, global route
     - 19, worst -2.000, total -15.82 ns
     - 13, worst -0.166, total -1.34 ns
   * - setup WNS / TNS, global route, +12%
     - -2.647 / -83.97 ns
     - -1.289 / -108.03 ns
   * - lanes' share of that TNS
     - -27.46 ns
     - -12.20 ns
   * - solver's share of that TNS
     - -56.50 ns (129 endpoints)
     - -95.84 ns (552 endpoints)
   * - slew / capacitance misses at placement
     - 149 / 5
     - 213 / 1
   * - global-route overflow (5 rounds)
     - 51,270
     - 44,023
   * - cell area at placement
     - 674,140 um2
     - 679,414 um2

At placement the worst paths are now the solver's (``u_rsqrt``
``remainder[19]``, +0.23 ns). The lanes' worst path is stage 4, from the
high rows through the adder and the saturation select to the write
stage at the macro's write face. It reads -0.17 ns on the global route
and -0.61 ns with the raised capacitance. The rise in TNS with the raised
capacitance comes from the solver, whose netlist and placement differ
from place 09.

Not run: the clock tree, detailed routing, gate-level simulation,
mutants and equivalence.
