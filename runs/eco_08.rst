ECO 08: the late kit update on route 09, routed in sessions of its own
=====================================================================

ECO 08 is the late kit update (ECO 04's method) on route 09's database
(``runs/route_09.rst``, before any closure stage), in route 09's clone
and build folder at 8 threads. It is the first ECO on the fourth freeze
whose detailed routing converged. It is not the ECO level: the base
level is now route 09 after the closure stage (``runs/close_05.rst``),
and the ECO level is ECO 09 on it (``runs/eco_09.rst``).

Scripts: the edit ran with ``eco/eco.tcl`` of 2b6d946 (the same edit as
ECO 07's fourth attempt), and the routing sessions with
``eco/eco_route.tcl`` of 2b6d946 (sessions 1 to 3) and of 8d90080 (the
session that finished, started again from session 3's input database
after session 3's antenna round was stopped by hand; see below).

The edit
--------

No banned cell in the base. Repair on the late rules: 213 touched nets
(35 split, 151 resized, 27 new, every one routed again since
``ECO_KEEP_WIRES`` is 0 on the derivative); 34 resized cells that left
their place were given back their base master. The detour guard found
``net355`` (guides 1,152 um against 57.9 um of base wire) and could not
take its split back. Timing at ss on global-route parasitics: setup
-3.906 ns (-1.056 ns before the ECO with the late rules), hold -0.578 ns
(-0.312 ns at ff) before detailed routing.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Outcome
   * - 1
     - DRT-1231 at ``g_lane[0].u_lane/idle`` SCE after 3 min 35 s; the
       cell's 6 nets freed, database and state written
   * - 2
     - DRT-1231 at ``u_ctl_cdc/status_hold[25]`` RESET_B after 3 min
       17 s; 6 nets freed
   * - 3
     - detailed routing to 0 violations in 888 s (3,793 after round 0,
       then 1,245, 936, 217, 85, 50, 49, 49, 5, 5, 1, 1, 0); its first
       antenna round, with the global-route repair setting (30% ratio
       margin, five iterations), began the next detailed route at 55,616
       and was stopped by hand
   * - 4 (8d90080, from session 3's input)
     - the same detailed routing to 0 in 696 s; antenna round 1: 12 nets
       against the kit's rule, 51 diodes, detailed routing from 1,081 to
       0; round 2: 3 nets, 30 diodes, detailed routing from 154 to 0; no
       net breaks an antenna rule afterwards; 225 nets
       checked, none leaves a pin apart; 28 min 34 s in all

Result
------

158 of 72,381 logic cells changed (0.22%: 108 added, of them 81 antenna
diodes, 50 resized). ``eco/check_eco.tcl`` (no banned cell, footprint,
macros), ``eco/check_wires.tcl`` (65,439 nets, no pin left apart),
``flow/check_layout.tcl`` on the late-rule extraction (hold buffers
1,690, 2.41%; link port registers 0.287 ns from their mean at ss), the
scan shift through 9 chains and the four-state check pass.

Timing on the late rules' extraction (``eco/report.tcl``): setup at ss
-6.647 ns (TNS -58.7 ns) against -1.056 ns before the ECO; hold met at
both corners in both modes; 74 slew and 11 capacitance misses at ss.
The worst path runs from ``u_solver/u_seq/entry_next[20]`` through
``split15525``, a clkdlybuf4s25_1 that setup repair inserted to split a
register's loads (2.939 ns, 3.0 ns of slew), and through
``u_solver/_9881_``, whose net ``net355`` now reaches two buf_6 clones
of ``place7237`` that setup repair placed about 1 mm away, by their
loads (4.199 ns, 5.4 ns of slew). So the repair made setup worse once
the wires were real. Since 5bc0d57 the ECO's setup repair clones
no gate and inserts no delay cell (hold repair keeps them), and a
resized cell may leave its place on the derivative.

Sign-off
--------

``signoff run signoff/ollerton_eca_eco.toml --record`` (-j 8, with the
ECO configuration of route 09's clone, whose frozen start is route 09's
database): SIGNOFF FAIL, 22 passed. Routing, antenna, DRC and LVS pass on
the ECO database, and fail only because the pending rows of ECO 06 still
stood for them. Open: setup at ss -6.649 ns (84 of 20,355 endpoints,
58.9 ns in all; the path above), clocks (clock-pin slew at tt 709.1 ps on
9 pins, ``g_lane[0].u_lane/sat_event``; port skew 1.232 ns at ss,
``u_ctl_reset_core_sync/stage2``, 11 of 283 over, 0.729 ns at tt), slew
and capacitance (74 and 11 pins at ss, worst at ``clone15523/A``, 5.393
ns, and ``u_solver/_9881_/Y``, 309.8 fF) and the die goal. Hold is met at
every corner in both modes.
