ECO 01 (the ECO scripts proven on route 02)
===========================================

The base level is not signed off, so the ECO scripts were written and
proven on route 02's routed database (``6_final.odb`` of the older netlist,
RTL 66123be), which still has 36,170 router markers and 2,112 shorts. Every
figure here says how the scripts behave on that database and nothing about
the ECO of the signed-off block. The run used 3 threads in
``build/`` of a clone at the commits listed with each step.

Start database
--------------

``tests/eco/plant.tcl`` wrote a planted copy of route 02 with three
instances of each banned kind, so that the swaps and splits run: buffers
swapped for ``clkbuf_1``, ``dlygate4sd3_1`` and ``dlymetal6s2s_1``, and
``or2_1``, ``nor2_1``, ``and2_1`` and ``nand2_1`` gates rebuilt as 2111
gates of the same function. The planted copy could not be extracted
(``ODB-0390``: the planted 2111 gates' pins touch the old wires of other
nets), so the ECO read route 02's own extraction with the late rules
(111 s a corner), and the 21 planted cells' nets were estimated.

The run bounded what route 02's shorts would otherwise make endless:
``ECO_SETUP_PASSES=1``, ``ECO_HOLD_PASSES=1``, ``ECO_DRT_END_ITERATION=0``
(round 0 only), ``ECO_ANTENNA_ROUNDS=0`` and ``ECO_ALLOW_CONGESTION=1``.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause and fix
   * - ``EST-0104 inconsistent parasitics state`` at ``repair_design``
     - placement estimates were made before ``read_spef``. The ECO now
       reads the extracted parasitics alone.
   * - ``GRT-0029`` at ``global_route -end_incremental`` on a buffer
     - repair had sized it to ``probe_p_8``, whose pins have shapes on
       every layer. The platform's don't-use list is now read too.
   * - ``DRT-0509`` at ``detailed_route``
     - ``-bottom_routing_layer`` is gone from this release. The layers
       come from the database.

Steps and times
---------------

``eco/eco.tcl`` at commit ae6b5c1 (3 threads), from ``build/eco/eco.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Elapsed
   * - read the database, the late layer RC and both SPEF files
     - 106,176 logic cells (124,422 with taps), 105,986 signal nets
     - 3 min
   * - banned cells
     - 9 swapped, 12 split
     - under 1 min
   * - ``repair_design``
     - 223 slew and 129 capacitance misses found; 158 resized, 37 buffers
     - under 1 min
   * - ``repair_timing -setup``, one pass
     - 2,649 endpoints; 645 resized, 2 buffers, 11 clones, 14 pin swaps;
       estimated WNS -2.344 ns
     - 3 min
   * - ``repair_timing -hold``, functional and shift
     - 92 and 2 hold buffers
     - 2 min
   * - locked ``detailed_placement``
     - 105,510 base cells locked, none of them moved
     - under 1 min
   * - incremental global route
     - 1,845 nets (156 new, 1,689 old wires removed), ends with congestion
     - 3.5 min
   * - ``detailed_route -droute_end_iter 0``
     - pin access 31 min, track assignment 1.6 min, round 0 83.5 min;
       505,957 violations after round 0, route 02's shorts included
     - 1 h 57 min
   * - ``check_antennas``, fill, ``global_connect``, write
     - 1,273 nets break an antenna rule (no repair round run)
     - 3 min

The changes against the 106,176 logic cells of the planted base were 822
(0.77%): 156 added, 666 resized, none removed or moved. The added cells
were 94 ``clkdlybuf4s50_1`` hold buffers, 38 ``buf_1``, 7 ``clkbuf_16``,
six each of ``a211o_1`` and ``o211a_1`` from the splits, and 5 others.
Among the resized, the splits left 3 each of ``a2111o_1`` to ``or2_1``,
``a2111oi_1`` to ``nor2_1``, ``o2111a_1`` to ``and2_1`` and ``o2111ai_1``
to ``nand2_1``, and the swaps 3 ``clkbuf_1`` to ``clkbuf_2``, 3
``dlygate4sd3_1`` to ``clkdlybuf4s50_2`` and 3 ``dlymetal6s2s_1`` to
``buf_2`` (two of them then sized to ``buf_4``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Touched nets with wires before
     - After
   * - li1
     - 1,689
     - 1,845
   * - met1
     - 1,689
     - 1,845
   * - met2
     - 1,573
     - 1,748
   * - met3
     - 974
     - 1,234
   * - met4
     - 599
     - 872

``eco/check_eco.tcl`` on the result against the planted base passed: no
banned instance, 822 of 106,176 logic cells changed (0.77%), all nine
macros in place.

After the ECO session
---------------------

``make eco-final FLOW_THREADS=2`` wrote the variant's final report and GDS
in 6 min 42 s (``6_report`` 379 s). The ECO database was extracted with the
late rules in 2 min 15 s a corner.

``flow/check_layout.tcl`` on the ECO database with those parasitics failed
as on route 02: the link port registers spread 0.476 ns at ss (limit
0.366 ns; route 02 0.432 ns). Utilization at synthesis 45.94% and hold
buffers 1.48% of cell area (1,199 buffers) passed. Its worst slack was
-5.35 ns for setup and 0.05 ns for hold.

``signoff run signoff/ollerton_eca_eco.toml --only
lock,design,frozen,placement,macros -j 2 --out build/signoff_eco/test``
passed lock, design, macros and placement, and failed frozen on two
items: ``logic``, with 66 changes at the planted and split gates (the
planted base is not the start database that ``[frozen]`` names, so these
changes are the planting's and the splits'), and ``listed``, since the
exception ``*_eco_first`` matched no change. The exception was then taken
out. Pins, pin order, outline, ports and clock tree passed.

Timing before the ECO, with route 02's late-rule parasitics and the
repair constraints, as ``eco/eco.tcl`` printed it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, TNS (ns)
     - Hold WNS, TNS (ns)
     - Slew, capacitance misses
   * - slow
     - -3.515, -2,347.0
     - -0.249, -3.16
     - 1,154, 270
   * - fast
     - 0.000, 0.0
     - -0.109, -1.40
     - 66, 71

Timing after the ECO, from ``eco/report.tcl`` on the ECO database with its
own late-rule extraction (both modes, both corners):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ns)
     - Hold WNS, TNS (ns)
     - Slew, capacitance misses
   * - func, slow
     - -5.348, -1,275.8
     - 0.000, 0.00
     - 772, 119
   * - func, fast
     - 0.000, 0.0
     - 0.000, 0.00
     - 45, 45
   * - shift, slow
     - -9.779, -6,063.8
     - 0.000, 0.00
     - 772, 119
   * - shift, fast
     - 0.000, 0.0
     - 0.000, 0.00
     - 45, 45

Hold is met and TNS fell, but the worst setup path got 1.8 ns worse: one
detailed-routing round over route 02's shorts reroutes the touched nets
among half a million violations, so these figures judge the scripts'
plumbing, not the ECO. The "before" report of both modes
(``eco/report.tcl`` on the start database) was not run.

What was not run
----------------

Antenna repair, more than one detailed-routing round, and the full repair
passes were not run on route 02. The footprint and timing of the ECO of
the signed-off base are not measured yet.
