ECO 02 (the ECO and hand-off scripts on route 03)
=================================================

The ECO scripts and the hand-off views were run on route 03's routed
database, the clean-checkout ``make signoff`` of commit 340dcad (RTL of
9b0dde7). Route 03 is not clean: it has 1,263 shorts, 32,915 router
markers and a setup slack of -4.744 ns. The figures below therefore judge
the scripts, not the ECO of a signed-off block. Every run used at most 3
threads, in ``build/`` of a clone of 3ff9d8e, with route 03's ``6_final.*``,
``1_2_yosys.v`` and synthesis reports copied into
``build/flow/results/sky130hd/ollerton_eca/base`` and its reports folder,
so ``make`` found the base without rebuilding it.

The run was bounded as ECO 01 was::

    make eco ECO_BASE_DB=build/flow/results/sky130hd/ollerton_eca/base/6_final.odb \
        ECO_THREADS=3 FLOW_THREADS=3 ECO_SETUP_PASSES=1 ECO_HOLD_PASSES=1 \
        ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0 ECO_ALLOW_CONGESTION=1

Route 03 holds no banned cell, so no swap or split ran, and the base was
not planted as in ECO 01. What the ECO did is repair under the late RC.

Steps and times
---------------

``make eco`` took 1 h 51 min. The base's extraction with the late rules
took 52 s (slow) and 50 s (fast), side by side. ``eco/eco.tcl`` at
3ff9d8e, from ``build/eco/eco.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Elapsed
   * - read the database, the late layer RC and both SPEF files
     - 77,555 standard cells without fill (63,398 logic cells, 14,157 taps),
       63,388 signal nets
     - 1 min 24 s
   * - timing before, banned cells
     - 0 swapped, 0 split
     - 22 s
   * - ``repair_design``
     - 593 slew and 128 capacitance misses found; 521 resized, 85 buffers
       on 660 nets
     - 21 s
   * - ``repair_timing -setup``, one pass
     - 693 endpoints; 284 resized, 3 clones, 27 pin swaps; estimated WNS
       -2.259 ns, 38 endpoints left
     - 1 min 2 s
   * - ``repair_timing -hold``, functional and shift
     - 276 and 2 hold buffers
     - 39 s
   * - locked ``detailed_placement``
     - 62,634 base cells locked; 1,130 cells legalized, at most 196.9 um
       from where repair put them
     - 25 s
   * - incremental global route
     - 3,066 nets (366 new, 2,700 old wires removed), ends with congestion
       (``GRT-0115``)
     - 3 min 41 s
   * - ``detailed_route -droute_end_iter 0``
     - pin access 20 min 48 s, track assignment 1 min 4 s, round 0
       67 min 52 s; 358,303 violations after round 0, route 03's shorts
       included
     - 1 h 30 min
   * - ``check_antennas``, fill, ``global_connect``, write
     - 1,133 nets (1,398 pins) break an antenna rule (no repair round run),
       71,738 fill cells
     - 1 min 38 s

The ECO variant's final report and GDS (``eco-final``) took 4 min 33 s
(``6_report`` 252 s, GDS merge 17 s), the ECO database's extraction 62 s
and 74 s, and ``eco/report.tcl`` 2 min 8 s before and 2 min 42 s after.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share of the base's 63,398 logic cells
   * - hold buffers added (``clkdlybuf4s50_1``)
     - 278
     - 0.44%
   * - repair buffers added (61 ``buf_1``, 13 ``buf_6``, 8 ``clkbuf_2``,
       2 ``buf_8``, 1 ``clkbuf_4``)
     - 85
     - 0.13%
   * - clones added (``a21oi_2``, ``o31ai_2``, ``xor2_2``)
     - 3
     - 0.005%
   * - resized (167 ``buf``, 91 scan flops, 68 ``o21ai``, 60 ``nor2``,
       49 ``xnor2`` and others), 510 of them also moved by legalization
     - 764
     - 1.21%
   * - removed, or moved without a resize
     - 0
     - 0%
   * - total
     - 1,130
     - 1.78%

Every changed net lost its old wires and was routed again:

.. list-table::
   :header-rows: 1

   * - Layer
     - Touched nets with wires before
     - After
   * - li1
     - 2,700
     - 3,066
   * - met1
     - 2,700
     - 3,066
   * - met2
     - 2,570
     - 2,980
   * - met3
     - 1,436
     - 1,981
   * - met4
     - 874
     - 1,429

No net of the ECO runs on met5, and the supply grid was not touched.

Timing
------

``eco/report.tcl`` timed both databases with their own late-rule
extraction, in both modes at both corners. Route 03's sign-off read
-4.744 ns with the kit's own rules, and the late rules take the same
database to -5.852 ns. The "before" report, which ECO 01 did not run, is
part of ``make eco`` (``eco-report``).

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
     - -5.852, -584.9
     - -5.114, -180.9
     - -0.552, -9.42
     - -0.017, -0.02
     - 2,684, 589
     - 1,531, 196
   * - func, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.211, -4.88
     - -0.092, -0.09
     - 89, 44
     - 151, 47
   * - shift, slow
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.552, -9.42
     - -0.017, -0.02
     - 2,684, 588
     - 1,531, 195
   * - shift, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.211, -4.88
     - -0.092, -0.09
     - 89, 44
     - 151, 47

One setup pass took TNS from -584.9 to -180.9 ns and hold nearly to zero.
The slew misses fell at the slow corner but rose from 89 to 151 at the fast
one, which was not traced. Shift reads the same hold as func, because the worst hold endpoints are scan data pins
(``SCD``), which both modes time. A session that read the shift
constraints alone gave the same after figures, so reading the modes one
after the other in ``eco/report.tcl`` leaves nothing of the first behind.

Checks
------

``make eco-checks`` (at c3eb660, 1 min 56 s):

.. code-block:: text

   check_eco: pass banned instances: 0 of 20 banned cells' kinds
   check_eco: pass changed standard cells 1130 against 63398 logic cells of the base (1.78%: added 366,
              removed 0, resized 764 of which 510 also moved, moved 0), limit 5%
   check_eco: pass macros: 9 in the base, 0 moved, turned, added or removed
   check_layout: pass hold buffers 2094, 21132 um2, 3.07% of 687813 um2 of cells, limit 8.00%
   check_layout: FAIL clk port registers at slow: 267, arrival mean 6.410 min 5.962 max 6.894 ns,
                 deviation 0.484 ns (u_ingest/port_data[196]$_DFFE_PP_/CLK), limit 0.366 ns

Utilization at synthesis (46.27%), the outline and the trees passed.
``flow/check_layout.tcl`` on route 03 with its late-rule parasitics (at
1a1797d) shows that the base misses the ``clk`` port-register limit by as
much:

.. list-table::
   :header-rows: 1

   * - Figure (late rules)
     - Route 03
     - ECO 02
   * - ``clk`` port registers' deviation at slow (limit 0.366 ns)
     - 0.482 ns
     - 0.484 ns
   * - ``ctl_clk`` port registers' deviation at slow
     - 0.032 ns
     - 0.116 ns
   * - hold buffers, share of cell area
     - 1,816, 2.70%
     - 2,094, 3.07%
   * - worst setup and hold slack
     - -5.85 ns, -0.55 ns
     - -5.11 ns, -0.09 ns

The growth of the ``ctl_clk`` spread was not traced. ``[frozen]`` finds
the clock tree's cells, places and sinks unchanged.

``signoff run signoff/ollerton_eca_eco.toml --only
lock,design,frozen,placement,macros -j 2 --out build/signoff_eco/r03``
(2 min 48 s) gave SIGNOFF PARTIAL with every check run passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
   * - ``lock``
     - pass
     - 2 of 2 (files, limits)
   * - ``design``
     - pass
     - 14 of 14
   * - ``placement``
     - pass
     - 4 of 4 (placed, inside, legal, taps at 13.8 um at most)
   * - ``macros``
     - pass
     - 7 of 7 (inside, on grid, overlap, supply, LEF, Liberty, model)
   * - ``frozen``
     - pass
     - 6 of 6: ports, logic, clock tree, pins, pin order and outline, no
       change in each

Its ``frozen`` figures were 366 cells added, 0 removed, 764 resized, 510
moved and 3,051 nets rerouted, which agree with ``check_eco.tcl``.

Hand-off views
--------------

``make handoff-base`` on route 03 and ``make handoff-eco`` on the ECO
database wrote every view, and ``make handoff-check`` passed both
(``check_views: PASSED``). ``make handoff-base`` took 5 min 9 s.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause and fix
   * - the hand-off Liberty's area was 3,241,614.5 um2 against an outline
       of 3,737,962.5 um2, and ``check_views.py`` passed it
     - ``write_timing_model`` sums the cells' areas, and the check only
       bounded the area by the die. ``handoff/views.tcl`` now writes the
       outline's area, and the check fails unless the two agree (the views
       written before failed it). Commit e373a73
   * - ``eco/eco.tcl`` printed a starting TNS of -579.9 ns where
       ``eco/report.tcl`` read -584.9 ns on the same parasitics
     - the SDC refers port delays to the register nearest the mean clock
       arrival, and the ECO, the hand-off SDC and Liberty and
       ``check_layout.tcl`` read it before the parasitics. Without wires
       the hand-off SDC took a ``clk`` register 0.183 ns before the mean
       and a ``ctl_clk`` one 0.118 ns after it. Each now reads the
       parasitics first: the start of the ECO then reads -584.9 ns, and
       the registers are 0.000 and 0.047 ns off. Commit 1a1797d
   * - ``check_eco.tcl`` showed no cell moved, while ``[frozen]`` counted
       510
     - a resized cell counts once in the share, as it should, and its move
       was not shown. The footprint line now gives both. Commit c3eb660

The ECO itself ran at 3ff9d8e, before the second fix, so its repair read
the port delays from the register chosen without wires. A session of the
fixed ``eco/eco.tcl`` (1a1797d), stopped after incremental global route,
started from -584.9 ns as ``eco/report.tcl`` does. Its setup pass found
704 endpoints in place of 693 and resized 292 cells in place of 284, its
functional hold repair added 263 buffers in place of 276, and it opened
3,054 nets for routing in place of 3,066. The whole ECO was not repeated
with the fix.

The link pin table of the integration notes was generated again from
route 03 (``make pin-table``). The receive bus, ``clk`` and ``rst_n`` sit
31.28 um lower than in the committed table, which was older than the
current outline.

What was not run
----------------

Antenna repair, more than one detailed-routing round and the full repair
passes were not run, so the result keeps 1,133 antenna nets, and the
router reported 358,303 violations after its one round. Sign-off's timing, routing, antenna, DRC and LVS checks were not
run on the ECO database. The ECO of a signed-off base is still not
measured.

Weaknesses found
----------------

- ``eco/kit_update.py`` maps ``dlygate4sd1_1`` and ``dlymetal6s4s_1`` to
  ``bufbuf_8``, the cell nearest in delay at a light load. A strong
  buffer in place of a delay cell can break hold and slew elsewhere. The
  base has no delay cells, so the mapping was not exercised.
- ``eco/eco.tcl`` reads the shift constraints for shift-mode hold repair
  on top of the functional ones, and OpenSTA adds rather than replaces
  them. The case analysis that holds the resets high in shift stays in
  force when the functional constraints are read again. No timing step
  runs after that today, but one added later would inherit it.
- The first ``make handoff-eco`` stopped once in ``views.tcl`` (``can't
  read "value"``) while that script was being edited, and did not fail
  again. The cause was not found.
