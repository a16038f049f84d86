Place 11 (global-route settings and lane regions, on place 09)
==============================================================

Place 11 asks two questions of place 09's database (RTL 73f09e7, outline
861698c): how much of its overflow is the global router's layer settings,
and how much is the placer's freedom to put a lane's cells on both sides
of a macro. Every trial stops after global routing, as place 09 did.

Global-route settings
---------------------

Each trial read place 09's ``3_place.odb`` and ran ``global_route`` with
``-allow_congestion -skip_large_fanout_nets 1000`` in an OpenROAD session
of its own. Only the layer adjustments and the number of rounds changed.

.. list-table::
   :header-rows: 1

   * - Adjustment, met1 / met2 / met3 / met4
     - Rounds
     - Overflow, met1 / met2 / met3 / met4
     - Total
     - Track use, met1 / met2 / met3 / met4
   * - 0.45 / 0.35 / 0.10 / 0.10 (place 09)
     - 5
     - 22,698 / 18,781 / 6,822 / 2,969
     - 51,270
     - 86.1% / 83.6% / 67.6% / 49.2%
   * - 0.45 / 0.35 / 0.10 / 0.10
     - 30
     - 23,448 / 24,402 / 6,249 / 2,215
     - 56,314
     - 93.4% / 100.3% / 73.5% / 55.7%
   * - 0.20 on every layer (the kit's)
     - 5
     - 11,807 / 13,855 / 2,107 / 824
     - 28,593
     - 73.2% / 75.7% / 57.6% / 39.7%
   * - 0.25 / 0.20 / 0.10 / 0.10
     - 5
     - 10,216 / 11,955 / 1,959 / 1,024
     - 25,154
     - 72.8% / 73.5% / 57.2% / 38.4%
   * - 0.25 / 0.20 / 0.10 / 0.10
     - 20
     - 30,892 / 31,900 / 4,091 / 2,542
     - 69,425
     - 83.5% / 89.3% / 57.4% / 43.1%

More rounds make every setting worse: the router detours nets out of the
overflowed tiles into tiles that were full already, and its total wire
grows (6.35 m after thirty rounds). The reservation on met1 and met2
matters far more. With a quarter of met1 and a fifth of met2 held back,
the overflow halves, so ``flow/grt_layers.tcl`` now sets 0.25, 0.20, 0.10
and 0.10 (d950042). On place 10's database (the lanes' product add moved,
RTL 0000153), ``flow/place_report.tcl`` with these settings gave 22,422
of overflow at 68.9% / 68.7% / 55.7% / 36.4% track use, and setup at
global route of -0.448 ns (TNS -5.79 ns; -0.883 ns with met1 to met3
capacitance +12%), against 44,023 and -0.888 ns with the old settings. Whether detailed routing finds room for what global
routing then assigns to met1 and met2 is only shown by a detailed route.

With those settings, the congestion report lists 20,000 tiles (its
limit), with 20,040 of overflow over macros and 3,060 in the channels. About 600 nets are routed across a macro, 336 of
them over 20 or more tiles of 6.9 um. Traced back through their buffers,
280 of those are a lane's own nets: lane 1 is placed partly under
column 0 and on both sides of its own row-1 macro, and lane 3 is strung
between band B and the south channel across its own macros.

.. image:: place_11_congestion.png
   :width: 600

Lane regions
------------

``flow/unit_regions.tcl`` was rewritten to hold each lane in boxes around
its own column: for lanes 0 to 2 the column's share of H1, of the north
channel, of the gaps beside rows 1 and 2 and a 25 um strip of band B
under the Q macro, and for lane 3 the lower 90 um of band B, the south
channel and the gaps beside row 3. The placer takes a region as its
bounding box and sees as fixed only the group's own fixed cells, so a
first run spread 23,358 lane cells over the macros, and detailed placement
had not finished after 26 minutes. With each lane's two macros put in its
group, the run converged and the lanes stayed in their columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 09, free, 0.25 / 0.20
     - Place 11, lane regions, 0.25 / 0.20
   * - setup WNS / TNS at ss, placement
     - -0.963 / -4.71 ns
     - -1.165 / -6.09 ns
   * - setup WNS / TNS at ss, global route
     - not timed
     - -4.996 / -258.05 ns
   * - global-route overflow (5 rounds)
     - 25,154
     - 73,342
   * - track use, met1 / met2 / met3 / met4
     - 72.8% / 73.5% / 57.2% / 38.4%
     - 78.6% / 81.8% / 64.3% / 47.6%
   * - density, west strip / H1 / band B / south
     - 71.0% / 59.9% / 63.5% / 46.6%
     - 74.1% / 64.0% / 61.2% / 23.9%

The regions made things worse. The placer counts each region's whole
bounding box against the cells outside it, so it saw the rest of the
design at 67% of its free area (GPL-0019) and packed the solver into the
west strip at 74%. Lane 3 stayed in band B and left the south
channel, where its write faces are, almost empty, so its write wraps
still cross its macros. Overflow over the macros stayed at 22,769, and
band B rose to 3,775. The regions are kept in the flow but off
(``ECA_UNIT_REGIONS = 0``).

.. image:: place_11_regions.png
   :width: 600

.. image:: place_11_regions_congestion.png
   :width: 600

What this leaves
----------------

Held or free, lane cells end up on both sides of a macro, because the
placer measures a net's length through the macros. The router then
cannot detour those nets through channels that are themselves about 70%
used. Detailed routing was not started.
