Close 01 (closure stage on route 04, kit's own RC)
==================================================

The base level cannot be routed clean at its locked outline, so route 04's
timing after routing was never repaired. Its sign-off read func setup
-8.406 ns at ss (345 endpoints), hold -0.579, -0.371 and -0.240 ns at ss,
tt and ff, slew over the limit on 2,118 pins and capacitance on 503 pins.
The closure stage runs the ECO script on route 04's routed database with
the kit's own views in place of the late update's: layer RC and
extraction rules unscaled, nothing banned and nothing replaced. It
repairs slew, capacitance, setup and hold, then routes the changed nets
again. Its result is the variant ``close``
(``build/flow/results/sky130hd/ollerton_eca/close``).

You run it with::

    make close ECO_THREADS=4 FLOW_THREADS=4 ECO_SETUP_PASSES=1 \
        ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0 ECO_ALLOW_CONGESTION=1

This is ECO 02's bound with hold left unbounded: one setup pass, one
detailed-routing round, no antenna round, and an incremental global route
that may end with congestion. ``make close`` writes the kit's own views
(``eco/kit_update.py --own``, in ``build/kit_own``), extracts the base,
runs ``eco/eco.tcl`` into the variant, then writes its final report and
GDS, extracts it and times both databases with ``eco/report.tcl``. The
run used a clone of commit 2feccbf with a legalization retry in
``eco/eco.tcl`` that unlocked tiles of base cells (described below, and
since replaced), in a build folder that held route 04's
``6_final.*`` (the clean-checkout ``make signoff`` of d752239, whose base
flow inputs are unchanged since). Every step ran with at most 4 threads,
on a machine shared with other runs.

Steps and times
---------------

The first attempt, at 2feccbf, stopped in the locked legalization after
4 min 39 s:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 10 instances:
   [INFO DPL-0035]  u_core_ctrl/discarded_commands\[7\]$_DFF_PN0_
   [INFO DPL-0035]  u_core_ctrl/window_count\[11\]$_DFFE_PN0P_
   [ERROR DPL-0036] Detailed placement failed.

Nine of the ten are scan flops of ``u_core_ctrl`` and ``u_ctl_cdc``
that setup repair had resized, and they sit at the west edge (x 30 to
46 um, y 981 to 1,011 um), where cells fill 97.5% of a 60 um square
around ``window_count[11]``. With every unchanged cell locked, none found
a site within the legalizer's reach. For this run ``eco/eco.tcl`` unlocked
the base cells in the 10 um tiles around every changed cell when the
locked legalization failed, and legalized once more. Here the tiles
reached 62,401 of the 62,575 locked cells, so the second legalization was
in effect an unlocked one. It moved cells by 0.3 um on average and by
134.1 um at most.

``make close`` then took 2 h 22 min. The base's extraction with the kit's
own rules took 73 s (slow) and 74 s (fast), side by side. ``eco/eco.tcl``,
from ``build/close/eco.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Elapsed
   * - read the database, the kit's layer RC and both SPEF files
     - 77,454 standard cells without fill (63,212 logic cells, 14,242
       taps), 63,201 signal nets
     - 1 min 50 s
   * - timing before, banned cells
     - 58 cells set don't-use, none banned, 0 swapped, 0 split
     - 18 s
   * - ``repair_design``
     - 514 slew and 105 capacitance misses found; 455 resized, 44 buffers
       on 578 nets
     - 28 s
   * - ``repair_timing -setup``, one pass
     - 195 endpoints; 217 resized, 2 buffers, 1 clone, 10 pin swaps;
       estimated WNS -1.773 ns before the pass, -0.790 ns and 15
       endpoints after
     - 38 s
   * - ``repair_timing -hold``, functional and shift
     - 403 endpoints, 413 hold buffers, estimated WNS +0.050 ns; none left
       in shift
     - 51 s
   * - legalization, locked, then with the tiles unlocked
     - DPL-0036 on 10 cells, then 63,498 cells placed without failure
     - 40 s
   * - incremental global route
     - 4,435 nets (460 new, 3,975 old wires removed), ends with congestion
       (``GRT-0115``)
     - 12 min 10 s
   * - ``detailed_route -droute_end_iter 0``
     - pin access 17 min 24 s, track assignment 1 min 19 s, round 0
       1 h 39 min; 882,308 violations after round 0, route 04's shorts
       included
     - 1 h 58 min
   * - ``check_antennas``, fill, ``global_connect``, write
     - 1,229 nets break an antenna rule (no repair round run)
     - 1 min

The final report of the variant took 4 min 46 s. The GDS merge that
followed was stopped by a signal from outside the run
(``do-gds-merged ... Terminated``) after KLayout had written
``6_1_merged.gds``. ``do-gds`` was run again alone with the same
settings, and took 15 s. The rest of ``make close`` then ran as ``make
close-report``: the closed database's extraction and ``eco/report.tcl``
before and after, 5 min in all.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share of the base's 63,212 logic cells
   * - hold buffers added (``clkdlybuf4s50_1``)
     - 413
     - 0.65%
   * - repair buffers added (32 ``buf_1``, 8 ``buf_6``, 2 ``buf_16``,
       one each of ``buf_2``, ``buf_4``, ``buf_8`` and ``clkbuf_2``)
     - 46
     - 0.07%
   * - clone added (``o22ai_2``)
     - 1
     - 0.002%
   * - resized (149 ``buf``, 58 ``o21ai``, 51 scan flops, 50 ``nor2``,
       27 of the base's ``clkdlybuf4s50_1`` and others)
     - 637
     - 1.01%
   * - moved by legalization without a resize
     - 1,236
     - 1.96%
   * - removed
     - 0
     - 0%
   * - total
     - 2,333
     - 3.69%

Every changed net lost its old wires and was routed again:

.. list-table::
   :header-rows: 1

   * - Layer
     - Touched nets with wires before
     - After
   * - li1
     - 3,975
     - 4,435
   * - met1
     - 3,975
     - 4,435
   * - met2
     - 3,790
     - 4,304
   * - met3
     - 2,043
     - 2,940
   * - met4
     - 1,457
     - 2,363

No net of the stage runs on met5.

Timing
------

``eco/report.tcl`` timed route 04 and the closed database with their own
extraction by the kit's rules (``make close-report``, part of ``make
close``), in both modes at both corners. The "before" figures agree with
route 04's sign-off (-8.406 ns, hold -0.579 and -0.240 ns, 2,118 slew and
503 capacitance misses) to within 12 ps and 5 pins.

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
     - -8.418, -539.6
     - -37.426, -2,950.8
     - -0.575, -22.83
     - -0.653, -0.80
     - 2,113, 503
     - 2,098, 370
   * - func, fast
     - 0.000, 0.0
     - -5.319, -31.1
     - -0.234, -14.05
     - -0.167, -0.21
     - 29, 43
     - 305, 87
   * - shift, slow
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.575, -22.83
     - 0.000, 0.00
     - 2,113, 502
     - 2,098, 365
   * - shift, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.234, -14.05
     - -0.040, -0.04
     - 29, 43
     - 305, 87

Repair met its own estimates (setup -0.790 ns, hold +0.050 ns) only
before routing. After the one routing round, the extracted database is
far worse in setup than route 04: -37.426 ns at ss, and a setup miss of
-5.319 ns even at ff. Hold TNS fell from -22.83 to -0.80 ns, but a few
endpoints are worse than before (-0.653 ns at ss), and the fast corner's
slew misses grew from 29 to 305. With 882,308 router violations after
round 0, the rerouted nets are shorted, detoured or open, so these
figures measure the router's unfinished state rather than the repair.

The worst path, from ``u_ctl_cdc/core_cmd_word[17]`` to
``u_coef_store/swap_waiting`` (one session of ``report_checks`` on the
same parasitics, after the run), crosses three rerouted nets of about
1 pF each, with one load or a few:

.. code-block:: text

   Fanout  Cap    Slew    Delay   Time
        9  1.102   9.913   5.539  12.123 v u_ctl_cdc/core_cmd_word[17]$_DFFE_PN0P_/Q (sdfrtp_1)
        1  0.906  13.832  19.701  31.824 ^ u_core_ctrl/_1267_/Y (nor3_4)
        2  0.504   4.805   9.839  41.664 v u_core_ctrl/_1268_/Y (a31oi_4)
        1  0.954   9.100   8.545  50.208 ^ u_core_ctrl/_1269_/Y (nor2_4)
                                 -37.426   slack (VIOLATED)

These are cells of the crowded west edge, whose nets the congested
incremental global route sent on long detours. Only this path was
looked at.

The late kit update would face the closed database with met1 to met3
capacitance 12% up. ``make close-late`` extracted it with the late rules
(64 s and 66 s) and timed it with ``eco/report.tcl`` and the late layer
RC:

.. list-table::
   :header-rows: 1

   * - Mode, corner (late rules)
     - Setup WNS, TNS (ns)
     - Hold WNS, TNS (ns)
     - Slew, capacitance misses
   * - func, slow
     - -42.464, -3,613.2
     - -0.776, -1.15
     - 3,079, 582
   * - func, fast
     - -7.640, -54.2
     - -0.196, -0.28
     - 332, 108
   * - shift, slow
     - -4.671, -11.2
     - -0.073, -0.18
     - 3,079, 576
   * - shift, fast
     - 0.000, 0.0
     - -0.082, -0.08
     - 332, 108

So the late rules cost the closed database another 5.0 ns of setup and
981 slew misses at ss, and shift mode starts to miss setup.

Checks
------

``make close-checks`` runs ``eco/check_eco.tcl`` against route 04 with
the empty banned list (``CHECK_NO_BANNED=1``), then
``flow/check_layout.tcl`` on the closed database with its own-rule SPEF
(``CHECK_SPEF_SLOW``, ``CHECK_SPEF_FAST``). It failed on three
port-register lines:

.. code-block:: text

   check_eco: no cell is banned, so none was looked for
   check_eco: pass changed standard cells 2333 against 63212 logic cells of the base (3.69%: added 460,
              removed 0, resized 637 of which 485 also moved, moved 1236), limit 5%
   check_eco: pass macros: 9 in the base, 0 moved, turned, added or removed
   check_layout: pass hold buffers 2301, 23187 um2, 3.38% of 686072 um2 of cells, limit 8.00%
   check_layout: FAIL clk port registers at slow: 267, arrival mean 6.254 min 5.913 max 6.721 ns,
                 deviation 0.467 ns (u_ingest/port_data[3]$_DFFE_PP_/CLK), limit 0.366 ns
   check_layout: FAIL ctl_clk port registers at slow: 26, arrival mean 2.814 min 2.692 max 3.942 ns,
                 deviation 1.129 ns (u_ctl_port/tx_remaining[2]$_DFFE_PN0P_/CLK), limit 0.366 ns
   check_layout: FAIL ctl_clk port registers at fast: 26, arrival mean 1.025 min 0.974 max 1.566 ns,
                 deviation 0.540 ns (u_ctl_port/tx_remaining[2]$_DFFE_PN0P_/CLK), limit 0.366 ns
   check_layout: clk at slow: 9545 registers, insertion delay mean 5.473 min 4.401 max 7.791 ns, skew 3.390 ns

Utilization at synthesis, the outline and both trees passed. Route 04
passed the ``clk`` port registers (deviation 0.274 ns), and its ``clk``
tree read 6.275 ns at most and 2.020 ns of skew at ss. The closed
database's tree is 1.5 ns slower at its latest sink, which points at
clock nets that were rerouted with the moved flops. That was not traced
further.

The new inputs were seen to fail once. ``eco/kit_update.py --own`` with
a platform RC file whose met2 line was removed (``FLOW_HOME`` pointed at a
scratch copy) stopped with ``setRC.tcl sets no capacitance for ['met2']``
and status 1. ``eco/check_eco.tcl`` failed with status 1 on the late
update's list under ``CHECK_NO_BANNED=1`` (``CHECK_NO_BANNED is set, yet
build/kit_update/banned_cells.txt lists 20 cells``) and on the empty list
without it (``no banned cell listed in build/kit_own/banned_cells.txt``).
``make -n`` of ``eco-run``, ``eco-final``, ``eco-extract``,
``eco-report``, ``eco-checks`` and ``handoff-eco`` gives the same
commands as before the change, apart from the explicit
``REPORT_VIEWS`` and an empty ``CHECK_NO_BANNED``, and the late views
written by ``eco/kit_update.py`` are byte for byte those of the previous
version.

What failed or went unchecked
-----------------------------

- The base's shorts stay, and the one routing round leaves the router's
  violations: 882,308 after round 0, against 30,934 markers in route 04
  after its ten rounds. Antenna repair was not run, so 1,229 nets break
  an antenna rule.
- The closed database misses setup far worse than route 04 (-37.426 ns
  against -8.418 ns at ss). The worst path runs on rerouted nets of about
  1 pF. Whether detours of the congested global route, shorts or the
  1,236 cells that the unlocked legalization moved cause the rest was
  not traced. An incremental global route that may end with congestion
  (``ECO_ALLOW_CONGESTION=1``) is therefore no safe bound on this
  database.
- The retry's 10 um tiles reached 99.7% of the locked cells, so the
  second legalization locked almost nothing. The project's ``eco/eco.tcl``
  no longer unlocks tiles: it gives a resized cell that finds no site its
  base master and place back and locks it there (15aff62, ECO 03).
- The GDS merge of ``make close`` was stopped from outside, and ``do-gds``
  was run again by hand. ``make close`` as a whole has therefore not
  finished in one go.
- Sign-off (``signoff run``) was not run on the closed database, and
  neither were the scan shift simulation and the four-state check. The
  closure stage is not part of ``make signoff``.
