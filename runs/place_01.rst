Trial placement 01
==================

The first placement of the full RTL (commit 66123be) on the designed
floorplan, at the real clock, with scan flops, clock gates, 5% OCV and the
specification's uncertainty. Synthesis used ABC's delay script with the
stock Kogge-Stone adders (``SYNTH_ARGS`` empty, ``ABC_AREA = 0``) and the
outline was computed from that netlist. The flow was ``flow/config.mk`` of
commit 2040bad less the supply hook of the late cells, with 4 threads.
Timing is from ``flow/place_report.tcl`` on the placed database, with
placement parasitics.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - lanes 0 to 3
     - 6,534 / 6,421 / 6,354 / 6,708
     - 56,480 / 54,724 / 52,126 / 58,018
   * - solver
     - 44,565
     - 395,098
   * - ingest
     - 1,383
     - 18,221
   * - core control
     - 1,299
     - 13,186
   * - controller port and crossings
     - 1,351
     - 20,878
   * - coefficient store
     - 283
     - 4,281
   * - total
     - 74,992
     - 674,111

The plan estimated 37,000 cells, of which 13,000 for the solver and 3,500
for each lane. ``LANES`` stays at 4, because three lanes give one beat
every 15 cycles and miss the 11-cycle requirement. The count is within
the specification's ceiling of 74,000 and its 1.5 times margin for the
synthesized netlist, but twice the plan. The solver's two working sets
are about 20,000 cells: 1,584 flops each, plus their read multiplexers
and write enables. An earlier trial with ``-noabc`` and the area script
gave 122,245 cells and is not used.

Placement
---------

::

    cells: 77927 standard cells, 797032 um2, taps 23430 um2, banned cells 0
    channel west     318.8 x 1640.2 um  density  65.3%
    channel H1      2139.5 x  122.0 um  density  55.3%
    channel B       2139.5 x  252.6 um  density  55.5%
    channel S       2139.5 x   13.6 um  density  65.7%
    channel V1.1..3   40.0 x  416.5 um  density  49.2% to 54.1%
    channel V2.1..3   40.0 x  416.5 um  density  50.4% to 62.9%
    timing placement: slow_setup_wns=-1.386 slow_setup_tns=-53.03
        slow_hold_wns=0.306 fast_setup_wns=2.977 fast_hold_wns=0.054

.. image:: place_01.png
   :width: 600

The solver (red) fills band B and the south half of the west strip, then
spills into the middle of H1. Lane 0 (orange) is pushed to the north end
of the west strip, away from its column, and lane 1 (pink) spreads over
the west half of H1 instead of sitting under column 2. Lane 2 (light
green) sits in the east end of H1 and lane 3 (yellow) at the east end of
band B, as planned.

Worst paths at ss_100C_1v60::

    g_lane[1].u_lane/real_part[23]   -1.39 ns
    g_lane[1].u_lane/real_part[24]   -1.37 ns
    g_lane[1].u_lane/real_part[22]   -0.97 ns
    u_solver/g_set[0].u_workset/column_exp[1][2]   -0.73 ns

The lane paths are the final add of the complex product, whose carry-save
rows are summed in one stage, made longer because lane 1 was pushed away
from its column. The working-set paths are the exponent write after the
normalizer.

What misses and what was not checked
------------------------------------

- Placed setup WNS is -1.386 ns, against the -0.61 ns asked of this
  stage. The fixes are RTL: split the lanes' final product add over two
  stages (the read-modify-write latency has room, 4 of 10 cycles), and
  register the normalizer's exponent before the working-set write.
- The supply pins of cells added after the power grid (port, scan and
  repair buffers) were left unconnected in this run; the placed check
  found 36,340 of them. ``flow/global_connect.tcl`` now joins them after
  detailed placement.
- The global-route overflow and the timing with met1 to met3 capacitance
  raised by 12% were not obtained. The report script stopped on the
  global router's summary line, which it did not parse. A second session
  ran the global router alone on the same database (layer adjustment 0.2
  on met1 to met4): it reported overflow after its first pass and was
  still in extra iteration 27 of 50, 40 minutes in, when this record was
  written. The routability of this placement is therefore open, and the
  crowding of H1 by the solver is the first suspect.
- Cells per channel are within 60% in H1 and B but 65% in the west strip
  and the south channel, over the plan's 60%.
