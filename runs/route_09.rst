Route 09: the fourth freeze on the derivative outline
=====================================================

Route 09 is the fourth RTL freeze (a7a0a1f) built from a clean clone of
bec2e52 with ``make flow-final FLOW_THREADS=14`` on the derivative
outline (``flow/outline_derivative.mk``), then ``make signoff-base``
(the own checks and ``signoff run signoff/ollerton_eca.toml -D
outline=derivative -j 8 --record``) in the same clone. The flow took
7,555 s: global placement 4 min 39 s, the tree 2 min 50 s, global route
with its repairs 7 min 28 s, detailed routing 1 h 44 min, the final
report 2 min. Synthesis gave 57,617 cells (524,487 um2, 27.82% of the
core's free area).

Changes to the flow since route 08
----------------------------------

Each answers a miss of route 08 or of the third-freeze trial build that
was read on this machine before the run (``flow/config.mk`` says which):

- Clock leaves split by location (``flow/clock_split.tcl``, from
  ``cts_post.tcl``): 145 nets over 0.14 ns of slew at ss, 634 clkbuf_8.
  On the placed tree the leaf buffers of the clock gates' small trees had
  driven up to 800 um of wire, 702 clock pins over 150 ps at tt.
- A second repair of slew and capacitance after antenna repair, with
  ``scan_en`` and ``test_mode`` free of case analysis
  (``flow/grt_post.tcl``): it found 79 slew and 17 capacitance misses,
  resized 59 cells and added 31 buffers. Antenna repair after it took the
  router's count from 17 to 2.
- Setup margin 0.3 ns, hold margin 0.08 ns, slew and capacitance margins
  of 20%, and 40 global-route rounds (10 of them used; ten had left 142
  overflow on a trial of this placement).

Tree and global route
---------------------

- Port registers after the tree, on placement estimates: 267, mean
  5.711 ns at ss, within 0.215 ns. 1,553 hold buffers; setup +0.28 ns and
  hold +0.07 ns after the tree's repair.
- Global route: no overflow; setup at ss +0.214 ns with the kit's RC and
  -0.187 ns with met1 to met3 capacitance raised by 12%; hold +0.263 ns at
  ss and +0.019 ns at ff.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after each round
   * - main route, rounds 0 to 19
     - 66,353, 46,280, 43,911, 10,018, 3,222, 1,611, 1,028, 788, 431,
       309, 80, 72, 67, 67, 20, 20, 5, 5, 2, 0
   * - antenna round 1 (193 faults, 330 diodes)
     - 10,356, 3,263, 2,684, 603, 262, 189, 152, 141, 138, 138, 110, 84,
       70, 70, 2, 2, 1, 1, 1, 0
   * - antenna round 2 (25 faults, 62 diodes)
     - 1,945, 387, 316, 77, 27, 10, 10, 0
   * - antenna round 3 (5 faults, 21 diodes)
     - 388, 76, 53, 15, 11, 10, 10, 0
   * - antenna round 4 (2 faults, 12 diodes)
     - 42, 11, 4, 0
   * - antenna round 5 (1 fault, 11 diodes)
     - 60, 5, 4, 0

Own checks
----------

- ``flow/check_layout.tcl`` passes with the 46% rule as its listed miss:
  39.87% of the core with taps, diodes, the tree and hold buffers; hold
  buffers 1,678 (2.39% of cell area). On sign-off's extracted parasitics
  (``CHECK_SPEF_SLOW``, ``CHECK_SPEF_FAST``): link port registers within
  0.269 ns of their mean at ss (0.090 ns at ff), ``clk`` insertion 5.457
  ns mean (4.592 to 6.736), SRAM clock pins 0.021 ns before the
  registers' mean. On placement estimates the same check reads 0.214 ns.
- Scan shift through all nine chains and the four-state check on the
  final netlist pass.

Sign-off
--------

Sign-off ends SIGNOFF FAIL only because DRC passes and its pending row
(route 08's unknown count) was still listed; the row is removed. It
passes lock, design, size, structure, bench (16 of 16), placement,
crossings, equiv, grid, parasitics, corners, coverage, macros, power
(160.05 mW), routing, constrained, exceptions, sdc, ir, gatesim (24 of
24), rtl, lvs, mutants and drc. Hold is met at every corner in both
modes (+0.002 ns). Open:

.. code-block:: text

   OPEN  antenna      1 net: net11917 on met4 at g_lane[0].u_lane/u_acc_i/u_macro/addr1[6]
                      (ratio 14534.67, at most 14432.48)
   OPEN  electrical   slew 7 pins at ss (worst _21_/A 1.602 ns, at most 1.5);
                      capacitance 1 pin (u_solver/_5572_/Y 88.71 fF, at most 86.99); both modes
   OPEN  slack        setup/func/ss -0.464 ns, u_solver/u_seq/entry[28] to u_solver/u_cmac/b_re[1];
                      10 of 20355 endpoints, 1.871 ns in all
   OPEN  clocks       port_skew/func/ss/clk 1.159 ns (at most 0.5), u_ctl_reset_core_sync/stage2 at
                      6.357, mean 5.198; 10 of 283 over; tt 0.688 ns, 1 over
                      slew/tt 649.65 ps (at most 150) at g_lane[0].u_lane/sat_event; 9 of 9908 pins
   OPEN  goals        die_area_um2 4.4936e+06 (at most 3.7502e+06)

Against route 08 (third freeze, the same outline):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 08
     - Route 09
   * - DRC in sign-off
     - not finished
     - pass
   * - antenna nets
     - 1
     - 1
   * - setup at ss
     - -0.595 ns (16 endpoints)
     - -0.464 ns (10 endpoints)
   * - hold
     - -0.005 ns at tt and ff
     - met
   * - slew / capacitance misses at ss
     - 1,290 / 85 pins
     - 7 / 1 pins
   * - clock-pin slew at tt
     - 474.2 ps on 810 pins
     - 649.7 ps on 9 pins
   * - sign-off port skew at ss
     - 1.071 ns, 184 of 282 over
     - 1.159 ns, 10 of 283 over
   * - hold buffers
     - 1,583 (2.30%)
     - 1,678 (2.39%)

What is left
------------

The nine clock pins over 150 ps at tt hang on tree nets whose other loads
are buffers, which the split leaves alone. The worst,
``g_lane[0].u_lane/sat_event``, is a register on the branch net
``clknet_4_9__leaf_clk_regs``, on which one clkbuf_16 at (700, 1262) um
drives twelve leaf buffers in the north-west corner, 611 to 684 um west
and 158 to 441 um north of it, and that register (read from route 09's
database after this record). The port-skew miss is led by the controller
reset's synchronizer in the ``clk`` domain, which ``flow/reset_place.tcl``
puts at the ``ctl_rst_n`` pin in the north-west corner: its leaf
(``clknet_leaf_118_clk_regs``) is one of those twelve. The link port registers are
within 0.269 ns in the own check. The setup miss is on the
sequencer-to-multiplier paths, repaired to +0.214 ns on global-route
parasitics; the closure stage on route 09 is in ``runs/close_05.rst``.

Via4 current per cut
--------------------

``make grid-em`` on route 09's database with sign-off's power table
(``power/instances.tsv`` of this sign-off run, 100.03 mA per rail at
FLOW_THREADS=2): with each macro drawing along its bars, the worst via4
cut carries 0.806 mA (32.4% of the kit's 2.49 mA, lane 0's Q macro,
VSS); at the analysis's one point 3.369 mA (135.3%), as on route 07.
Static drop in the same model 1.58% / 1.63% (VDD / VSS) spread, 1.39% /
1.43% at one point.
