Late kit update ECO
===================

The kit's late update bans some standard cells and raises the capacitance
of the lower metals. Ollerton-ECA takes it by an ECO on the signed-off base
database, so the base's RTL, scripts and database stay as they are and
``make`` still rebuilds the base exactly. The ECO database is the level
``ollerton_eca_eco``. It has the base's limits, and its own sign-off
configuration, ``signoff/ollerton_eca_eco.toml``.

The update
----------

.. list-table::
   :header-rows: 1

   * - Change
     - Cells or layers
     - Where the ECO takes it from
   * - banned cells
     - the ``a2111o``, ``a2111oi``, ``o2111a`` and ``o2111ai`` families,
       every ``dlygate4sd`` and ``dlymetal6s`` delay cell, and
       ``clkbuf_1``
     - ``banned_cells.txt``, found by name in the kit's Liberty at all
       three corners
   * - capacitance per unit length
     - met1, met2 and met3, 12% up, both coupling and fringe
     - OpenRCX rules for the min, nom and max corners, and the layer RC
       that repair and estimates use

``eco/kit_update.py`` writes these run-time views into
``build/kit_update`` from the kit's own files. No kit file is kept in the
repository. The script stops if a banned family has no cell in the
Liberty or a scaled layer is missing from the rules.

For each banned cell it also finds a replacement of the same pins and
function whose delay is nearest at the slow corner (``replacements.txt``).
The 2111 families have no such cell, so an instance of them is split into
a 211 gate (named ``INSTANCE_eco_first``) and a two-input gate that keeps
the instance's name. The base is synthesized, built and repaired with every
banned cell on its don't-use list, so a signed-off base is expected to hold
none of them.

Running it
----------

You run the ECO from the base's routed database with::

    make eco            # base database to ECO database and GDS
    make eco-checks     # the project's own ECO checks
    signoff run signoff/ollerton_eca_eco.toml

``make eco`` builds the base level first if its database,
``build/flow/results/sky130hd/ollerton_eca/close/6_final.odb`` (the flow's
routed database after the closure stage), is missing.
These variables change a run. The script's own defaults are meant for a
clean base. While the base's global route leaves overflow (the fallback
of the flow, ``flow/config.mk``), ``eco/eco.mk`` sets the four routing and
repair bounds that ECO 04 ran with, so ``make eco`` and ``make signoff``
route as the base's flow does: one setup pass, detailed routing to round
0, no antenna round, and an incremental global route that may end with
congestion. On the derivative outline, where global route leaves no
overflow, ``eco/eco.mk`` keeps the script's detailed-routing and antenna
defaults and sets four others: every touched net is routed again
(``ECO_KEEP_WIRES`` 0), a resized cell may leave its place
(``ECO_RESIZE_IN_PLACE`` 0; on route 09 the closure stage's setup and slew
repairs were undone when grown cells were given back their base master),
setup is repaired to 0.05 ns (``ECO_SETUP_MARGIN``), and the incremental
global route may end with a few gcells over, which detailed routing
clears (``ECO_ALLOW_CONGESTION`` 1; 4 on route 09's closure stage once
resized cells moved). Set them on make's command line to run the
script's own defaults.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ECO_BASE_DB``
     - the base level's ``6_final.odb`` (after the closure stage)
     - another start database
   * - ``ECO_SETUP_PASSES``
     - 10000 (make: 1)
     - bound the setup repair passes
   * - ``ECO_HOLD_PASSES``
     - 10000
     - bound the hold repair passes
   * - ``ECO_REPAIR_TNS``
     - 100
     - share of violating endpoints that setup repair works on (%)
   * - ``ECO_DRT_END_ITERATION``
     - 64 (make: 0)
     - last detailed-routing round
   * - ``ECO_ANTENNA_ROUNDS``
     - 3 (make: 0)
     - antenna repair rounds
   * - ``ECO_ALLOW_CONGESTION``
     - 0 (make: 1)
     - let incremental global routing finish with overflow
   * - ``ECO_THREADS``
     - ``FLOW_THREADS``
     - threads of the ECO session
   * - ``ECO_WIDE_DISPLACEMENT``
     - 1000 600
     - reach in um for a new cell that finds no site near its place
   * - ``ECO_KEEP_WIRES``
     - 1 (make, derivative: 0)
     - keep the wires of nets whose only change is a cell resized in place
   * - ``ECO_RESIZE_IN_PLACE``
     - 1 (make, derivative: 0)
     - give a resized cell its base master back when it must leave its
       base place
   * - ``ECO_SETUP_MARGIN``
     - 0 (make, derivative: 0.05)
     - setup margin of the repair (ns)
   * - ``ECO_HOLD_CLOCK_SINKS``
     - 1
     - keep flops and clock gates at their size during repair
   * - ``ECO_ROUTE_ITERATIONS``
     - the router's own
     - congestion rounds of the incremental global route
   * - ``ECO_DETOUR_GUARD``
     - 1
     - take back a split whose incremental global route is detoured
   * - ``ECO_FREE_GRID``
     - 0 (make, derivative: 1; closure stage: 0)
     - build the incremental global route's grid with the signal wires
       detached
   * - ``ECO_ROUTE_SESSIONS``
     - 8
     - routing sessions at most, a new one after each router stop
   * - ``ECO_STOP_AFTER_GLOBAL_ROUTE``
     - 0
     - stop after the global-route report, for trials

The steps
---------

#. The base is extracted again at the slow and fast corners with the late
   rules (``build/eco/base_spef``).
#. ``eco/eco.tcl`` reads the base, the late layer RC and those parasitics,
   records every cell's master, place and status and every net's pins, and
   prints the timing before the ECO.
#. Fillers are removed and incremental global routing is opened. With
   ``ECO_FREE_GRID`` the signal wires are detached while its grid is
   built and attached again right after, because the grid counts routed
   wires as blockages: with them, a changed net finds most gcells full
   and detours (ECO 09's changed nets ran up to 3.3 mm round their pins,
   ECO 10's at most 1.5 mm, ``runs/eco_10.rst``).
#. Banned instances are swapped or split. Each scan flop whose reset pin
   is tied off by a ``conb_1`` is swapped for its twin without a reset
   (sdfrtp to sdfxtp), whose setup is 0.2 ns shorter, and a tie cell left
   without loads is removed.
#. ``repair_design`` repairs slew and capacitance, ``repair_timing``
   repairs setup (no gate cloning, no delay cell; on route 09 cloned
   buffers 1 mm from their driver and a delay cell splitting a register's
   loads took setup at ss to -6.647 ns once routed, ECO 08) and hold
   (hold margin 0.05 ns, delay cells allowed) with the repair
   constraints, and hold again with the scan shift constraints. The banned
   cells are on the don't-use list, so no repair brings them back. The
   families of the flops and clock gates are don't-use during repair too,
   so that no clock net reaches a changed cell.
#. Every base cell whose master and place are unchanged is set ``LOCKED``
   for ``detailed_placement``, so only new and resized cells move, and is
   set back to its own status afterwards. Tie cells stay free, because the
   legalizer keeps a ``conb_1``'s padding only while it may move it. Where a resized cell finds no
   site near its place among the locked cells, or had to leave its base
   place, it gets its base master and place back and is locked there, and
   legalization runs again. A new cell that still finds no site after five
   failed rounds is legalized within ``ECO_WIDE_DISPLACEMENT``.
#. Each net whose pins changed, or that reaches a changed cell, is sorted
   as new, split (its pins changed), moved (it reaches a moved cell) or
   resized (it reaches only cells resized at their base place). A resized
   net keeps its wire where the old wire lands on each new pin and touches
   no other pin or obstruction of the resized cell. Every other such net
   loses its old wire. Incremental global routing closes, with the kept
   wires taken off their nets meanwhile, since it removes the wire of each
   net that it routes again. Each touched net's kind, base length and
   global-route length (from its guides) go to ``eco_nets.csv`` in the
   results folder, and the timing is printed on global-route parasitics.
#. The detour guard: a rerouted net whose guides come out over three
   times, and more than 500 um longer than, its base wire (a split net) or
   the half-perimeter of its pins (a new net) is detoured. The base net
   that was split (the net itself, or the one above the new cells that
   drive it) gets its base pins back where its new cells are all buffers
   and its other cells are unchanged, and where the net would have
   exactly its base pins with the buffers gone: the buffers are removed
   and its base wire, kept aside for this, is attached again, so that the
   router leaves it as it was. The repair that those buffers made is
   lost. A split that fails any of these stays as routed and is listed.
   ``eco_detours.txt`` in the results folder lists the detoured nets and
   what was taken back. Nets set don't-touch for repair were still split
   by hold repair in a trial, so the split is taken back after the
   global route instead.
#. ``eco/eco.tcl`` writes the database with its global route
   (``eco_route.odb``) and the state of the edit (``eco_route_state.tcl``),
   and ``eco/eco_route.tcl`` routes in a session of its own.
   ``detailed_route`` routes the rerouted nets. Where it stops with
   DRT-1231 (a pin without an access point) or DRT-0206 (a net left
   unconnected), the nets of that pin's cell, or the kept wires and any
   touched wire that leaves a pin apart, lose their wires, the database and
   state are written again, and a new session routes from them
   (``ECO_ROUTE_SESSIONS`` sessions at most). The router keeps its own copy
   of the design between calls in one session, and a call after a stopped
   one started from that copy with the stopped call's partial routes in
   it: on route 09 the retry in the same session found 1,166 violations,
   mostly met1 shorts of untouched nets, where the stopped call had
   reached, and did not converge (ECO 07). In new sessions the same two
   stops on route 09 were followed by routing to convergence.
#. Antennas are checked and repaired (``ECO_ANTENNA_ROUNDS``, three
   rounds at most), each round with another detailed route. Each round
   repairs against the kit's rule on the routed wires, one iteration, as
   the flow does after detailed routing; the flow's global-route setting
   (a 30% ratio margin, five iterations) found 897 violations where the
   check found 2 nets on route 09's closure stage, inserted 5,454 diodes
   and started the next detailed route at 54,497 violations. After each
   detailed route the database and state are written again, so a new
   session starts from the last routed round.
#. Each touched net is checked for pins that its wire leaves apart, and
   the ECO stops on any such pin, with the nets in ``eco_open_nets.txt``.
   The routed lengths go to ``eco_nets_routed.csv``.
#. Fillers are placed again and supplies connected. The result is written
   as ``6_1_fill.odb`` of the flow variant ``eco``, whose final report and
   GDS the flow then makes with the late rules and layer RC.
#. The ECO database is extracted with the late rules, and
   ``eco/report.tcl`` times both modes at both corners, before and after.

The log ``build/eco/eco.log`` lists the changes: cells added, removed,
resized and moved, each kind of change with its count, the nets rerouted,
and the wire shapes removed and routed on each layer.

What the ECO may change
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Checked by
   * - banned instances
     - none left
     - ``eco/check_eco.tcl``
   * - standard cells whose master or place changed, added and removed ones
       included
     - at most 5% of the base's logic cells (taps, fill and decap not
       counted)
     - ``eco/check_eco.tcl``
   * - macros
     - at the base's place and orientation
     - ``eco/check_eco.tcl``
   * - ports, pins, pin order, outline, clock tree
     - unchanged
     - ``[frozen]`` of the sign-off configuration
   * - logic
     - sizes, buffers and like-pin swaps only. A split 2111 gate fails
       here and must be reviewed, since ``[frozen]`` names changes by the
       registers and gates they reach
     - ``[frozen]`` of the sign-off configuration
   * - every target of the base level, hold buffers included
     - met with the late RC
     - sign-off and ``flow/check_layout.tcl`` on the ECO database

Footprint
---------

The footprint is not yet measured on a signed-off base. Release 1.0's ECO
level, ECO 03, started from route 04, the best routed base there is,
which still has 1,103 shorts and a congested global route. ECO 04 started
from route 04 too, with the flops held at their size
(``ECO_HOLD_CLOCK_SINKS=1``). ECO 02 started from route 03. All three were
bounded to one setup pass and one detailed-routing round. The table is filled from ``build/eco/eco.log``,
``build/eco_checks/check_eco.txt`` and ``build/eco/report_after.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 02 on route 03
     - ECO 03 on route 04 (release 1.0)
     - ECO 04 on route 04
   * - logic cells of the base
     - 63,398
     - 63,212
     - 63,212
   * - banned instances swapped or split
     - none (the base holds no banned cell)
     - none (the base holds no banned cell)
     - none (the base holds no banned cell)
   * - cells added, removed, resized, moved
     - 366, 0, 764 (510 of them also moved), 0
     - 564 (473 hold buffers), 0, 905 (659 of them also moved), 0
     - 617 (468 hold buffers), 0, 210 (none moved), 0
   * - share of logic cells changed
     - 1.78%
     - 2.32%
     - 1.31%
   * - nets rerouted
     - 3,066 (366 new)
     - 3,584 (564 new)
     - 1,515 (617 new), 319 more kept their wires
   * - macros, pins, outline
     - unchanged
     - unchanged
     - unchanged
   * - worst setup and hold slack with the late rules, func
     - setup -5.114 ns (slow), met (fast); hold -0.017 ns (slow),
       -0.092 ns (fast)
     - setup -68.791 ns (slow), -11.496 ns (fast); hold met (slow),
       -0.053 ns (fast)
     - setup -10.862 ns (slow), met (fast); hold met (slow), met (fast)

In ECO 03 setup collapsed, because every net that reached a changed cell
was routed again through a global route that is already full, and the
detours gave nets of 0.5 to 1.1 pF (``runs/eco_03.rst``). ECO 04 keeps the
wires that the update leaves valid and gives back resizes that would move
a cell, which leaves func setup at the slow corner 0.8 ns below the base's
(``runs/eco_04.rst``). The ECO keeps to its 5% and leaves macros and
pins in place on both bases.

Testing the scripts
-------------------

``tests/eco/plant.tcl`` writes a bad copy of a database. It can swap
buffers for banned buffers, rebuild two-input gates as 2111 gates of the
same function (``A`` on the first input pair, ``B`` on the rest), shift
a share of the cells by one site, move a macro by 10 um, and with
``PLANT_OPEN`` grow gates under their wires and remove the wires of some
nets. A planted base exercises the swaps and splits of the ECO, and a
planted ECO database must fail every check of ``eco/check_eco.tcl``.

``eco/check_wires.tcl`` finds the pins that a net's wire leaves apart
from its first pin. It joins the shapes of each via and the touching
shapes on each layer, and is the check that ``eco/eco.tcl`` makes on
every touched net after routing. ``make eco-checks`` runs it on every
signal net of the ECO database. On route 04 with ``PLANT_OPEN=3`` it
fails, as it must::

    check_wires: FAIL 63201 nets checked, 9 leave 56 pins apart

These are the three nets whose wires were removed and the six nets of
the three grown gates. The other 63,192 nets of route 04 pass.
