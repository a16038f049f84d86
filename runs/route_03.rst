Route 03 (clean-checkout ``make signoff`` of the in-place RTL)
==============================================================

Route 03 is the first routed database, GDS and whole sign-off run of the
in-place RTL. It is ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` on a
clean checkout of commit 340dcad with an empty build folder: RTL of
9b0dde7, outline of 7582908, place 14's flow (the edge bands of place 15
came later). Detailed routing was started with global-route overflow
left, against the usual rule, because ``make signoff`` builds to GDS
whatever the overflow, and the run was needed to see every check of the
in-place RTL once. It took 3 h 15 min: 2 h 26 min of flow (1 h 57 min of
it detailed routing), 5 minutes of the project's own checks and 47
minutes of sign-off. ``runs/signoff.csv`` holds the figures it recorded.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 02 (withdrawn RTL)
     - Route 03
   * - cells at synthesis
     - 101,460
     - 57,068
   * - global-route overflow (10 rounds)
     - 94,771
     - 63,894 (met1 21,460, met2 28,545, met3 8,264, met4 5,625)
   * - router's violations after rounds 0 and 1
     - 478,993 and 449,178
     - 303,803 and 264,992
   * - of round 1, shorts on met1 / met2 / met3 / met4
     - 226,075 / 81,120 / 48,437 / 14,990
     - 112,743 / 58,225 / 33,202 / 11,659
   * - routed wirelength
     - 6.06 m
     - 4.38 m
   * - detailed routing time (8 threads)
     - 3 h 23 min
     - 1 h 57 min

Ten global-route rounds on the database with its tree and hold buffers
left 63,894 of overflow, against 40,159 after five rounds on place 14's
placed database, so further rounds again made it worse.

.. image:: route_03_layout.png
   :width: 600

The project's own checks
------------------------

``make check-layout``, ``make scan-shift`` and the four-state check all
passed on the final database and netlist:

.. code-block:: text

   check_layout: pass utilization at synthesis 46.27% (524688 um2 over 1134055 um2), 46% within 0.50 points
   check_layout: pass hold buffers 1816, 18403 um2, 2.70% of 681351 um2 of cells, limit 8.00%
   check_layout: pass clk port registers at slow: 267, arrival mean 5.517 min 5.164 max 5.735 ns, deviation 0.353 ns
   check_layout: clk at slow: 9545 registers, insertion delay mean 4.852 min 3.951 max 6.262 ns, skew 2.310 ns
   scan_shift: PASS, 9 chains
   xcheck: PASS

``check_layout.tcl`` times on placement parasitics, so its port-register
spread (0.353 ns) is not the extracted one that sign-off reads below.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ollerton_eca (not signed off): 19 passed; failed: rtl, ir, sdc; open: routing,
   antenna, drc, lvs, slack, clocks, electrical

``runs/route_03_signoff.txt`` holds the run's summary. The equivalence
of the final netlist with the RTL, the bench on both netlists
(``gatesim``, 24 of 24), coverage, mutants, crossings, the grid, the
macros, parasitics and the constraints passed. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 02
     - Route 03
     - Cause
   * - ``rtl``
     - 531 registers differ
     - every register equal
     - the pending row for the register mismatch was left in; it is removed
   * - ``sdc``
     - pass
     - ``set_max_delay`` 50 ns in shift, over the locked 12 ns
     - 340dcad's reset bound; since ce7d076 the shift mode holds both resets high instead
   * - ``ir``
     - 0.53%
     - no figure: the feed points lay on no wire
     - the committed feed points were the first outline's; with the points of this outline
       (``flow/power_sources.py``, commit f721abb), the same run gives 0.30% on VDD and 0.28% on VSS
       (estimate: typical-only SRAM views)
   * - ``drc``
     - 115,971
     - 69,186 (m1.2 32,711, m2.2 20,656, m3.2 5,188, m1.7 4,925 and more)
     - the router's shorts and spacing, from the overflow
   * - ``routing``
     - 36,170 markers
     - 32,915 markers
     - the same
   * - ``lvs``
     - 2,112 shorts
     - 1,263 shorts, 177,721 wires touching the macros' inner met1
     - the same
   * - ``antenna``
     - 1,329 nets
     - 1,188 nets (antenna repair off)
     - long detoured nets, no repair while overflow is left
   * - ``slack``
     - setup -2.698 ns, hold -0.168 ns at ss
     - setup -4.744 ns (417 endpoints), hold -0.575 ns (52) at ss
     - detoured and shorted routes; no repair after routing
   * - ``electrical``
     - 695 slew, 172 capacitance pins at ss
     - 1,825 slew (worst 16.38 ns at clock gates' SCE), 405 capacitance
     - the scan enable reached the gates' SCE on the pin's own net; since f1991a7 it runs
       through a buffer tree (worst 0.63 ns on place 15's database)
   * - ``clocks``
     - clock-pin slew 918 ps at tt
     - clock-pin slew 740 ps at tt, port-register spread 1.286 ns at ss
     - detoured clock routes on the extracted database

The power over the workload is 158.1 mW (estimate: typical-only SRAM
views). The worst setup path is lane 0's operand select
(``term[0]`` to ``operand_b[11]``) and the worst hold path a scan path
from lane 2 into lane 1's ``in_word[9]`` (``SCD``), both across detoured
routes.

What was not run
----------------

The ECO of the kit's late update and the hand-off views were not run on
route 03, because its database is far from clean. The IR figures above
come from ``signoff run --only power,ir`` on the same database in the same
checkout with only ``signoff/ollerton_eca.power.toml`` replaced by the
regenerated one.
