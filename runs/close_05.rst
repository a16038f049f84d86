Close 04 and close 05: the closure stage on route 09
====================================================

The closure stage (``make close``, ``eco/eco.tcl`` with the kit's own
views and RC, ``ECO_NO_BANNED``) on route 09's routed database
(``runs/route_09.rst``), in route 09's clone and build folder. Close 05
is the base level of the fourth freeze: sign-off reads it and the ECO
level (ECO 09) starts from it.

Close 04 (6 threads, the routing sessions of 2b6d946 and 8d90080, resized
cells held at their place): before, on route 09's extraction with the
kit's rules, setup at ss -0.462 ns (TNS -1.9 ns), 7 slew and 1
capacitance misses; 38 nets touched (8 split, 23 resized, 7 new), 5 grown
cells given back their base master, global route setup met. The two
DRT-1231 stops of ECO 08 came here too (a new session after each),
detailed routing to 0 in 564 s, one antenna round (2 nets, 2 diodes) to
0, 16 cells changed (0.02%). On its extraction: setup at ss -0.309 ns
(TNS -0.4 ns, ``u_solver/u_seq/entry[28]`` to ``u_solver/u_cmac/b_re[1]``,
launched 0.7 ns later than captured), 4 slew misses, hold met. A second
pass on close 04's extraction upsized 3 cells (setup +0.011 ns at global
route), and all 3 were given back their base master since they found no
site at their place, so nothing changed; it was stopped.

Close 05 (7 threads, ``eco/eco.tcl`` of 5bc0d57: resized cells may move,
setup margin 0.05 ns, no gate cloning or delay cell in setup repair, the
incremental global route may end with a few gcells over): setup repair
upsized 11 cells and swapped one pin pair (+0.069 ns at ss on the repair's
parasitics), slew repair 2 cells, hold repair 5 clkdlybuf4s50_1 at ff; 61
nets touched (7 split, 29 resized, 20 moved, 5 new). A first try stopped
on GRT-0116 (4 gcells over on met1 to met3 once cells moved), hence
``ECO_ALLOW_CONGESTION`` 1 on the derivative. Routing: DRT-1231 at
``g_lane[0].u_lane/idle`` SCE and at ``u_ctl_cdc/status_hold[25]``
RESET_B, each ending its session; the third session routed to 0 in 455 s
(744 after round 0), one antenna round (2 nets, 2 diodes; 6 to 0), no net
breaks an antenna rule.

.. list-table::
   :header-rows: 1

   * - Item
     - Route 09
     - Close 05
   * - setup at ss, func (own report, kit's rules)
     - -0.462 ns, TNS -1.9 ns
     - -0.122 ns, TNS -0.2 ns
   * - hold, both modes and corners
     - met
     - met
   * - slew / capacitance misses at ss
     - 7 / 1
     - 4 / 0
   * - cells changed
     -
     - 20 of 72,381 (0.03%): 7 added (5 hold delay cells, 2 diodes), 13
       resized, 5 of them moved
   * - hold buffers (``check_layout.tcl``)
     - 1,678 (2.39%)
     - 1,683 (2.40%)
   * - link port registers at ss (own check, extracted)
     - 0.269 ns
     - 0.269 ns

``make close-checks`` passes: ``eco/check_eco.tcl`` (footprint 0.03%,
macros unchanged), ``eco/check_wires.tcl`` (65,417 nets, no pin left
apart) and ``flow/check_layout.tcl`` on close 05's extraction (one listed
miss, the outline's 46%). The sign-off of close 05 is in the README and
``runs/signoff.csv``.
