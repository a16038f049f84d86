Route 08: the derivative outline routed in detail
=================================================

Route 08 is the 28% outline trial with the gaps beside row 3 held to 30%
(``runs/outline_01.rst``), carried on from its global route through
detailed routing and the final stage with the derivative's settings:
detailed routing to convergence (end iteration 64) and antenna repair
after it (up to five rounds). It ran in the trial's clone and build
folder (``/var/cache/o14_t28``, flow of afb8c50 with the outline include
that ``flow/outline_derivative.mk`` repeats), ``make flow-final`` at 14
threads. A first start at 6 threads was stopped after two rounds to give
the router the cores; the router's counts at 14 threads repeat those at
6 (65,980 after round 0).

The global route was run with ``ECA_ALLOW_CONGESTION=1``, as in the
trial, but it left no overflow before or after repair, so that setting
changed nothing.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after each round
   * - main route, rounds 0 to 11
     - 65,980, 46,096, 41,950, 8,389, 2,051, 791, 370, 204, 123, 48, 1, 0
   * - antenna round 1 (222 faults, 563 diodes)
     - 11,346, 2,877, 2,251, 527, 165, 54, 53, 53, 1, 1, 1, 0
   * - antenna round 2 (32 faults, 151 diodes)
     - 2,061, 428, 278, 34, 13, 13, 0
   * - antenna round 3 (10 faults, 72 diodes)
     - 780, 111, 87, 14, 12, 12, 0
   * - antenna round 4 (4 faults, 38 diodes)
     - 202, 38, 4, 0
   * - antenna round 5 (1 fault, 11 diodes)
     - 4, 0

Rounds 0 to 2 were mostly met1 shorts (43,045, 34,607 of 46,096), from
met1 carrying 1.69 m of the 4.21 m of wire, which the global-route
adjustment of 0.10 on met1 allows. The router cleared them from round 3
on.

After the fifth round the router's antenna check still finds one net,
``g_lane[3].u_lane/u_acc_q/_2_`` into lane 3's Q macro's ``csb1`` (side
area ratio 13,702.8 against 12,341.6 on met3, with the gate area that the
run-time copy of the SRAM's LEF gives each input).

Own checks and sign-off
-----------------------

The own checks and sign-off ran in the same clone at ca47f71 (sign-off)
and 89c0ddd (``flow/check_layout.tcl``), with ``signoff run
signoff/ollerton_eca.toml -D outline=derivative -j 8`` and no
``--record``.

- ``flow/check_layout.tcl``: passes with the 46% rule as its listed miss
  (27.89% at synthesis, 39.22% of the core with taps, diodes, the tree and
  hold buffers). Hold buffers 1,583 cells, 2.30% of cell area. Link port
  registers within 0.177 ns of their mean at ss and 0.071 ns at ff, on
  placement estimates of the routed tree. ``clk`` insertion delay at ss
  5.376 ns mean (4.459 to 6.365), the SRAM clock pins 0.013 ns before the
  registers' mean. Its first run failed on two antenna diodes on link
  nets, which it took for port paths ending on no register; 89c0ddd leaves
  diodes out.
- Scan shift through all nine chains and the four-state check pass on the
  final netlist.
- Sign-off passes lock, design, size, structure, coverage, bench, grid,
  crossings, macros, equiv, placement, parasitics, corners, routing,
  exceptions, constrained, sdc, power, gatesim (24 of 24), ir, mutants,
  rtl and lvs. Routing and lvs fail only because the pending rows of
  route 07 had nothing left under them, and those rows are removed.

Open on route 08:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: g_lane[3].u_lane/u_acc_q/_2_ on met3 at
           g_lane[3].u_lane/u_acc_q/u_macro/csb1 (ratio 13702.80, at most 12341.60)
   OPEN  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 1290 pins over; worst u_ctl_reset_sync/_1_/S 2.42 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 85 pins over; worst place10938/X 302.4 fF (at most 198.7)
   OPEN  slack        37 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.59499 ns (at least 0), u_solver/u_seq/entry[38]$_DFF_P_/Q to
           u_solver/u_cmac/b_re[0]$_SDFF_PP0_/D; 16 of 20345 endpoints miss, by 3.876 ns in all
           fail hold/func/tt_025C_1v80: -0.004945 ns (at least 0); 1 of 20337 endpoints miss
           fail hold/func/ff_n40C_1v95: -0.005074 ns (at least 0); 2 of 20337 endpoints miss
   OPEN  clocks       12 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk: 1.0711 ns (at most 0.5), u_ctl_reset_core_sync/stage2$_DFF_PN0_/CLK
           at 6.374, mean 5.303; 184 of 282 port registers over
           fail slew/func/tt_025C_1v80: 474.23 ps (at most 150), u_solver/u_norm/shift_entry[10]$_DFF_P_/CLK;
           810 of 9903 pins over

Sign-off's DRC (KLayout with the kit's deck) had reached line 605 of
the deck's 912 after 28 minutes when the run was stopped by hand before
this record landed, so DRC on route 08 is not known. The router's own
check reports no violation. The checks that had not reported by then
(drc, goals, levels, faults and record) were not judged.

Against route 07 (release 1.1's base, the specification's outline):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 07
     - Route 08
   * - global-route overflow after the tree and repair
     - 51,687
     - none
   * - router markers at the end
     - 36,007 (two rounds, bounded)
     - 0 (after twelve rounds and five antenna rounds)
   * - antenna nets
     - 1,014
     - 1
   * - LVS
     - 1,210 shorts
     - pass
   * - setup at ss
     - -3.033 ns (139 endpoints)
     - -0.595 ns (16 endpoints)
   * - hold at ss / tt / ff
     - -1.416 / -0.895 / -0.537 ns
     - met / -0.005 / -0.005 ns
   * - slew / capacitance misses at ss
     - 713 / 221 pins
     - 1,290 / 85 pins
   * - clock-pin slew at tt
     - 674.5 ps
     - 474.2 ps
   * - sign-off port skew at ss
     - 2.329 ns
     - 1.071 ns
   * - hold buffers
     - 1,286
     - 1,583 (2.30%)

Causes and what is left
-----------------------

The remaining timing misses were repaired on global-route parasitics
only, since the flow's repair after detailed routing is the closure
stage, which has not run on this database. The slew misses lie on the
derivative's longer wires (the reset synchronizers' fan-out tree is the
worst), and the clock tree was built with clock tree 02's settings, made
for the smaller die, so its leaf slews at tt and the port registers'
spread are open. The own port-register check reads placement estimates
and disagrees with sign-off's routed figure (0.177 against 1.071 ns); it
should read the extracted parasitics. The ECO level has not been built on
this base. ``flow/grid_em.py`` (via4 current per cut) was not run on this
database.
