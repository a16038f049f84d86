Route 04 (clean-checkout ``make signoff`` of the second freeze)
===============================================================

Route 04 is ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` on a clean
checkout of commit d752239 with an empty build folder: the RTL of the
second freeze (9b0dde7), the outline derived from it, place 15's flow
(edge bands at 25%), the shift mode's case analysis on both resets
(ce7d076), the regenerated feed points (f721abb) and the scan enable
tree (f1991a7). As with route 03, detailed routing started on a global
route with overflow, because ``make signoff`` builds to GDS whatever the
overflow. It took 4 h 5 min on a shared machine: 3 h 17 min of flow (2 h
42 min of it detailed routing), 7 minutes of the project's own checks and
45 minutes of sign-off. ``runs/signoff.csv`` holds the figures it
recorded.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 03 (340dcad)
     - Route 04 (d752239)
   * - setup WNS at ss after the tree's repair
     - -1.00 ns (-0.50 ns before hold repair)
     - -1.66 ns (-0.26 ns before hold repair)
   * - hold buffers from the tree's repair
     - 1,816
     - 1,055 (1,888 in the final database)
   * - global-route overflow (10 rounds)
     - 63,894
     - 76,244 (met1 20,348, met2 38,334, met3 8,893, met4 8,669)
   * - router's violations after rounds 0 and 1
     - 303,803 and 264,992
     - 482,379 and 467,565
   * - detailed routing time (8 threads)
     - 1 h 57 min
     - 2 h 42 min

Place 16's placement of the same netlist left 31,149 after five rounds,
so the tree, its hold buffers and ten more rounds more than doubled the
overflow. The same flow with the edge bands off (``ECA_EDGE_BAND_DENSITY
= 100``, 8 threads, scratch clone) left 69,475 after the tree's step and
global route, with 2,046 hold buffers and -1.42 ns of setup after repair.
The difference is within what one placement to the next has shown, so
the setting stays.

.. image:: route_04_layout.png
   :width: 600

The project's own checks
------------------------

``make check-layout``, ``make scan-shift`` and the four-state check all
passed:

.. code-block:: text

   check_layout: pass hold buffers 1888, 19076 um2, 2.81% of 678693 um2 of cells, limit 8.00%
   check_layout: pass clk port registers at slow: 267, arrival mean 5.679 min 5.438 max 5.953 ns, deviation 0.274 ns
   check_layout: clk at slow: 9545 registers, insertion delay mean 5.118 min 4.256 max 6.275 ns, skew 2.020 ns
   scan_shift: PASS, 9 chains
   xcheck: PASS

``check_layout.tcl`` times on placement parasitics here (the extracted
reading came with 1a1797d, after this commit), so its port-register
spread is not the one that sign-off reads below.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ollerton_eca (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/route_04_signoff.txt`` holds the summary. The three checks that
failed on route 03 now pass: ``rtl`` (every output, register clock, reset and
macro input proved equal to the RTL, 9,895 of 9,900 register next states
proved and the rest without a difference in 64 random runs of 20,000
cycles), ``sdc`` (the shift mode's case
analysis), and ``ir`` (0.303% on VDD and 0.293% on VSS at the 230 and
232 feed points, an estimate because of the typical-only SRAM views).
Equivalence, the bench on both netlists (``gatesim``, 24 of 24),
coverage, mutants, crossings, the grid, macros, parasitics, constraints
and power (157.4 mW, estimate) pass too.

.. list-table::
   :header-rows: 1

   * - Check
     - Route 03
     - Route 04
   * - ``drc``
     - 69,186
     - 87,725 (m1.2 35,313, m2.2 25,798, m1.7 9,589, m3.2 6,774, m2.7 6,662 and more)
   * - ``routing``
     - 32,915 markers
     - 30,934 markers
   * - ``lvs``
     - 1,263 shorts
     - 1,103 shorts (one between VDD and VSS), 176,304 wires touching the macros' inner met1
   * - ``antenna``
     - 1,188 nets
     - 1,249 nets (``broadcast_index[0]`` at a ratio of 884 against 400 on met3)
   * - ``slack``, setup at ss
     - -4.744 ns, 417 endpoints
     - -8.406 ns, 345 endpoints, TNS -539.4 ns (``u_core_ctrl/phase[1]`` to ``window_count[11]``)
   * - ``slack``, hold at ss / tt / ff
     - -0.575 / -0.403 / -0.255 ns
     - -0.579 / -0.371 / -0.240 ns, at lane 2's Q macro pins (``addr1[3]``, ``din0[20]``)
   * - ``slack``, recovery at ss
     - met
     - -0.635 ns, 4 endpoints, ``rst_n`` to ``u_core_reset_sync/stage1``
   * - ``electrical``, slew / capacitance at ss
     - 1,825 (worst 16.38 ns at the gates' SCE) / 405 pins
     - 2,118 (worst 6.954 ns on ``u_core_ctrl/_1926_``) / 503 pins
   * - ``clocks``
     - clock-pin slew 740 ps at tt, port-register spread 1.286 ns at ss
     - clock-pin slew 1,544.8 ps at tt (453 pins), port-register spread 1.143 ns at ss and 0.715 ns at tt

The scan enable tree took the worst slew off the clock gates' SCE pins
(16.38 ns on route 03). Every other open check comes from the
overflowed global route: shorted and detoured nets give the DRC and LVS
counts, the slew and capacitance misses and the long setup paths, and the
shorted clock nets the clock-pin slew. The reset recovery miss at
``u_core_reset_sync/stage1`` is new. The port's 6 ns input delay is referred to the clock arrival of
a register, here a solver register at 5.430 ns behind a delay chain of
the tree, so the external edge lands at 11.430 ns. The 12 ns bound on
``rst_n`` then leaves 0.570 ns for the port buffer and the wire (1.534 ns
used), less the flop's 0.329 ns recovery time:

.. code-block:: text

                              6.0000   11.4299 ^ input external delay
     1  127.4312    0.9636    0.7484   12.1784 ^ rst_n (in)
     6   80.0576    0.3582    0.7763   12.9546 ^ input304/X (sky130_fd_sc_hd__buf_4)
                    0.3585    0.0090   12.9636 ^ u_core_reset_sync/stage1$_DFF_PN0_/RESET_B
                             12.0000   12.0000   max_delay
                              0.3287   12.3287   library recovery time
                                       -0.6349   slack (VIOLATED)

On route 03 the reference register was clocked at 5.222 ns and the port
and its buffer took 1.084 ns (83 fF on the port against 127 fF here), so
the path passed by 0.065 ns. The reset ports' bound therefore rests on
the tree's insertion delay and on the reset net's length, both open.

What was not run
----------------

No repair after routing and no ECO stage were run, because the database
has 1,103 shorts. The ECO and hand-off scripts ran on route 03's database
(``runs/eco_02.rst``).
