Route 01 (stopped in detailed routing)
======================================

Route 01 took the third clock-tree build of ``runs/cts_01.rst`` (RTL
66123be, place 02's placement) into global and detailed routing with the
flow settings of the commit that adds this record. It is the first
attempt at a routed database. Global routing finished with overflow, and
detailed routing had reached 60% of its first round when the working
session ended, so there is no routed database, GDS or whole sign-off run
yet.

Global route
------------

Four global-route runs were needed to reach a routed guide set:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Change that followed
   * - 30 rounds, tree's non-default rules kept
     - after 30 rounds the router dropped the rules of three clock nets
       and started its rounds again, three times in 30 minutes
       (``GRT-0273``); stopped
     - ``grt_pre.tcl`` takes the rules off the 35 clock nets first; 10
       rounds
   * - 10 rounds
     - the repair wrapper's ``global_route -end_incremental`` does not
       pass ``-allow_congestion`` and stopped with ``GRT-0116``
     - ``grt_pre.tcl`` adds the flag to incremental rounds
   * - 10 rounds, antenna repair (twice, once with one round)
     - after 3,530 diodes the router spent over 30 minutes in
       ``updateDirtyRoutes`` looking for nets near the overflow, and did
       not finish; stopped
     - ``SKIP_ANTENNA_REPAIR = 1`` while overflow is left
   * - 10 rounds, no antenna repair
     - finished in 1,408 s on 6 threads (pin access 891 s, routing 465 s)
     -

The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            324100        308842           95.29%             6 /  2 / 40158
    met2            298145        275047           92.25%             1 /  8 / 31148
    met3            225396        176146           78.15%             6 /  1 / 14580
    met4            142568         85423           59.92%             1 /  7 / 8885
    Total           990209        845458           85.38%            14 / 18 / 94771
    [INFO GRT-0018] Total wirelength: 8137625 um

The design needs 85% of every met1 to met4 track in the core, and 95% on
met1, so this is a shortage of tracks across the block rather than a
local hot spot. The picture sums the first 20,000 entries of the
congestion report (the report lists no more) into 20 um bins, over the
macros in blue; the bins run from green (1 to 3) to red (32 and more).
Most of the listed overflow lies over the macros, where met1 to met4 have
no capacity, on nets that cross them. ``flow/congestion_image.py`` drew
it with ``klayout -zz`` from the report and the macro boxes of
``flow/place_report.tcl``.

.. image:: route_01_congestion.png
   :width: 600

Timing and own checks at global route
-------------------------------------

Timing was read from the global-route guides (``read_guides`` then
``estimate_parasitics -global_routing``) with the functional SDC and the
built tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - ss_100C_1v60
     - -0.039 / -0.04
     - -0.682 / -6.80
   * - ff_n40C_1v95
     - +2.989 / 0.00
     - -0.378 / -13.37

The hold misses appear only with global-route parasitics (placement
parasitics gave +0.05 ns at ff after the tree step's repair). They were
not traced further.

``flow/check_layout.tcl`` on the global-route database, with placement
parasitics, passes every check: utilization at synthesis 45.94%, now
58.72%; 1,105 hold buffers, 1.37% of the cell area; link port registers
within 0.277 ns (ss) and 0.153 ns (ff) of their mean; ``ctl_clk`` port
registers within 0.027 ns. ``clk`` insertion delay at ss is 5.171 ns on
average with 1.681 ns of skew.

Sign-off checks run so far
--------------------------

``signoff run --only`` on copies of the configuration pointed at the
tree database and at the global-route database (no whole run, since there
is no routed database):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, goals, macros, placement
     - pass
   * - structure, crossings, equiv (tree database)
     - pass
   * - grid
     - fail: 4,432 supply pins of repair and hold buffers added in the tree
       step on no net. ``cts_post.tcl`` now runs ``global_connect`` after
       the repair; not rerun yet.
   * - gatesim
     - 18 of 24: ``core_reset`` and ``reset_min`` (seeds 1 and 2) fail on
       the synthesized and the tree netlists from every start with
       "lnk_rd_valid high with no read request sampled 4 cycles before";
       the RTL runs pass. Not diagnosed.
   * - rtl
     - 5 of 6: 531 of 10,848 registers' next states differ from the RTL,
       all in the lanes' product rows and real and imaginary parts. The
       netlist equals the synthesized one (equiv) and the data runs of
       gatesim pass. Not diagnosed.
   * - timing checks
     - cannot run without routed nets (extraction found none)

Detailed route
--------------

Detailed routing started on 8 threads with one round allowed
(``DETAILED_ROUTE_END_ITERATION = 1``). Pin access and track assignment
took about 20 minutes. The first round reported 10% after 10.6 minutes,
30% with 116,413 violations, and 60% with 227,601 violations after 63.9
minutes of its own time. The run ends with the working session and leaves
no database.

What this decides
-----------------

The netlist of the frozen RTL does not fit the routing of its outline on
met1 to met4: 101,460 cells against about 37,000 planned. A clean route
needs fewer cells, mostly in the solver's two flop working sets, which is
an RTL change with this record as its reason.
