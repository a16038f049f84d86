Attempt 05: the third freeze at attempt 04's settings
=====================================================

Attempt 05 is the third freeze's netlist (46c7ee1: lanes 0 to 2's read
results merged in ``eca_return_merge`` between macro rows 1 and 2, lane
3's beside the solver) on the frozen outline with attempt 04's flow
settings, and with the reset synchronizers moved to their pins after
global placement (``flow/reset_place.tcl``, 607cd02). It is the global
route of the clean-checkout ``make signoff-base`` of 607cd02 at 12
threads (build ``/var/cache/ollerton_eca_rel12``), read by ``make
flow-attempt-report`` and ``make flow-traffic`` at 3 threads before
detailed routing went on. The traffic figures come from
``flow/crossing_groups.py`` with ``return_rows_1_2`` counted as lane
return, the one change to the script since ``runs/traffic_01.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 04 (second freeze)
     - Attempt 05 (third freeze)
   * - overflow after the tree and repair
     - 41,528
     - 51,594
   * - over macros (gcell grid)
     - 33,823
     - 41,582
   * - overflow, met1 / met2 / met3 / met4
     - 11,008 / 22,880 / 3,698 / 3,942
     - 13,289 / 29,217 / 4,038 / 5,050
   * - track use, met1 / met2 / met3 / met4
     - 76.8 / 76.1 / 58.2 / 39.1%
     - 77.8 / 78.2 / 59.0 / 38.1%
   * - half-perimeter / routed wire
     - 3.45 / 5.81 m
     - 3.52 / 5.87 m
   * - solver / top-level nets, routed
     - 1.51 / 1.47 m
     - 1.59 / 1.39 m
   * - density after scan: west / band 1|2 / band 2|3 / north / south / east
     - 62.5 / 70.1 / 64.1 / 52.4 / 50.7 / 66.4%
     - 61.7 / 68.6 / 64.0 / 50.6 / 49.3 / 69.2%
   * - density after scan, gaps beside rows 1, 2 and 3 (column 1|2, 2|3)
     - 82.5, 81.9 / 94.2, 82.8 / 74.9, 69.5%
     - 80.4, 79.1 / 91.8, 86.4 / 89.4, 71.8%
   * - crossing nets, gap r2 c1|c2 / gap r2 c2|c3 / band 1|2 (middle cuts)
     - 224 / 168 / 233
     - 183 / 142 / 222
   * - crossing nets, gap r3 c1|c2 / south (middle cuts)
     - 118 / 49
     - 283 / 92
   * - overflow over the centre macro, of it lane return
     - 9,453, 3,592 (38%)
     - 7,236, 1,745 (24%)
   * - overflow over lane 3's I macro, of it the solver's own nets
     - 5,225
     - 12,990, 6,107 (47%)
   * - setup at ss on global-route parasitics, kit RC / +12%
     - -0.905 / -1.554 ns
     - -1.654 / -2.523 ns
   * - hold at global route, ss / ff (before repair on routed parasitics)
     - -0.211 / -0.155 ns
     - -1.187 / -0.819 ns
   * - hold buffers after the tree's repair
     - 2,073 (3.06%)
     - 2,095 (3.09%)

The freeze did what the channel plan scored. The bits that cross row 2
fell at each cut beside it (224 to 183 and 168 to 142 nets), the lane
return's share of the overflow over the centre macro fell from 3,592 to
1,745, and that macro's overflow from 9,453 to 7,236. The total rose by a
quarter all the same, because this placement put more of the solver's own
register entries into the gap beside row 3 and the south-west corner:
283 nets cross gap r3 c1|c2 (223 of them the solver's own, 118 nets in
all on attempt 04), and over lane 3's I macro the overflow grew from 5,225
to 12,990, 47% of it the solver's own nets and 23% the clock tree. The
channel plan's band B pool holds the solver in band B and in the gaps
beside row 3, so the placement is within the plan. Over all the channels
the rows hold 65.9% of their area in cells and taps after scan and the
tree's repair, above the plan's 65%, so a density cap on one channel moves the
cells into the next.

Hold at global route is worse than on attempt 04 (-1.187 ns at ss, on
placement parasitics +0.02 ns): the clock nets in the congested tiles
over lane 3's I macro take detours that the tree's repair did not see.

.. image:: attempt_05.png
   :width: 600

.. image:: attempt_05_congestion.png
   :width: 600

The first picture is attempt 05's placement coloured by unit, the second
its overflow by route tile.

Clock tree
----------

``flow/check_layout.tcl`` on the attempt's ``5_1_grt.odb`` with placement
parasitics:

.. code-block:: text

   check_layout: FAIL clk port registers at slow: 267, arrival mean 5.881 min 5.419 max 6.191 ns, deviation 0.462 ns (u_ingest/port_data[38]$_DFFE_PP_/CLK), limit 0.366 ns
   check_layout: pass clk port registers at fast: 267, arrival mean 2.402 min 2.167 max 2.579 ns, deviation 0.235 ns (u_ingest/port_data[38]$_DFFE_PP_/CLK), limit 0.366 ns
   check_layout: clk at slow: 9545 registers, insertion delay mean 4.997 min 4.392 max 6.325 ns, skew 1.933 ns
   check_layout: clk at slow: 18 SRAM clock pins, arrival mean 5.819 min 5.369 max 6.250 ns, +0.822 ns from the registers' mean, skew with the registers 1.933 ns
   check_layout: pass hold buffers 2095, 21075 um2, 3.09% of 682427 um2 of cells, limit 8.00%

The link port registers spread 0.462 ns from their mean at ss (0.240 ns
on attempt 04), over the 0.366 ns limit, and the SRAM clock pins arrive
0.822 ns after the registers' mean. ``flow/cts_post.tcl`` hangs each
SRAM clock pin on the input net of the nearest ungated leaf buffer, and on
this tree only 19 such leaves exist for ``clk``, so some SRAM buffers are
fed from nets up to 999 um away (``4_1_cts.log``).

Not checked
-----------

- One placement of each netlist. Attempts 02 to 04 differed by several
  thousand of overflow for small changes, so the difference between
  attempts 04 and 05 is not all the freeze's.
- The reset move acts after global placement and cannot change where the
  solver was placed. Its effect on recovery waits for the routed database.
