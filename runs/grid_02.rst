Grid 02: via4 current on the SRAM supply bars
=============================================

Each SRAM's vccd1 and vssd1 pins are rings: two met4 bars, 1.74 um wide
and 407 to 414 um long, at the macro's west and east edges, joined by two
met3 sides. The sized grid joins each bar to every met5 strap that crosses
it with one via4 array of two cuts, so each macro has 6 to 8 arrays on
each net. Grid 01 (section Current density) read 3.27 mA a cut (131% of
the kit's 2.49 mA) on such a via, and said that the figure came from how
``analyze_power_grid`` draws a macro's current. This record measures the
current per cut with each macro drawing along its bars, on route 07's
routed database.

No cut is over its limit. The worst cut carries 0.944 mA (37.9%), so
``flow/pdn.tcl`` is unchanged.

Method
------

``make grid-em`` runs ``flow/grid_em.py`` on a routed database and an
output folder (``GRID_EM_DB``, ``GRID_EM_OUT``). The script takes its
figures from the same places as sign-off:

- the supply voltage from the ``nom_voltage`` of the sign-off corner's
  Liberty file (``ss_100C_1v60``, 1.60 V);
- each instance's power from sign-off's power table
  (``power/instances.tsv`` of its run, ``GRID_EM_POWER``), with the 6 mW
  of ``macro_mw`` added to each SRAM, and the feed points from
  ``[power] sources`` of the sign-off configuration;
- every layer's resistance and the via4 limit (``DCCURRENTDENSITY
  AVERAGE``, 90 C) from the kit's technology LEF.

``flow/grid_em.tcl`` sets these on the database, feeds each net at its
sources as sign-off does, runs ``analyze_power_grid`` and writes the
analysis's resistive network with ``write_pg_spice``. The script solves
that network itself, twice per net:

- as written, with each macro drawn at one point of each pin (the
  analysis's own model, which sign-off uses);
- spread, where the one-point join is taken out and each pin's shapes
  become wires: the met4 bars in pieces of at most 2 um, the met3 sides
  joined to the bars where they overlap. The macro's current is drawn
  evenly along its met4 bars.

The solve eliminates every node with three neighbours or fewer exactly
(the rails' chains fold away, leaving about 320 of 227,000 nodes) and
finishes with conjugate gradients. The current of each via4 on a bar is
its voltage difference over its resistance, and the cut count comes from
the database's via, checked against the analysis's resistance (0.38 ohm
over the cuts). A via whose cuts spread over more than 20 um of its bar
(a turned macro's long array) fails, since one current a cut would not
describe it.

The whole network was solved rather than the bars alone with met5 held at
the analysis's voltages, because those voltages come from the one-point
model. That model ties each macro's west and east bars together at one
node, a short 672 um long across every macro, which changes the met5
voltages that the bars see.

The script fails when a figure can't be read, a macro has no power, the
table's power does not belong to the database, a source lies on no wire,
a node reaches no source, the solve does not converge, a via has no cut
count, a via on a bar carries no current in the solve, or the one-point
solve disagrees with the analysis's own via currents by more than 1%.
The last check is run with the analysis's own feed: in this database the
analysis takes only the west sources, whose pins hold a node of its grid
(the east node lies at 2,365.0 um, outside the pin), while the script and
sign-off feed both ends.

How it ran
----------

On route 07's routed database (``6_final.odb`` of 385dd03, read in place)
with route 07's sign-off power table, at commit 315834f::

    make grid-em FLOW_THREADS=2 GRID_EM_DB=.../base/6_final.odb \
        GRID_EM_OUT=build/grid_em_route07 GRID_EM_POWER=.../signoff/ollerton_eca/power/instances.tsv

It took 56 s. All 156,509 instances matched the table, 159.11 mW in all,
and each SRAM draws 10.55 to 10.57 mW (6.60 mA). The check against the
analysis:

.. code-block:: text

   grid_em: VDD: the analysis's own via currents agree within 0.0007 mA (largest 10.360 mA)
   grid_em: VSS: the analysis's own via currents agree within 0.0005 mA (largest 7.960 mA)

With both ends fed, the one-point solve gives route 07's sign-off drop
(31.51 mV and 30.93 mV against sign-off's 31.5 mV and 30.9 mV).

Via4 current
------------

The worst cut of each macro, both nets, with the same power:

.. list-table::
   :header-rows: 1

   * - Macro
     - One point
     - Spread along the bars
   * - ``g_lane[0].u_lane/u_acc_i``
     - 2.322 mA (93.3%)
     - 0.850 mA (34.2%)
   * - ``g_lane[0].u_lane/u_acc_q``
     - 2.104 mA (84.5%)
     - 0.883 mA (35.5%)
   * - ``g_lane[1].u_lane/u_acc_i``
     - 1.257 mA (50.5%)
     - 0.621 mA (24.9%)
   * - ``g_lane[1].u_lane/u_acc_q``
     - 1.084 mA (43.5%)
     - 0.717 mA (28.8%)
   * - ``g_lane[2].u_lane/u_acc_i``
     - 3.019 mA (121.2%)
     - 0.910 mA (36.5%)
   * - ``g_lane[2].u_lane/u_acc_q``
     - 2.728 mA (109.5%)
     - 0.944 mA (37.9%, VSS)
   * - ``g_lane[3].u_lane/u_acc_i``
     - 1.334 mA (53.6%)
     - 0.617 mA (24.8%)
   * - ``g_lane[3].u_lane/u_acc_q``
     - 3.334 mA (133.9%)
     - 0.836 mA (33.6%)
   * - ``u_coef_store/u_coef``
     - 2.403 mA (96.5%)
     - 0.774 mA (31.1%)

.. code-block:: text

   grid_em: spread: worst cut 0.9444 mA (37.9% of 2.49 mA) at g_lane[2].u_lane/u_acc_q/u_macro VSS (2321.230, 923.440)
   grid_em: one point: worst cut 3.3343 mA (133.9% of 2.49 mA) at g_lane[3].u_lane/u_acc_q/u_macro VDD (2317.830, 250.240)
   grid_em: PASS every cut within its limit (build/grid_em_route07/grid_em.csv)

The one-point figure is grid 01's on route 07: sign-off's own current file
for route 07 has 6.671 mA on that via (3.34 mA a cut). The macro's
6.60 mA is drawn 9.3 um from the crossing at 250.24 um, at the node that
joins its bars, and the grid's own current crosses the macro through that
node. The six vias of that macro's VDD pin carry 11.96 mA between them,
in and out, for a draw of 6.60 mA. Spread along the bars, the same vias
carry 6.60 mA, all into the macro, and the largest share lands on the
crossings nearest the bar ends, which collect the bar beyond them (the
worst, at 923.44 um, has 117 um of bar above it).

Variants of the draw, run from scratch copies of the script on the same
database, give these worst cuts:

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst cut
   * - bars joined only through the grid (no met3 sides)
     - 0.721 mA (28.9%)
   * - current drawn along the whole ring, met3 sides included
     - 0.972 mA (39.0%)
   * - all of each macro's current drawn along the lower half of its bars
     - 1.483 mA (59.5%)
   * - all of it drawn along the upper half
     - 1.513 mA (60.8%)

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Draw
     - VDD
     - VSS
   * - one point (sign-off's)
     - 31.51 mV (1.97%)
     - 30.93 mV (1.93%)
   * - spread along the bars
     - 35.49 mV (2.22%)
     - 32.49 mV (2.03%)

The worst point stays where it was, in band H1 (VDD at 1,281.10 um,
1,058.08 um). The drop rises because the one-point join is a short
across each macro that the grid uses as a conductor. In the macro's own
pin the bars meet only through the met3 sides, about 18 ohm each. Both
figures are within the specification's 3%.

Failing inputs
--------------

Each bad input was a run-time copy in the build folder, on the same
database:

.. list-table::
   :header-rows: 1

   * - Input
     - Result (exit 1)
   * - technology LEF with the via4 limit set to 0.80 mA
     - ``FAIL 7 vias over the limit`` (worst 0.9444 mA, 118.1%)
   * - technology LEF without the via4 ``DCCURRENTDENSITY`` line
     - ``FAIL no DCCURRENTDENSITY AVERAGE figure for via4``
   * - power table without the four ``u_acc_q`` macros (and the 15 tie
       cells named after them)
     - ``macro g_lane\[0\].u_lane/u_acc_q/u_macro has no figure``,
       ``FAIL OpenROAD stopped``

The script also ran on a clock-tree database of the derivative outline
(2,422.36 by 1,618.40 um die), with feed points written by
``flow/power_sources.py`` from that build's ``power_sources.csv`` and
route 07's power table scaled onto the 55,436 instances that it matched
(``--scale-unmatched``). It passed at 34.5% (one point 132.0%). That
shows only that nothing in the script follows the specification's die.
The figure is not a result for the derivative.

Not checked
-----------

- The current is drawn evenly along the bars. The macro's abstract gives
  no current map. A draw gathered on one half of the bars reads 61%, and
  one gathered at a single crossing would approach the one-point case.
- The limit is the kit's at 90 C. The sign-off corner is at 100 C, for
  which the kit gives no figure.
- The joins between a pin's met3 and met4 shapes inside the macro are
  taken as 1 mohm, as the analysis joins a pin's shapes.
- The bars' and straps' own current density is not judged here.
- Turned macros, whose via4 arrays run along the whole bar, are refused
  rather than measured.
- The derivative outline has no routed database yet, and ``grid-em`` is
  not part of ``make signoff``.
