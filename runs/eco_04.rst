ECO 04 (the late kit update on route 04, keeping the base's routing)
====================================================================

ECO 04 takes the same late kit update on the same base as ECO 03
(``runs/eco_03.rst``), route 04's routed database, with the same bounds:
one setup pass, one detailed-routing round, no antenna round, and an
incremental global route that may end with congestion. It changes what
the ECO reroutes. ECO 03 destroyed the wire of every net that reached a
changed cell, and its func setup at ss fell from -10.061 to -68.791 ns.

Where ECO 03's nets got long
----------------------------

Every net that ECO 03 touched was compared between route 04 and ECO 03's
database (its ``6_1_fill.odb``, from the run recorded in ``runs/eco_03.rst``), wire against wire. The
nets are sorted by what reached them: a new net, a net whose pins changed
(split by a buffer), a net that reaches a resized cell that had to move,
or a net that reaches only cells resized at their base place.

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
     - Route 04 wire (mm)
     - ECO 03 wire (mm)
     - Ratio
     - Longest (mm)
     - Over twice their base
   * - reaches a moved resized cell
     - 1,744
     - 451.9
     - 781.8
     - 1.73
     - 6.93
     - 328
   * - the same, clock nets
     - 45
     - 6.2
     - 15.0
     - 2.43
     - 2.27
     - 12
   * - split by a buffer
     - 595
     - 93.2
     - 99.5
     - 1.07
     - 5.53
     - 107
   * - new
     - 564
     - 0
     - 94.0
     - 
     - 5.98
     - 
   * - reaches only cells resized in place
     - 636
     - 160.4
     - 163.4
     - 1.02
     - 2.18
     - 0

Of the 905 resized cells, 659 left their base place, because each grew
among locked neighbours. Most moved little (549.9 um of displacement over
all 1,469 changed cells, 200.5 um of it one cell's). Every net of such a cell
was routed again, and the longest detours are short nets of the core
controller at the west edge: ``u_core_ctrl/_0282_``, a two-pin net of
51 um on route 04, became 5.61 mm. The nets of cells resized in place
kept their length, since the incremental global route left them on their
old guides. All 3,584 touched nets are connected in ECO 03's database
(``eco/check_wires.tcl``).

The detours come from the global route. A reproduction of ECO 03's method
up to the incremental global route (every touched net rerouted, flops
resized, no moved cell given back: ``ECO_KEEP_WIRES=0``,
``ECO_HOLD_CLOCK_SINKS=0`` and ``ECO_RESIZE_IN_PLACE=0`` at e9d80d6, run
from the working tree before that commit) rerouted 2,560 nets in
9 min 26 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1             44168         42897           97.12%            13 /  2 / 27593
   met2             42594         45930          107.83%             2 / 13 / 30701
   met3             55489         23944           43.15%             7 /  2 / 9570
   met4             64705         22225           34.35%             2 /  5 / 5890
   Total           206956        134996           65.23%            24 / 22 / 73754
   [INFO GRT-0018] Total wirelength: 1267619 um

Route 04's own global route ended with met1 at 85% and met2 at 92% of
their tracks and 76,244 of overflow. Its congestion report, which stops
at 20,000 gcells, puts 12,797 of the 33,468 overflow it lists in the west
sixth of the die (x below 395 um), 6,115 of it between 790 and 1,190 um
in y. The core controller sits at that edge, in rows filled to 97.5%.
Rerouted nets find met1 and met2 full there and detour for millimetres.

The changes
-----------

``eco/eco.tcl`` at e9d80d6 keeps the base's routing wherever the update
needs none:

- The flop and clock-gate families (``sdfrtp``, ``sdfstp``, ``sdfxtp``,
  ``sdlclkp``) are don't-use during repair, so no flop is resized and no
  clock net reaches a changed cell. Instance ``dont_touch`` is no use here,
  since hold repair then stops with RSZ-3006 at the first flop input.
  ``ECO_HOLD_CLOCK_SINKS=0`` lets them resize (see below).
- A resized cell that had to leave its base place gets its base master
  and place back and is locked there, as a cell that finds no site
  already did. Legalization repeats until no resized cell moves.
- A net whose only change is a cell resized in place keeps its wire where
  the old wire still lands on each new pin and touches no other pin or
  obstruction of that cell. The incremental global route removes the wire
  of every net that it routes again, resized cells' nets among them, so
  the kept wires are taken off their nets while it runs and put back
  after.
- Every touched net is checked after routing for pins that its wire
  leaves apart, and the ECO stops on any. ``eco/check_wires.tcl`` runs the
  same check on the whole ECO database in ``make eco-checks``. With
  ``PLANT_OPEN=3`` (three ``nand2_1`` grown to ``nand2_8`` under their
  wires, three wires removed) it fails on route 04 with 9 nets and 56
  pins apart, and passes on the other 63,192 nets.

In two trial runs on the way to e9d80d6 (kept wires not yet taken off
during the global route), two congestion rounds for the incremental route
(``ECO_ROUTE_ITERATIONS=2``) gave exactly the same routes and timing as
the default, since the rerouted nets then leave little overflow.

At the global route
-------------------

The runs stop after the incremental global route
(``ECO_STOP_AFTER_GLOBAL_ROUTE=1``, one thread each), except e9d80d6 with
the flops held, whose figures are the whole run's own report. Timing is
on ``estimate_parasitics -global_routing`` for every net, the same method
before and after. Before the ECO, route 04's own global route gives
-4.147 ns setup (TNS -189.5 ns) and -0.288 ns hold at ss, where the
extracted figure is -10.061 ns. A net that the incremental route left
without a route gets no wire there, which makes hold after the ECO look
worse (-0.663 ns at ss in both runs) than it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 03's method
     - e9d80d6 (flops held)
     - e9d80d6, ``ECO_HOLD_CLOCK_SINKS=0``
   * - nets touched (new, split, moved, resized in place)
     - 3,571 (564, 595, 1,775, 637)
     - 1,834 (617, 642, 0, 575)
     - 1,857 (564, 595, 0, 698)
   * - wires kept (clock nets among them), destroyed
     - 0, 3,007
     - 319 (0), 898
     - 436 (18), 857
   * - nets routed by the incremental global route
     - 2,560 in 9 min 26 s
     - 1,207 in 34 s
     - 1,108 in 3 s
   * - their global-route wire length
     - 1,267.6 mm
     - 247.9 mm
     - 168.4 mm
   * - demand and overflow of the incremental route
     - 134,996, 73,754
     - 27,531, 47
     - 19,529, 1
   * - rerouted nets' guides, in all and longest
     - 
     - 262.5 mm, 3.71 mm (``g_lane[1].u_lane/rd_addr[8]``)
     - 207.8 mm, 2.05 mm (``g_lane[1].u_lane/net9917``)
   * - func setup at ss, WNS and TNS (ns)
     - -89.379, -1,570.5
     - -2.390, -93.0
     - -0.902, -3.5
   * - func setup at ff, WNS (ns)
     - -23.916
     - 0.000
     - 0.000

With the flops free, every clock net that reached a resized flop kept its
wire (18 of 18), since the flops that had to move were given back their
base master. Holding the flops then only costs setup, 1.5 ns at the
global route. 17ed32e made the flops free by default, but its whole run
stopped in detailed routing (below), so the default is back to holding
them, and the whole run below is e9d80d6's, with the flops held.

In the run with ECO 03's method, the lengths of 1,000 of its 3,571 nets
could be read back (``report_wire_length`` does not find the others by
name). Among them, nets of moved resized cells grew from 245 to 627 mm
(2.56 times), 367 of them to over twice their base length, and the
longest was 9.49 mm (``net10469``, 1.24 mm on route 04).

At e9d80d6, by kind (guide lengths):

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
     - Route 04 wire (mm)
     - Global route (mm)
     - Longest (mm)
   * - kept wires
     - 319
     - 84.3
     - (kept)
     - 2.13
   * - resized in place, rerouted
     - 256
     - 65.1
     - 63.2
     - 2.05
   * - split by a buffer
     - 642
     - 121.3
     - 93.6
     - 3.71
   * - new
     - 617
     - 0
     - 105.8
     - 2.26

Split nets still detour where they meet the congestion: 119 of them got
over twice their base length, though only four by more than 0.5 mm.

The whole run
-------------

The run used this clone at e9d80d6, with route 04's ``build/flow`` tree
of the base and its late-rule extraction in ``build/eco/base_spef``. The
ECO ran as ``make eco-run`` runs it, with four threads from the detailed
route on, and then the rest of ``make eco`` and the checks::

    ECO_SETUP_PASSES=1 ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0 \
        ECO_ALLOW_CONGESTION=1 ECO_THREADS=4 openroad -threads 1 eco/eco.tcl
    make eco-final eco-extract eco-report eco-checks FLOW_THREADS=4 \
        ECO_SETUP_PASSES=1 ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0 \
        ECO_ALLOW_CONGESTION=1

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Elapsed
   * - read the database, the late layer RC and both SPEF files
     - 77,454 standard cells without fill, 63,201 signal nets
     - 1 min 52 s
   * - ``repair_design``, one setup pass, hold in func and shift
     - flop and clock-gate families held
     - 3 min 28 s
   * - locked legalization with cells given back
     - 7 resized cells found no site, then 627, 19 and 1 left their base
       place, all given back
     - 1 min 14 s
   * - sort the touched nets, incremental global route
     - 1,834 nets touched, 319 wires kept, 1,515 rerouted
     - 49 s
   * - ``detailed_route -droute_end_iter 0``
     - pin access 15 min 52 s, round 0 1 h 14 min 32 s on 4 threads;
       531,090 violations after round 0
     - 1 h 31 min 41 s
   * - ``check_antennas``, connection check, fill, write
     - 1,242 nets break an antenna rule; 1,834 nets checked, none leaves
       a pin apart; 319 of 319 kept wires left as they were by the router
     - 1 min 34 s

ECO 03's round 0 took 6 h 19 min of processor time and left 738,922
violations; this one took 4 h 54 min and left 531,090.

Routed, the rerouted nets came out near their global routes:

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
     - Route 04 wire (mm)
     - Global route (mm)
     - Routed (mm)
     - Longest routed (mm)
   * - kept wires
     - 319
     - 84.3
     - 
     - 84.3
     - 2.13
   * - resized in place, rerouted
     - 256
     - 65.1
     - 63.2
     - 66.7
     - 2.04
   * - split by a buffer
     - 642
     - 121.3
     - 93.6
     - 96.0
     - 3.35
   * - new
     - 617
     - 0
     - 105.8
     - 109.3
     - 2.30

The rerouted nets total 272.0 mm routed, against 1,153.7 mm for ECO 03's
3,584, and the longest is ``g_lane[1].u_lane/rd_addr[8]`` at 3.35 mm
(1.20 mm on route 04), against 6.93 mm.

.. image:: eco_04_layout.png
   :width: 600

ECO 04's GDS, drawn by ``flow/gds_image.py`` at 800 pixels: the nine
SRAM macros (red) in a 3 by 3 grid, with the logic and its wiring in the
bands and gaps between them.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share of the base's 63,212 logic cells
   * - hold buffers added (467 ``clkdlybuf4s50_1``, 1 ``clkdlybuf4s25_1``)
     - 468
     - 0.74%
   * - repair buffers added (94 ``buf_1``, 37 ``buf_6``, 8 ``clkbuf_2``,
       4 ``buf_8``, 2 ``buf_16``, 1 ``buf_2``, 1 ``buf_4``,
       1 ``clkbuf_4``)
     - 148
     - 0.23%
   * - clone added (``o22ai_2``)
     - 1
     - 0.002%
   * - resized at their base place
     - 210
     - 0.33%
   * - removed, or moved without a resize
     - 0
     - 0%
   * - total
     - 827
     - 1.31%

Repair resized 654 more cells, which were given back their base master
and place: 7 that found no site, then 627, 19 and 1 that had left their
base place.

Timing
------

``eco/report.tcl``, both databases with their own late-rule extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ns), before
     - After
     - Hold WNS, TNS (ns), before
     - After
     - Slew, capacitance misses, before
     - After
   * - func, slow
     - -10.061, -829.6
     - -10.862, -1,497.4
     - -0.620, -28.85
     - 0.000, 0.00
     - 2,897, 687
     - 2,266, 593
   * - func, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.228, -17.37
     - 0.000, 0.00
     - 60, 66
     - 71, 46
   * - shift, slow
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.620, -28.85
     - 0.000, 0.00
     - 2,897, 686
     - 2,266, 592
   * - shift, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.228, -17.37
     - 0.000, 0.00
     - 60, 66
     - 71, 46

ECO 03 ended at -68.791 ns (func, slow), -11.496 ns (func, fast) and
-30.998 ns (shift, slow), with hold at -0.053 ns at the fast corner. This
run meets hold in both modes at both corners and setup everywhere but
func at the slow corner, where the worst slack is 0.8 ns below the base's
and the total 668 ns below it. The worst path (OpenSTA on the ECO
database with its late-rule SPEF) starts at a flop whose output repair
buffered with a ``buf_1`` on a 0.569 pF net:

.. code-block:: text

   Fanout  Cap    Slew    Delay   Time
     6    0.046   0.368   0.944   6.176 ^ g_lane[1].u_lane/operand_b[20]$_DFF_P_/Q (sdfxtp_2)
     1    0.569  10.459   7.268  13.444 ^ g_lane[1].u_lane/load_slew12922/X (buf_1)
     7    0.143   0.682   3.849  17.292 ^ g_lane[1].u_lane/place9902/X (buf_4)
                                -10.862 slack (VIOLATED)

``load_slew12922`` is new, and repair sized it on estimated parasitics.
406 endpoints miss setup at the slow corner (191 in the solver, 82 in the
core controller, 63 in lane 1).

Checks
------

.. code-block:: text

   check_eco: pass banned instances: 0 of 20 banned cells' kinds
   check_eco: pass changed standard cells 827 against 63212 logic cells of the base (1.31%: added 617,
              removed 0, resized 210 of which 0 also moved, moved 0), limit 5%
   check_eco: pass macros: 9 in the base, 0 moved, turned, added or removed
   check_wires: pass 63818 nets checked, 0 leave 0 pins apart
   check_layout: pass hold buffers 2355, 23716 um2, 3.46% of 685004 um2 of cells, limit 8.00%
   check_layout: FAIL clk port registers at slow: 267, arrival mean 6.392 min 6.050 max 6.914 ns,
                 deviation 0.521 ns (u_ingest/port_data[3]$_DFFE_PP_/CLK), limit 0.366 ns
   check_layout: clk at slow: 9545 registers, insertion delay mean 5.628 min 4.549 max 7.901 ns, skew 3.352 ns

The scan shift and the four-state check ran on ECO 04's netlist
afterwards (``tests/scan/run_scan_shift.sh`` and
``tests/xcheck/run_xcheck.sh`` on ``eco/6_final.v``) and passed:

.. code-block:: text

   scan_shift: PASS, 9 chains
   xcheck: PASS

No clock net was rerouted, and the clock is the base's. The same check
on route 04 with its own late-rule SPEF gives a latest register clock of
7.900 ns, 3.354 ns of skew and 0.516 ns of port-register deviation at the
slow corner, so the port-register check fails on the base already. ECO 03
had 8.311 ns, 3.700 ns and 0.545 ns.

A whole run with the flops free
-------------------------------

17ed32e's setting (``ECO_HOLD_CLOCK_SINKS=0``) ran as ``make eco
FLOW_THREADS=4 ECO_SETUP_PASSES=1 ECO_DRT_END_ITERATION=0
ECO_ANTENNA_ROUNDS=0 ECO_ALLOW_CONGESTION=1`` in a clone at f105088 with
route 04's base. Up to the global route it repeated the trial above
(1,851 nets touched, 430 wires kept, 1,421 rerouted, 206.1 mm of guides,
longest 2.05 mm). Detailed routing then stopped 44 minutes into round 0:

.. code-block:: text

   Completing 70% with 291097 violations.
   [ERROR DRT-1231] Pin u_solver/u_cmac/place8190/X does not have access point

``place8190`` is a ``buf_2`` of route 04 that repair resized at its
base place, and both its nets (``_01770_`` and ``net8189``) kept their
wires. The router found no access point for the new master's output
among the kept wires around it. The same can happen with the flops held,
where it did not on route 04. No database was written, so the default
went back to holding the flops. Giving such a cell its base master back,
or removing the wires of its nets, and routing again was not tried.

What failed or went unchecked
-----------------------------

- Setup at the slow corner (func) still misses, by 0.8 ns more than the
  base and with 668 ns more TNS. Repair sizes new buffers on estimated
  parasitics, and with the flops held at their size it buffers their
  outputs instead, as on the worst path. A resized cell given back (654
  of them) loses its repair, and 2,266 slew misses remain at the slow
  corner.
- A resized cell whose nets keep their wires can leave the router
  without an access point to its new pin (DRT-1231), which stopped the
  whole run with the flops free. The ECO does not catch it yet.
- Only one detailed-routing round ran (531,090 violations after it) and
  no antenna round (1,242 nets break an antenna rule). The base's shorts
  stay.
- Split nets still detour where the base is congested: 119 got over
  twice their base length, and ``g_lane[1].u_lane/rd_addr[8]`` went from
  1.20 to 3.35 mm.
- 256 nets of cells resized in place were rerouted, since the old wire
  missed a new pin or touched another. Resizing only to masters whose
  pins the old wire reaches was not tried.
- The global-route timing gives no wire to a net that the incremental
  route left on its old guides, so hold there reads -0.663 ns in every
  run. SPEF for the kept nets with global-route parasitics for the
  rerouted ones was not tried. The figures before the ECO at the global
  route come from a session outside the repository.
- The kept nets are routed by the incremental global route too, since
  their resized cells mark them, so its demand counts them.
  ``-congestion_report_file`` writes nothing in the incremental route.

Sign-off
--------

The whole ECO configuration then ran on this database, ``signoff run
signoff/ollerton_eca_eco.toml -j 4 --out build/signoff_eco04`` in the
same clone (49 minutes, ``runs/eco_04_signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL ollerton_eca_eco (not signed off): 23 passed; failed: record; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` holds the figures of the
recorded ECO runs (setup -68.923 ns, 4.943 m of wire), and this run was
not recorded. The 23 passed checks include ``frozen``, ``equiv``,
``rtl``, ``gatesim`` (24 of 24), ``power`` (160.0 mW, estimate) and
``ir`` (5.04 mV on VDD and 4.87 mV on VSS, 0.31% and 0.30%, estimate).

.. list-table::
   :header-rows: 1

   * - Check
     - ECO 03
     - ECO 04
   * - ``slack``, setup at ss (func)
     - -68.923 ns, 429 endpoints
     - -10.872 ns, 640 endpoints, 1,498 ns in all (lane 1's
       ``operand_b[20]`` to ``g_product[1].sum_row[14]``)
   * - ``slack``, hold at ss / tt / ff
     - met / -0.081 / -0.053 ns
     - met / met / met (worst +0.019 ns)
   * - ``slack``, recovery at ss
     - -1.828 ns
     - -1.045 ns (``rst_n`` to ``u_core_reset_sync/stage1``), 4 endpoints
   * - ``electrical``, slew / capacitance at ss
     - 2,171 / 396 pins
     - 2,272 / 593 pins (worst 831.8 fF on ``g_lane[1].u_lane/rd_addr[8]``)
   * - ``clocks``
     - clock-pin slew 1,705.6 ps at tt, port registers 1.273 ns at ss
     - clock-pin slew 1,695.2 ps at tt (696 pins), port registers
       1.224 ns at ss
   * - ``routing`` markers
     - 32,831
     - 30,914
   * - ``drc`` items in the report database
     - 153,956
     - 91,449
   * - ``lvs`` shorts
     - 915
     - 954 (one between VDD and VSS, the base's)
   * - ``antenna``
     - 1,195 nets
     - 1,242 nets
   * - wire length
     - 4.943 m
     - 4.595 m

The layout checks are open for the base's reasons, as on ECO 03, and
each stands on the pending list that ECO 03 left. The clock figures are
the base tree's with the late rules, since no clock net was rerouted.
Recovery is worse than route 04's -0.635 ns (kit rules), and its cause
was not looked into. ECO 03's drc figure is counted the same way, from
the report database of its release bars.
