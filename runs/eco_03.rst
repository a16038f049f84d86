ECO 03 (the late kit update on route 04, release 1.0)
=====================================================

ECO 03 is the ECO level of release 1.0. It takes the kit's late update on
route 04's routed database, the clean-checkout ``make signoff`` of
d752239 (``runs/route_04.rst``). That database is the best routed one
there is, but it is not clean: 76,244 of global-route overflow, 1,103
shorts and 30,934 router markers. The figures below therefore show what
the ECO does on a congested base, not the ECO of a signed-off block.

The run used a clone of 15aff62 whose build folder held route 04's
``build/flow`` tree of the base. No base flow input changed between
d752239 and 15aff62, so ``make`` found the base built and went straight
to the ECO level::

    make signoff-eco FLOW_THREADS=10 SIGNOFF_JOBS=8 ECO_SETUP_PASSES=1 \
        ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0 ECO_ALLOW_CONGESTION=1

The bounds are ECO 02's: one setup pass, one detailed-routing round, no
antenna round, and an incremental global route that may end with
congestion. Hold repair was not bounded. ``make signoff-eco`` runs the
ECO, its final report and GDS, the extraction and ``eco/report.tcl``,
then ``make eco-checks``, the scan shift and the four-state check on the
ECO netlist, and ``signoff run signoff/ollerton_eca_eco.toml --record``.

First attempt and legalization
------------------------------

The first attempt (at 0e114ab) stopped in the locked legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 12 instances:
   [INFO DPL-0035]  u_core_ctrl/window_count\[15\]$_DFFE_PN0P_
   [INFO DPL-0035]  u_core_ctrl/start_held$_DFFE_PN0P_
   ...
   [ERROR DPL-0036] Detailed placement failed.

Setup repair had upsized twelve cells of the core controller at the west
edge, where cells fill 97.5% of the rows (``runs/close_01.rst``), and with
every unchanged cell locked none of them found a site. A second attempt
(1448b30) legalized them again within 1,000 by 600 um. That moved them up
to 357.3 um, and the nets to their new places took func setup at ss to
-32.862 ns (``u_coef_store/swap_waiting`` to
``u_core_ctrl/window_length_active[8]``, with 4.1 and 4.5 ns of wire on
two nets). That attempt was stopped during its sign-off run.

Since 15aff62 the ECO gives a resized cell that finds no site its base
master and place back, locks it there and legalizes again. On route 04
that took four rounds (12, 6, 3 and 1 cells given back), after which
every cell was placed, 200.5 um from its repaired place at most.

Steps and times
---------------

``eco/eco.tcl`` took 1 h 9 min on 10 threads, from ``build/eco/eco.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Elapsed
   * - read the database, the late layer RC and both SPEF files
     - 77,454 standard cells without fill, 63,201 signal nets
     - 1 min 13 s
   * - banned cells
     - 0 swapped, 0 split (route 04 holds none)
     - 13 s
   * - ``repair_design``, one setup pass, hold in func and shift
     - see the changes below
     - 1 min 34 s
   * - locked legalization with cells given back
     - 22 resized cells given back over four rounds
     - 39 s
   * - incremental global route
     - 3,584 nets (564 new, 3,020 old wires removed), ends with congestion
     - 8 min 30 s
   * - ``detailed_route -droute_end_iter 0``
     - pin access 6 min 19 s, track assignment 1 min 22 s, round 0
       48 min 23 s; 738,922 violations after round 0
     - 56 min 19 s
   * - ``check_antennas``, fill, write
     - 1,195 nets (1,408 pins) break an antenna rule
     - 36 s

Changes
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share of the base's 63,212 logic cells
   * - hold buffers added (``clkdlybuf4s50_1``)
     - 473
     - 0.75%
   * - repair buffers added (67 ``buf_1``, 12 ``buf_6``, 4 ``buf_8``,
       3 ``clkbuf_2``, 2 ``buf_16``, 1 ``buf_2``, 1 ``clkbuf_4``)
     - 90
     - 0.14%
   * - clone added (``o22ai_2``)
     - 1
     - 0.002%
   * - resized (247 buffers, 68 ``o21ai``, 64 ``nor2``, 57 ``xnor2``,
       69 scan flops and others), 659 of them also moved
     - 905
     - 1.43%
   * - removed, or moved without a resize
     - 0
     - 0%
   * - total
     - 1,469
     - 2.32%

.. list-table::
   :header-rows: 1

   * - Layer
     - Touched nets with wires before
     - After
   * - li1
     - 3,020
     - 3,584
   * - met1
     - 3,020
     - 3,584
   * - met2
     - 2,873
     - 3,477
   * - met3
     - 1,610
     - 2,478
   * - met4
     - 1,060
     - 1,920

No net of the ECO runs on met5, and the supply grid was not touched.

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
     - -68.791, -2,230.2
     - -0.620, -28.85
     - 0.000, 0.00
     - 2,897, 687
     - 2,172, 396
   * - func, fast
     - 0.000, 0.0
     - -11.496, -35.5
     - -0.228, -17.37
     - -0.053, -0.06
     - 60, 66
     - 318, 87
   * - shift, slow
     - 0.000, 0.0
     - -30.998, -63.9
     - -0.620, -28.85
     - 0.000, 0.00
     - 2,897, 686
     - 2,172, 391
   * - shift, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.228, -17.37
     - -0.053, -0.06
     - 60, 66
     - 318, 87

Hold is repaired at the slow corner and nearly at the fast one, and the
slew and capacitance misses fall at the slow corner. Setup collapses.
The worst path (OpenSTA on the ECO database with its late-rule SPEF)
runs from ``u_core_ctrl/window_count[3]`` to ``window_count[11]``:

.. code-block:: text

   Fanout  Cap    Slew    Delay   Time
     6    1.132  14.377   8.635  15.434 ^ u_core_ctrl/window_count[3]$_DFFE_PN0P_/Q (sdfrtp_1)
     5    0.652   5.519   8.574  24.223 v u_core_ctrl/_1797_/Y (nand3_4)
     1    0.496  26.160  19.639  55.972 ^ u_core_ctrl/_1928_/Y (o21ai_0)
     1    0.901   8.586  23.917  81.058 v u_core_ctrl/_1929_/Y (o31ai_4)
                                 -68.791 slack (VIOLATED)

Two of these drivers (``window_count[3]`` and ``_1928_``) are cells that
were given back their base size, and each drives a rerouted net of 0.5
to 1.1 pF with one to six loads. The ECO destroys the wires of every net
that reaches a changed cell, and the incremental global route, with
every channel at the west edge already full, routes them again along
long detours. The closure stage on the same database (``runs/close_01.rst``)
showed the same: -37.426 ns on nets of about 1 pF. On this base an ECO
that reroutes whole nets cannot hold setup.

Checks
------

.. code-block:: text

   check_eco: pass banned instances: 0 of 20 banned cells' kinds
   check_eco: pass changed standard cells 1469 against 63212 logic cells of the base (2.32%: added 564,
              removed 0, resized 905 of which 659 also moved, moved 0), limit 5%
   check_eco: pass macros: 9 in the base, 0 moved, turned, added or removed
   check_layout: pass hold buffers 2361, 23777 um2, 3.46% of 688061 um2 of cells, limit 8.00%
   check_layout: FAIL clk port registers at slow: 267, arrival mean 6.476 min 6.122 max 7.020 ns,
                 deviation 0.545 ns (u_ingest/port_data[3]$_DFFE_PP_/CLK), limit 0.366 ns
   check_layout: clk at slow: 9545 registers, insertion delay mean 5.683 min 4.610 max 8.311 ns, skew 3.700 ns
   scan_shift: PASS, 9 chains
   xcheck: PASS

The clock tree is kept, but the clock nets that reach resized flops were
rerouted too, and the latest register clock moved from 6.275 to 8.311 ns.

Sign-off
--------

``signoff run signoff/ollerton_eca_eco.toml -j 8 --record``, inside
``make signoff-eco`` (``runs/eco_03_signoff.txt``):

.. code-block:: text

   SIGNOFF OPEN ollerton_eca_eco (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: rebuilt, levels, faults, record

``frozen`` passes: the ports, logic, clock tree, pins, pin order and
outline are the base's. ``equiv``, ``rtl``, ``gatesim`` (24 of 24),
``crossings``, ``macros``, ``placement``, ``power`` (160.7 mW, estimate)
and ``ir`` (0.316% on VDD, 0.305% on VSS, estimate) pass too. The open
checks, against the base's:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 04
     - ECO 03
   * - ``routing``
     - 30,934 markers
     - 32,831 markers
   * - ``drc``
     - 87,725
     - 153,706 (m1.2 46,873, m1.7 27,947 and more)
   * - ``lvs``
     - 1,103 shorts, 176,304 macro-edge faults
     - 915 shorts, 308,335 macro-edge faults
   * - ``antenna``
     - 1,249 nets
     - 1,195 nets
   * - ``slack``, setup at ss (func)
     - -8.406 ns, 345 endpoints
     - -68.923 ns, 429 endpoints (shift -31.130 ns)
   * - ``slack``, hold at ss / tt / ff
     - -0.579 / -0.371 / -0.240 ns
     - met / -0.081 / -0.053 ns
   * - ``slack``, recovery at ss
     - -0.635 ns
     - -1.828 ns
   * - ``electrical``, slew / capacitance at ss
     - 2,118 / 503 pins
     - 2,171 / 396 pins
   * - ``clocks``
     - clock-pin slew 1,544.8 ps at tt, port registers 1.143 ns at ss
     - clock-pin slew 1,705.6 ps at tt, port registers 1.273 ns at ss

The base's figures are with the kit's rules and the ECO's with the late
rules.

What failed or went unchecked
-----------------------------

- The base's shorts stay, and the one routing round leaves the router's
  violations (738,922 after round 0). No antenna round ran.
- Setup at ss is far worse than the base's, from rerouted nets on the
  congested global route. Keeping the wires of nets whose only change is
  a cell resized in place, and routing only new connections, was not
  tried.
- The clock nets of resized flops were rerouted with the rest, which
  widened the clock skew. The ECO does not yet keep clock nets out of its
  rerouting.
