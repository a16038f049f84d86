Close 02 (closure stage on route 06, kit's own RC)
==================================================

Route 06 (``runs/route_06.rst``) is the third freeze's base level, routed
to the end on the sized grid. Its sign-off read func setup -3.370 ns at
ss (136 endpoints), hold -1.676, -1.041 and -0.625 ns at ss, tt and ff,
slew over the limit on 716 pins and capacitance on 233. The closure stage
runs the ECO script (``eco/eco.tcl``, last changed in ee23dcf) on route
06's routed database with the kit's own views: layer RC and extraction
rules unscaled, nothing banned and nothing replaced. It repairs slew,
capacitance, setup and hold, keeps the wires of the nets whose only change
is a cell resized in place, and routes the other changed nets again
(``doc/eco.rst``, section The steps). Its result is the variant ``close``.

How it ran
----------

In a copy of route 06's build folder (its clone at 607cd02, brought to
385dd03, whose base flow inputs are those of 607cd02), with three threads,
beside the clean-checkout ``make signoff`` of 385dd03 at twelve::

    make close ECO_THREADS=3 FLOW_THREADS=3

385dd03 makes the fallback's bounds the defaults of ``eco/eco.mk``: one
setup pass, detailed routing to round 0, no antenna round, and an
incremental global route that may end with congestion. ``make close``
took 68 min in all: the base's extraction (about 1 min 20 s), ``eco/eco.tcl``
58 min 43 s, the final report and GDS 3 min 46 s, the closed database's
extraction and the reports before and after. ``make close-checks`` and
``make close-late`` then ran the own checks and the timing under the late
kit update's rules.

.. list-table:: ``eco/eco.tcl``, from ``build/close/eco.log``
   :header-rows: 1

   * - Step
     - Result
     - Elapsed
   * - read, timing before
     - 77,741 standard cells without fill, 63,464 signal nets
     - 1 min 27 s
   * - ``repair_design``
     - 265 slew and 72 capacitance misses; 192 resized, 32 buffers on
       311 nets
     - 16 s
   * - ``repair_timing -setup``, one pass
     - 104 endpoints, 124 resized, 1 buffer, 7 pin swaps; not all repaired
       (RSZ-0062)
     - 34 s
   * - ``repair_timing -hold``, func then shift
     - 182 endpoints, 332 hold buffers; none left in shift
     - 36 s
   * - legalization with the base cells locked
     - 202 and then 3 resized cells that had to leave their base place
       given their base master and place back; max move 83.3 um
     - 9 s
   * - incremental global route
     - 797 nets (365 new, 432 old wires removed), 114 kept with their
       wires; 692 overflow left, ends with congestion (GRT-0115)
     - 32 s
   * - ``detailed_route -droute_end_iter 0``
     - pin access 13 min 42 s, round 0 38 min 20 s; 331,217 violations
       after round 0 (route 06's own router count was 355,513 after its
       round 0 and 280,404 after round 1)
     - 52 min 57 s
   * - antennas, wire check, fill, write
     - 1,072 nets break an antenna rule (no round run); 911 touched nets
       checked, none leaves a pin apart; 114 of 114 kept wires left as
       they were
     - 1 min 18 s

Changes
-------

``check_eco.tcl`` (``make close-checks``): 451 cells changed against
63,499 logic cells of the base, 0.71% (365 added: 332
``clkdlybuf4s50_1`` hold buffers, 31 ``buf_1``, one ``buf_4`` and one
``clkbuf_2``; 86 resized at their base place; none moved or removed);
macros unchanged. ``check_wires.tcl``: 63,829 nets, none leaves a pin
apart.

Timing before and after
-----------------------

``eco/report.tcl`` on extracted parasitics (kit's rules, the same method
before and after), worst slack and total negative slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 06
     - Close 02
   * - func setup at ss
     - -3.367 ns (TNS -194.6 ns)
     - -8.435 ns (TNS -435.7 ns)
   * - func hold at ss
     - -1.679 ns (TNS -94.55 ns)
     - met
   * - func hold at ff
     - -0.626 ns (TNS -39.99 ns)
     - met
   * - shift setup and hold, both corners
     - setup met; hold as func
     - met
   * - slew and capacitance misses at ss
     - 714 and 233
     - 643 and 205
   * - slew and capacitance misses at ff
     - 20 and 31
     - 98 and 33
   * - func setup at ss, met1 to met3 capacitance +12% (late rules,
       ``make close-late``)
     - -4.367 ns (TNS -328.0 ns), slew 1,137, capacitance 339; hold -1.876 ns at ss, -0.702 ns at ff
     - -10.189 ns (TNS -623.9 ns), slew 1,105, capacitance 323
   * - hold buffers (``flow/check_layout.tcl``)
     - 2,095, 3.09% of cell area
     - 2,427, 3.55% of cell area (limit 8%)
   * - link port registers from their mean at ss (limit 0.366 ns)
     - 0.462 ns (``make check-layout``, placement estimates)
     - 0.509 ns (``make close-checks``, extracted)
   * - clock arrival at ss
     - SRAM pins +0.822 ns from the registers' mean, skew 1.933 ns
       (placement estimates)
     - registers 5.383 ns mean, 4.815 to 8.221 ns; SRAM pins +1.069 ns
       from their mean, skew 3.406 ns (extracted)

The base's own check times the clock on placement estimates and the
closure stage's on extracted parasitics, so the last two rows differ in
method as well; route 06's sign-off, on extracted parasitics, put the
latest register clock at 7.777 ns. The stage changes no clock net.

Hold is met at every corner in both modes. Setup is worse.

Why setup got worse
-------------------

The worst path after the stage starts at
``u_solver/g_set[1].g_tap[4].y_value[17]`` (an ``sdfxtp_1``, held at its
size), whose output net now carries 0.768 pF and has an 11.2 ns slew
(8.06 ns of cell delay at ss). In route 06 that net was 147 um long.
Hold repair put a buffer on one of its branches, so the net's pins
changed and it lost its wire; the incremental global route then gave it
guides of 3,505 um and the router 3,401 um. The rerouted nets'
``eco_nets.csv`` and ``eco_nets_routed.csv`` (in the variant's results
folder) show seven such nets, all split, each routed at least three times
and at least 500 um longer than in the base, 17.6 mm more wire between
them:

.. list-table::
   :header-rows: 1

   * - Net
     - Base (um)
     - Guides (um)
     - Routed (um)
   * - ``net1579``
     - 513
     - 4,575
     - 3,983
   * - ``u_solver/g_set[1].g_tap[4].y_value[17]``
     - 147
     - 3,505
     - 3,401
   * - ``u_solver/u_norm/shift_amount[4]``
     - 442
     - 3,091
     - 3,112
   * - ``u_solver/u_norm/shift_entry[29]``
     - 650
     - 3,340
     - 3,181
   * - ``g_lane[3].u_lane/u_acc_i/net8849``
     - 723
     - 3,202
     - 2,884
   * - ``g_lane[3].u_lane/u_acc_i/net8895``
     - 771
     - 3,022
     - 2,570
   * - ``g_lane[3].u_lane/u_acc_i/net8892``
     - 748
     - 2,525
     - 2,427

Of the 365 new nets, 25 are routed over 500 um and four over 2 mm (up to
3,900 um for a two-pin net whose cells moved at most 83 um). The guides
already hold the detours, so they come from the incremental global route,
which sees the solver's and lane 3's regions without free tracks and
goes round them; on global-route parasitics the setup figure (-3.500 ns)
does not show it. A trial with no congestion rounds for that route
(``ECO_ROUTE_ITERATIONS=0``, stopped after the global route) gave exactly
the same guides (172,855 um in all, longest 4,575 um) and timing.

What is open
------------

- The stage traded a hold miss for a larger setup miss. A net whose
  global route comes out several times its base length needs its change
  taken back, or room made where it runs. Since e11e4e9 (with 37fa740)
  ``eco/eco.tcl`` takes such a split back in the run (its buffers
  removed, its base wire attached again); a first form that set the nets
  don't-touch and ran again left the guides exactly as they were, since
  hold repair still split them. On this database, stopped after the
  global route, the guard took back all 11 base nets behind the 12
  detoured ones (14 buffers) and global-route setup at ss went from
  -3.500 to -2.569 ns; the whole stage with the guard ran on route 07
  (``runs/close_03.rst``), not again on route 06.
- Detailed routing ran one round, so the router's violations stay at
  route 06's level (331,217 after round 0), and 1,072 nets break an
  antenna rule.
- The link port registers are 0.509 ns from their mean on route 06's
  tree; clock tree 02 (``runs/cts_02.rst``) brings the next base to
  0.193 ns.
- ``make close`` is not part of ``make signoff``, and this database is not
  signed off.
