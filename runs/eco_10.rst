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

Sign-off
--------

``signoff run signoff/ollerton_eca_eco.toml -D outline=derivative -j 6
--record`` (from ``make signoff-eco``) in route 10's clone at 31d00d6:
SIGNOFF FAIL, 20 passed (lock, design, size, structure, antenna,
placement, grid, equiv, crossings, macros, frozen, parasitics, corners,
routing, exceptions, constrained, sdc, rtl, lvs, drc). Hold is met at
every corner in both modes (+0.053 ns).

.. code-block:: text

   OPEN  slack        setup/func/ss_100C_1v60: -0.29827 ns (at least 0), scan_in[5] to
                      g_lane[3].u_lane/high_carry_i[16]$_DFF_P_/SCD; 6 of 20367 endpoints miss, by 1.099 ns in all
   OPEN  electrical   slew/func/ss_100C_1v60: 88 pins over; worst g_lane[3].u_lane/high_carry_i[16]$_DFF_P_/SCD
                      3.666 ns (at most 1.5); capacitance: 8 pins over; worst wire15302/X 199.4 fF (at most 81.49)
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.70244 ns (at most 0.5); 21 of 283 port registers over
                      slew/func/tt_025C_1v80: 770.3 ps (at most 150); 5 of 9914 pins over
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL ctl_rx_ready
                      not low right after rst_n fell
   ERROR goals        no figure bench_regressor_cycles (and the other two bench goals); die_area_um2 open

The bench, coverage, mutants and gatesim stood open under their rows. The
rows for power, ir and the bench goals of this level were added while the
run was in progress, after it had read the pending list.

The six setup misses: ``scan_in[5]`` through ``scan_in5_buffer`` and
``wire15302`` (a buf_1 that drives 199 fF, 2.93 ns on the late rules) at
-0.298 ns; the ``rst_n`` pin's paths to ``u_core_run_ctl_sync/stage1`` D
and to the two bypass muxes at -0.258 to -0.255 ns, whose input delay
counts from the mean clock arrival of 5.538 ns on the late rules; two
solver paths at -0.019 and -0.014 ns. The ECO's repair did not resize
``wire15302``.

With the rows of the commit that adds this record, ``signoff run
signoff/ollerton_eca_eco.toml --only goals,power,ir`` on ECO 10 ends
SIGNOFF PARTIAL with the three checks OPEN under their rows. A whole
sign-off run with the new rows was not made.
