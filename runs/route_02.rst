Route 02 (routed database, GDS and the whole sign-off run)
==========================================================

Route 02 is the first routed database and GDS of the full design. It
continues from route 01's global-route database (RTL 66123be, place 02,
the third tree build of ``runs/cts_01.rst``) with the flow of commit
0fd7291 on 8 threads, and was judged by the whole ``signoff run
signoff/ollerton_eca.toml -j 8 --record`` at commit f7d095d. Detailed
routing was started against the usual rule, with 94,771 of global-route
overflow left, because a routed database was needed to run every check
once. The result is far from clean, and every miss below stands in
``signoff/pending``.

Detailed route
--------------

``flow/drt_pre.tcl`` joined every supply pin first and found none left
off the grid. ``DETAILED_ROUTE_END_ITERATION = 1`` allows two rounds
(0 and 1), not one as route 01's record assumed. Pin access and track
assignment took 12 minutes, round 0 90 minutes and round 1 101 minutes;
the whole step took 3 h 23 min (12,169 s, peak 7.5 GB).

.. list-table::
   :header-rows: 1

   * - Router's count
     - After round 0
     - After round 1
   * - violations
     - 478,993
     - 449,178
   * - shorts (met1 / met2 / met3 / met4)
     - 193,070 / 85,219 / 74,616 / 22,011
     - 226,075 / 81,120 / 48,437 / 14,990
   * - metal spacing (met1 / met2 / met3 / met4)
     - 26,238 / 12,218 / 17,654 / 7,224
     - 39,349 / 14,707 / 14,182 / 8,452
   * - wirelength (um)
     - 6,084,824
     - 6,056,900

Fill, the final report and the GDS merge then took 6 minutes. The
picture shows met1 (blue), met2 (red), met3 (green) and met4 (yellow) of
``6_final.gds``, drawn by ``flow/gds_image.py``. The west strip, channel
H1 and band B are covered by met3 and met4, and the SRAM macros show red
because their own met2 is drawn too.

.. image:: route_02_layout.png
   :width: 600

Sign-off
--------

The whole run took 60 minutes on 8 cores and ended::

    SIGNOFF FAIL ollerton_eca (not signed off): 21 passed; failed: clocks; open: rtl, routing,
    antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``clocks`` failed because no pending row was written for it before the
run. A second whole run on the same commit and database, with the pending
list of commit f2c807b (which adds that row), ended::

    SIGNOFF OPEN ollerton_eca (not signed off): 22 passed; open: rtl, routing, antenna, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

and its ``record`` check found all 18 figures within 2% of the first
run's ``signoff.csv``. The run took 66 minutes. The first run's
printout, with each line cut at 260 characters, is in
``route_02_signoff.txt``, and its ``--record`` wrote ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, goals
     - pass: bench 12 of 12, coverage 99.86% lines and 99.12% branches,
       mutants 28 of 30 and 18 of 20, figures 11, 7,004 and 4 cycles
   * - gatesim
     - pass, 24 of 24 on the synthesized and final netlists
   * - equiv, structure, crossings
     - pass
   * - rtl
     - open: 531 of 10,848 registers paired by name hold other RTL bits
       (synthesis renumbered the lanes' product rows and the column
       exponents, and removed the MAC's constant bits); outputs and macro
       inputs proved equal
   * - placement, macros, grid
     - pass (grid: every supply pin on a net after ``drt_pre.tcl``)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - power
     - pass: 159.9 mW over the workload (95.1 mW of it in the macros),
       an estimate because the SRAM views are typical only
   * - ir
     - pass: 0.53% (8.47 mV) on VDD, fed at the 240 points of
       ``power.sources``
   * - routing
     - open: 36,170 markers, most of them met1 shorts (10,896) and met1
       spacing (10,255)
   * - antenna
     - open: 1,329 nets, worst ratio 1,196.7 against 400 on met3
   * - drc
     - open: 115,971 violations, most of them m1.2 (57,981), m2.2
       (27,053), m1.7 (11,063), m2.7 (7,754) and m3.2 (7,712)
   * - lvs
     - open: 2,112 shorts, one between VDD and VSS, and 265,981 wires
       that touch the SRAM macros' inner met1
   * - slack
     - open: func setup -2.698 ns at ss (1,723 of 21,772 endpoints, TNS
       -1,112 ns), +2.030 at tt and +2.768 at ff; hold -0.168 / -0.160 /
       -0.100 ns at ss / tt / ff; shift setup -9.172 ns and recovery
       -8.233 ns at ss from ``rst_n`` through the test-mode reset bypass
   * - electrical
     - open: slew over its limit on 695 pins and capacitance on 172 at ss
   * - clocks
     - fail (no pending row then): clock-pin slew at tt up to 918 ps on
       66 of 10,649 pins, limit 150 ps. The port registers passed
       sign-off's own bound (472 ps of port skew against 500 ps with
       macros)

The worst func setup path runs from the solver's sequencer
(``u_solver/u_seq/tap_row[1]``) to the complex MAC's operand register
(``u_solver/u_cmac/a_im[16]``). The worst slews (up to 13.3 ns) are on
the ``scan_en`` net at the lane clock gates' SCE pins. Neither was traced
to a particular short or detour.

Own checks on the routed database
---------------------------------

``flow/check_layout.tcl`` with sign-off's extracted parasitics
(``parasitics/ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization at synthesis
     - 45.94%, pass
   * - hold buffers
     - 1,105, 1.37% of the cell area, pass
   * - link port-register spread at ss / ff
     - 0.432 ns (fail, limit 0.366) / 0.186 ns, worst
       ``u_coef_store/lnk_rd_data[3]``
   * - ``ctl_clk`` port-register spread at ss / ff
     - 0.023 / 0.011 ns, pass
   * - ``clk`` insertion delay at ss / ff
     - 5.705 ns mean, 1.811 ns skew / 2.083 ns mean, 0.626 ns skew;
       SRAM clock pins +0.668 / +0.238 ns from the registers' mean
   * - ``ctl_clk`` insertion delay at ss
     - 1.746 ns mean, 0.062 ns skew

``tests/scan/run_scan_shift.sh`` on ``6_final.v`` shifted every one of the
nine chains (pass, 178 s of simulation). ``tests/xcheck/run_xcheck.sh`` on
``6_final.v`` left no control output unknown after reset (pass).

What this decides
-----------------

The layout flow runs end to end and sign-off judges every check on its
result. Most checks that do not depend on the wiring pass. Everything
that does fails, because the router could not resolve a global route
that needs 85% of the tracks, and its shorts (2,112 nets in LVS, a
supply short among them) also spoil timing and slew. No ECO was tried:
with shorts across the whole block, an ECO round would be another full
detailed route. The next layout needs a global route without overflow
before detailed routing (``runs/place_05.rst``).
