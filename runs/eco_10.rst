ECO 10: the late kit update on close 06
=======================================

ECO 10 is the late kit update by ``make signoff-eco FLOW_THREADS=6
ECO_THREADS=6 SIGNOFF_JOBS=6`` on close 06 (``runs/close_06.rst``), in
route 10's clone with the files of 31d00d6. It is the fifth freeze's ECO
level.

The incremental global route's grid
-----------------------------------

ECO 09 read -11.692 ns at ss because its changed nets were routed up to
3.3 mm round their pins. The cause was found on ORFS's gcd design: with
the routed wires in place, ``global_route -start_incremental`` counts
them as blockages and fixes the grid's capacity then. On gcd's routed
database it kept 150 of 1,041 met1 and 222 of 1,140 met2 resources, so a
changed net sees most gcells full and detours. Since c42b057 the ECO
detaches every signal wire while the grid is built and attaches it again
right after (``ECO_FREE_GRID``, on for the ECO level, off in the closure
stage). ECO 10 detached 65,226 wires.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 09 (on close 05)
     - ECO 10 (on close 06)
   * - nets routed again
     - 345 (26 new)
     - 292 (14 new)
   * - guides of those nets
     - up to 3.3 mm
     - 58,698 um in all, longest 1,539 um (``u_solver/u_seq/net10212``)
   * - setup at ss before the ECO, late rules (own report)
     - -0.711 ns
     - -0.600 ns, TNS -12.0 ns, 335 slew and 19 capacitance misses
   * - setup at ss after (own report)
     -
     - -0.304 ns, TNS -1.1 ns, 88 slew and 8 capacitance misses
   * - setup at ss (sign-off)
     - -11.692 ns
     - -0.298 ns
   * - cells changed
     - 222 (0.31%)
     - 112 of 72,097 (0.16%): 31 added (17 diodes, 14 buffers), 81
       resized

Detailed routing took 1,110 s in one session, and two antenna rounds left
no net over the kit's rule. Close 06 holds no banned cell, since the flow
never uses them, so none was swapped.

Own checks
----------

``eco/check_eco.tcl`` passes (no banned instance, 112 cells changed,
macros unchanged), ``eco/check_wires.tcl`` passes (65,496 nets), and the
scan shift of all nine chains and the four-state check on the ECO
netlist pass. ``flow/check_layout.tcl`` fails one item: the link port
registers lie within 0.405 ns of their mean at ss on the late rules'
extraction (5.552 to 6.199 ns, limit 0.366 ns), against 0.363 ns on
close 06 with the kit's rules. The ECO changes no clock net.
