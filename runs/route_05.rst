Route 05 and ECO 05 (clean-checkout ``make signoff`` of both levels)
====================================================================

Route 05 is the base level and ECO 05 the ECO level of one ``make
signoff`` on a clean checkout of f238a0e (release 1.0) with an empty
build folder::

    make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8 ECO_SETUP_PASSES=1 \
        ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0 ECO_ALLOW_CONGESTION=1

The ECO settings are ECO 03's bounds (one setup pass, one detailed-routing
round, no antenna round, congestion allowed in the incremental global
route), since the base has the same overflow. The ECO script is the one
of release 1.0, which reroutes every net of a changed cell, not ECO 04's
(``runs/eco_04.rst``). ``runs/signoff.csv`` holds the figures that the
run recorded for both levels.

Base level
----------

The flow took 2 h 58 min at 12 threads (10,675 s, 8,678 s of it detailed
routing), the own checks 7 minutes and sign-off 41 minutes. Up to the
global route, route 05 repeats route 04 at 8 threads exactly: 52 delay
buffers in the tree, -1.66 ns after the tree's repair with 1,055 hold
buffers, and a global route of 6,019,801 um with 76,244 overflow (met1
20,348, met2 38,334, met3 8,893, met4 8,669). Detailed routing differs
with the thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 04 (d752239, 8 threads)
     - Route 05 (f238a0e, 12 threads)
   * - router's violations after rounds 0 and 1
     - 482,379 and 467,565
     - 492,958 and 463,345
   * - ``routing`` markers
     - 30,934
     - 30,918
   * - ``drc`` markers in the report database
     - 87,873
     - 86,598
   * - ``lvs`` shorts
     - 1,103
     - 1,104 (one between VDD and VSS)
   * - ``antenna``
     - 1,249 nets
     - 1,188 nets
   * - setup at ss (func)
     - -8.406 ns, 345 endpoints, TNS -539.4 ns
     - -8.070 ns, 340 endpoints, TNS -505.1 ns (``u_core_ctrl/phase[1]``
       to ``window_count[11]``)
   * - hold at ss / tt / ff
     - -0.579 / -0.371 / -0.240 ns
     - -0.560 / -0.362 / -0.234 ns (lane 2's ``din0[20]``)
   * - recovery at ss
     - -0.635 ns
     - -0.716 ns, ``rst_n`` to ``u_core_reset_sync/stage1``
   * - slew / capacitance at ss
     - 2,118 / 503 pins
     - 2,021 / 496 pins
   * - clock-pin slew at tt, port registers at ss
     - 1,544.8 ps, 1.143 ns
     - 1,570.1 ps (455 pins), 1.130 ns
   * - power, IR drop (estimates)
     - 157.4 mW, 0.303%
     - 157.4 mW, worst drop 4.85 mV on VDD (0.30%) and 4.69 mV on VSS (0.29%)

The drc figure counts the items of sign-off's report database for both
routes, the same way. The own checks all passed (``make check-layout``,
``make scan-shift``, the four-state check):

.. code-block:: text

   check_layout: pass hold buffers 1888, 19076 um2, 2.81% of 678693 um2 of cells, limit 8.00%
   check_layout: pass clk port registers at slow: 267, arrival mean 5.679 min 5.438 max 5.953 ns, deviation 0.274 ns
   check_layout: clk at slow: 9545 registers, insertion delay mean 5.118 min 4.256 max 6.275 ns, skew 2.020 ns
   scan_shift: PASS, 9 chains
   xcheck: PASS

Sign-off (``runs/route_05_signoff.txt``) ends as route 04's did:

.. code-block:: text

   SIGNOFF OPEN ollerton_eca (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

ECO level
---------

``make signoff-eco`` then took the late kit update on route 05 with
release 1.0's ECO script. ``eco.tcl`` took 1 h 1 min (48 minutes of it
detailed routing at 12 threads), and its figures follow ECO 03's on
route 04 closely:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 03 (route 04, 15aff62)
     - ECO 05 (route 05, f238a0e)
   * - cells changed (of 63,212)
     - 1,469 (2.32%)
     - 1,447 (2.29%): 553 added (459 hold buffers), 894 resized, 652 of
       them moved
   * - nets rerouted
     - 3,584
     - 3,530 (553 new)
   * - router's violations after round 0
     - 738,922
     - 717,342
   * - nets breaking an antenna rule
     - 1,195
     - 1,141
   * - func setup at ss, before and after (``eco/report.tcl``)
     - -10.061 and -68.791 ns
     - -9.704 and -41.977 ns (TNS -2,414.7 ns)
   * - func hold at ss / ff, before and after
     - -0.620 / -0.228 ns and met / -0.053 ns
     - -0.584 / -0.223 ns and met / met
   * - func setup at ff, shift setup at ss, after
     - -11.496 ns, -30.998 ns
     - -4.266 ns, -4.184 ns
   * - hold-buffer area
     - 3.46%
     - 3.43% (2,347 buffers)

The own checks: ``check_eco`` passed (no banned instance, 2.29% changed,
the nine macros unmoved), as did the scan shift (9 chains) and the
four-state check on the ECO netlist. ``check_layout`` failed on the clk
port registers at ss, 0.550 ns from their mean against 0.366 ns, since
the moved cells' clock nets were routed again.

Sign-off (``runs/eco_05_signoff.txt``) took 50 minutes:

.. code-block:: text

   SIGNOFF OPEN ollerton_eca_eco (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: rebuilt, levels, faults, record

The 23 passed checks include ``frozen``, ``equiv``, ``rtl``, ``gatesim``
(24 of 24), ``power`` (160.8 mW, estimate) and ``ir`` (5.04 mV on VDD
and 4.88 mV on VSS, estimate).

.. list-table::
   :header-rows: 1

   * - Check
     - ECO 03 (route 04)
     - ECO 05 (route 05)
   * - ``slack``, setup at ss (func)
     - -68.923 ns, 429 endpoints
     - -41.928 ns, 590 endpoints, 2,419 ns in all
       (``u_core_ctrl/window_count[0]`` to ``phase[0]``)
   * - ``slack``, setup at tt / ff (func), ss (shift)
     - 
     - -24.002 / -4.437 ns, -4.135 ns
   * - ``slack``, hold at ss / tt / ff
     - met / -0.081 / -0.053 ns
     - met / -0.019 / -0.0001 ns
   * - ``slack``, recovery at ss
     - -1.828 ns
     - -0.782 ns, 23 endpoints (``rst_n`` to ``u_core_reset_ctl_sync``)
   * - ``electrical``, slew / capacitance at ss
     - 2,171 / 396 pins
     - 2,563 / 405 pins (worst 1,349 fF on ``u_core_ctrl/window_count[11]``)
   * - ``clocks``
     - 1,705.6 ps at tt, port registers 1.273 ns at ss
     - 1,716.8 ps at tt (743 pins), port registers 1.258 ns at ss
   * - ``routing`` markers
     - 32,831
     - 32,889
   * - ``drc`` items in the report database
     - 153,956
     - 150,824
   * - ``lvs`` shorts
     - 915
     - 927 (one between VDD and VSS)
   * - ``antenna``
     - 1,195 nets
     - 1,141 nets

``make signoff`` ended with exit status 2 after 5 h 58 min, as it must
while an own check fails (``check_layout`` on the ECO database). The
rerouting of every net of a changed cell, which ECO 04 takes out, again
sets the ECO level's setup: the core controller's counters at the west
edge drive nets of over 1 pF. ECO 04 is better on setup, hold, slew and
DRC, and ECO 05 on recovery (-0.782 against -1.045 ns) and capacitance
(405 against 593 pins at ss).

What was not run
----------------

- The release bars (``make release``) on route 05 and ECO 05. The bars of
  release 1.0 ran on route 04 and ECO 03 (``runs/release_1_0.rst``).
- The hand-off views of route 05 and ECO 05.
