Close 06: the closure stage on route 10
=======================================

The closure stage (``make close``, ``eco/eco.tcl`` with the kit's own
views and RC) on route 10's routed database (``runs/route_10.rst``), in
route 10's clone with the files of 31d00d6 at 12 threads. Close 06 is the
fifth freeze's base level: sign-off reads it and the ECO level (ECO 10)
starts from it.

Two changes to the script came from this run:

- The core reset's level synchronizer in ``ctl_clk``
  (``u_core_run_ctl_sync``) has its reset tied high, so its flops were
  mapped to sdfrtp, whose setup missed the 12 ns bound on ``rst_n`` by
  0.05 ns at global route. The stage now swaps each scan flop whose reset
  is tied off by a ``conb_1`` for its twin without a reset (sdfxtp, same
  size) and removes the tie cell left without loads (7def510). It swapped
  both flops of that synchronizer and removed their two tie cells.
- The first run stopped in legalization on DPL-0011: a new cell was
  placed against the locked ``conb_1``
  ``g_lane[2].u_lane/u_acc_q/u_macro_42``, whose padding the legalizer
  keeps only for cells that it may move. Tie cells are now left unlocked
  (31d00d6), and the second run legalized 15 cells with no padding miss.

Setup repair upsized 8 cells, slew repair resized 1 and added 2 buffers,
hold repair added 3 clkdlybuf4s50_1. 44 nets were routed again (5 new);
detailed routing took 305 s, and three antenna rounds added 99 diodes,
after which the stage's own count still had 3 nets over the kit's rule.

.. list-table::
   :header-rows: 1

   * - Item
     - Route 10
     - Close 06
   * - setup at ss, func (own report, kit's rules)
     - -0.290 ns, TNS -1.6 ns
     - -0.048 ns, TNS -0.1 ns
   * - hold, both modes and corners (own report)
     - met
     - met
   * - slew / capacitance misses at ss (own report)
     - 18 / 2
     - 17 / 2
   * - cells changed
     -
     - 117 of 71,995 (0.16%): 104 added (99 diodes, 3 hold delay cells,
       2 buffers), 2 tie cells removed, 10 resized (2 of them the flop
       swaps), 1 moved

``make close-checks`` passes: ``eco/check_eco.tcl`` (117 cells changed,
0.16%, macros unchanged), ``eco/check_wires.tcl`` (65,482 nets, no pin
left apart) and ``flow/check_layout.tcl`` on close 06's extraction (one
listed miss, the outline's 46%): hold buffers 1,409 (2.01% of cell
area), link port registers within 0.363 ns of their mean at ss (limit
0.366 ns), 0.112 ns at ff. Scan shift through all nine chains and the
four-state check on the closed netlist pass.

Sign-off
--------

``signoff run signoff/ollerton_eca.toml -D outline=derivative -j 8
--record`` in route 10's clone at 31d00d6, with the pending rows of the
commit that adds this record. SIGNOFF FAIL, 18 passed (lock, design,
size, structure, crossings, equiv, grid, placement, macros, parasitics,
corners, routing, exceptions, constrained, sdc, rtl, lvs, drc). Hold is
met at every corner in both modes (+0.051 ns). The bench, coverage,
mutants, gatesim, power, ir and the bench goals cannot be judged, since
the main testbench stops at its first core reset (``runs/freeze_05.rst``).

.. code-block:: text

   FAIL  antenna      3 nets break an antenna rule: g_lane[3].u_lane/u_acc_q/net11101 on met3
                      at g_lane[3].u_lane/u_acc_q/u_macro/addr1[6] (ratio 19051.07, at most 18257.84), ...
   OPEN  electrical   slew/func/ss_100C_1v60: 17 pins over; worst
                      u_solver/u_seq/g_slot_state[0].subband[2]$_DFF_P_/D 2.454 ns (at most 1.5)
                      capacitance/func/ss_100C_1v60: 2 pins over; worst wire15284/X 134.5 fF (at most 81.49)
   OPEN  slack        setup/func/ss_100C_1v60: -0.054007 ns (at least 0), rst_n to
                      u_core_run_ctl_sync/stage1$_DFF_PN0_/D; 3 of 20367 endpoints miss, by 0.1362 ns in all
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.68532 ns (at most 0.5); 21 of 283 port registers over
                      slew/func/tt_025C_1v80: 703.44 ps (at most 150); 5 of 9914 pins over
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL ctl_rx_ready
                      not low right after rst_n fell (test workload, 402.981 ns, ...)
   ERROR goals        this run measured no figure bench_regressor_cycles (and the other two bench goals);
                      die_area_um2 4.4936e+06 (at most 3.7502e+06)

The antenna, power, ir and bench-goal items had no pending row when this
run was made; the rows are added with this record. The three setup misses
are all on paths from the ``rst_n`` pin (to the new synchronizer's D at
-0.054 ns and to the test-mode bypass muxes of the two ``rst_n``
synchronizers at -0.041 ns), whose 12 ns bound is left 0.66 ns after the
input delay at the mean clock arrival of 5.338 ns.

With the rows of 0d79fd0, ``signoff run signoff/ollerton_eca.toml
--only antenna,power,ir,goals,bench`` on close 06 ends SIGNOFF PARTIAL
with those five checks OPEN under their rows. A whole sign-off run with
the new rows was not made.
