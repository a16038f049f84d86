Grid 01: the power grid sized to its drop budget
================================================

The grid has met1 rails in every row, a pair of met2 straps (1.6 um wide,
0.6 um apart) down the middle of each column that no macro covers, and
met5 straps of 3.2 um across the whole block, 122.4 um apart per net. On
the 3 by 3 floorplan the free columns are the west strip, V1, V2 and V3.
A met2 strap meets each rail with one via1 array and reaches met5 by a
via stack only where a met5 strap crosses it, so no channel carries a
met4 strap, and no rail carries a via stack to met4. Each SRAM's met4
supply bars are joined by the met5 straps that cross them, with two via4
cuts at each crossing. Where a stretch between free columns is wider than
800 um, ``flow/pdn.tcl`` adds strap pairs in it, so that no rail runs
more than 400 um to a strap. The 3 by 3 columns are 740 to 780 um apart,
so none is added there.

The previous grid had met4 straps of 1.6 um every 27.14 um in every
channel, each tied to every rail by a via1, via2 and via3 stack, and met5
straps of 1.6 um every 13.6 um. It held 14,445 such stacks against 2,316
rail vias and 100 strap stacks now. The block is fed as before, at the
ends of its met5 straps on the west and east edges (24 VDD and 26 VSS
points, in ``signoff/ollerton_eca.power.toml``).

.. image:: grid_01.png
   :width: 600

The picture shows the same window (760 to 930 um by 980 to 1,140 um, gap
V1 between the macros of rows 1 and 2, with band H1 across it) with the
previous grid on the left and this one on the right: met4 in red, met2
in blue, met5 in grey, macros in dark blue.

Method
------

Unless said otherwise, every figure comes from route 04's placed database (``3_place.odb`` of
commit d752239), copied into the build folder. A scratch script removes
the special wires and block pins of VDD and VSS, then runs
``flow/pdn.tcl``, ``pdngen`` and ``flow/power_pins.tcl`` on it, as the
floorplan step does. Run on the previous ``flow/pdn.tcl``, it gives back
the database's own grid exactly (16,217 wires and 25,589 vias on VDD).
The rebuild ran at 3 threads, each static analysis at 2.

The logic's power is route 04's sign-off power per instance (final
netlist, extracted parasitics, the sustained workload's activity), for
each placed instance of the same name and cell (73,420 of 73,423; the
other 3 from STA on the placed database with the same activity). Route
04's clock tree (2,121 cells, 22.75 mW) is not in the placed database, so
its power is spread evenly over the 9,903 flops. That gives 61.10 mW of
logic. Each SRAM is set to 6 mW (115.10 mW in all). Sign-off adds the
6 mW to the SRAM's own Liberty power (4.56 mW), so each case was also run
that way (156.14 mW).

``analyze_power_grid`` ran on each net with the kit's sheet and via
resistances and ``-vsrc`` built from the flow's ``power_sources.csv`` (a
3.4 um source at each strap end, lines of x, y, size and voltage).
Note that the analysis does not feed from the block pins at the east
edge: fed from the pins alone, the previous grid reads 0.64%, and no
current flows in the last met5 segment of any strap there. That
segment's node lies at 2,365.0 um, 4 um inside the die edge and outside
the 3.4 um pins, while the west pins hold a node.

The tracks are counted by ``flow/grid_tracks.tcl`` from the database's
shapes: every supply wire and via enclosure on met2, met3 and met4, in
the channels of the place report. A shape blocks a track in a 6.9 um
gcell (the global router's tile) where it comes within the layer's
spacing plus half its wire width. Along a channel the table gives the
tracks lost per gcell, averaged over the channel's length. Across a
channel, a track blocked anywhere on its way is lost.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Grid
     - SRAM power
     - VDD
     - VSS
   * - previous
     - 6 mW each
     - 0.22% (3.5 mV)
     - 0.22% (3.6 mV)
   * - new
     - 6 mW each
     - 1.32% (21.2 mV)
     - 1.25% (20.0 mV)
   * - previous
     - Liberty + 6 mW
     - 0.25% (4.1 mV)
     - 0.26% (4.2 mV)
   * - new
     - Liberty + 6 mW
     - 1.45% (23.2 mV)
     - 1.36% (21.7 mV)

Route 04's sign-off read 0.30% on VDD with 157.4 mW on its routed
database, against 0.25% here on its placement. The worst point of the
new grid is in band H1 halfway between the straps of V1 and V2 (VDD at
1,261.6 um, 1,052.3 um), where lane 1 captures its read data. About
15 mV of its 21.2 mV is already there at the V1 strap, through met5 and
the strap stacks, and about 6 mV is the rails' own drop over their 380 um
to a strap. The SRAMs see 4.0 to 9.5 mV on VDD (6 mW each), lane 1's
pair in the middle column the most.

The placement of commit 7f0ce32, run through ORFS's floorplan and placement
steps with the new grid (``make flow-place FLOW_THREADS=3``), reads 1.27%
and 1.23% (6 mW per SRAM, 113.10 mW, 4,519 instances from STA where the
placement's own repair named them anew), and 1.35% and 1.33% with
sign-off's SRAM power. ``make flow-checks`` passes on it, with
``check_power_grid`` clean on both nets.

Global route
------------

Global route on route 04's placement, with the flow's layer adjustments
and five rounds, gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks, previous grid
     - Tracks, new grid
     - Overflow, previous
     - Overflow, new
   * - met1
     - 239,015
     - 239,015
     - 9,263
     - 6,892
   * - met2
     - 236,248
     - 275,386
     - 16,969
     - 11,776
   * - met3
     - 204,355
     - 217,200
     - 2,243
     - 1,775
   * - met4
     - 129,215
     - 153,426
     - 2,569
     - 1,770
   * - total
     - 808,833
     - 885,027
     - 31,044
     - 22,213

The grid gives back 9.4% of the tracks (16.6% of met2 and 18.7% of met4).
The overflow falls by 28%. Most of what remains lies over the macros,
where no track exists (19,143 and 17,050 in the congestion report's
tiles, against 1,885 and 1,382 in H1 and 812 and 510 in band B). The
placement of commit 7f0ce32, whose flow differs from route 04's only in
the grid, gives 18,870 with the same settings (met1 6,251, met2 9,848,
met3 1,653, met4 1,118), because its routability-driven placement sees
the new capacities.

Tracks per channel
------------------

Each cell gives the tracks blocked by the previous grid and by the new
one, and their share of the channel's tracks on that layer.

.. list-table::
   :header-rows: 1

   * - Channel
     - met2 tracks
     - met2 old / new
     - met3 tracks
     - met3 old / new
     - met4 tracks
     - met4 old / new
   * - west
     - 260 along
     - 35.9 / 10 (13.8 / 3.8%)
     - 2312 across
     - 1156 / 150 (50.0 / 6.5%)
     - 130 along
     - 22 / 0.5 (16.9 / 0.4%)
   * - N
     - 4866 across
     - 743 / 28 (15.3 / 0.6%)
     - 55 along
     - 8.7 / 0 (15.9 / 0.0%)
     - 2433 across
     - 454 / 0 (18.7 / 0.0%)
   * - H1
     - 4866 across
     - 743 / 28 (15.3 / 0.6%)
     - 119 along
     - 19.3 / 0.1 (16.3 / 0.1%)
     - 2433 across
     - 454 / 16 (18.7 / 0.7%)
   * - B
     - 4866 across
     - 743 / 28 (15.3 / 0.6%)
     - 259 along
     - 43.4 / 0.2 (16.8 / 0.1%)
     - 2433 across
     - 454 / 16 (18.7 / 0.7%)
   * - S
     - 4866 across
     - 743 / 28 (15.3 / 0.6%)
     - 40 along
     - 6.4 / 0 (15.9 / 0.0%)
     - 2433 across
     - 454 / 0 (18.7 / 0.0%)
   * - V1.1
     - 162 along
     - 21.6 / 10 (13.4 / 6.2%)
     - 613 across
     - 307 / 42 (50.1 / 6.9%)
     - 82 along
     - 13 / 0.5 (15.9 / 0.6%)
   * - V1.2
     - 162 along
     - 21.6 / 10 (13.4 / 6.2%)
     - 613 across
     - 307 / 36 (50.1 / 5.9%)
     - 82 along
     - 13 / 0.5 (15.9 / 0.6%)
   * - V1.3
     - 162 along
     - 21.6 / 10 (13.4 / 6.2%)
     - 613 across
     - 307 / 42 (50.1 / 6.9%)
     - 82 along
     - 13 / 0.5 (15.9 / 0.6%)
   * - V2.1
     - 162 along
     - 21.6 / 10 (13.4 / 6.2%)
     - 613 across
     - 307 / 42 (50.1 / 6.9%)
     - 81 along
     - 13 / 0.5 (16.0 / 0.7%)
   * - V2.2
     - 162 along
     - 21.6 / 10 (13.4 / 6.2%)
     - 613 across
     - 307 / 36 (50.1 / 5.9%)
     - 81 along
     - 13 / 0.5 (16.0 / 0.6%)
   * - V2.3
     - 162 along
     - 21.6 / 10 (13.4 / 6.2%)
     - 613 across
     - 307 / 42 (50.1 / 6.9%)
     - 81 along
     - 13 / 0.5 (16.0 / 0.7%)
   * - V3
     - 87 along
     - 9.8 / 8 (11.2 / 9.2%)
     - 2217 across
     - 1109 / 150 (50.0 / 6.8%)
     - 44 along
     - 5.5 / 0.4 (12.5 / 1.0%)

Over all channels the new grid takes 5.9% of the met2 tracks along the
vertical channels and 0.6% across the bands (13.3% and 15.3% before),
0.1% of met3 along the bands and 6.6% across the vertical channels
(16.4% and 50.0%), and 0.6% and 0.3% of met4 (15.9% and 18.7%). Across
a vertical channel, met3 is now blocked only at the strap stacks, one
every 61.2 um, each taking about six tracks.

Current density
---------------

The kit gives its limits in the technology LEF
(``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef``,
``DCCURRENTDENSITY AVERAGE``), for a junction at 90 C. The sign-off
corner is at 100 C, for which the kit gives no figure, so the shares
below are against the 90 C limits and the margin that the 10 C take is
not known. The worst segment of each kind, with sign-off's SRAM power:

.. list-table::
   :header-rows: 1

   * - Shape
     - Worst current
     - Density
     - Limit at 90 C
     - Share
   * - met1 rail (0.48 um)
     - 0.27 mA
     - 0.56 mA/um
     - 2.8 mA/um
     - 20%
   * - via1 at a rail (5 cuts)
     - 0.31 mA
     - 0.06 mA a cut
     - 0.29 mA
     - 21%
   * - met2 strap (1.6 um)
     - 2.14 mA
     - 1.34 mA/um
     - 2.8 mA/um
     - 48%
   * - via2 and via3 of a strap stack (32 cuts)
     - 2.77 mA
     - 0.09 mA a cut
     - 0.48 mA
     - 18%
   * - met5 strap (3.2 um)
     - 7.36 mA
     - 2.30 mA/um
     - 10.17 mA/um
     - 23%
   * - via4 on an SRAM bar (2 cuts)
     - 6.54 mA
     - 3.27 mA a cut
     - 2.49 mA
     - 131%

With 6 mW for each SRAM the same via4 carries 4.04 mA (2.02 mA a cut,
81%). This figure comes from how the analysis draws an SRAM's current:
it takes it at one point of each supply pin, the middle of a bar, and
joins the macro's bars through that point. The via4 nearest it carries
most of the macro's current, and current that crosses the macro from one
bar to the other on top. The previous grid read 2.16 mA on the one-cut
via4 at its worst SRAM bar (87%). Spread over the 12 via4 cuts that join
each SRAM's VDD bars, the macro's 6.6 mA is 0.55 mA a cut (22%). The
met4 bar itself reads 4.33 mA/um (64%) next to that point.

Turned macros
-------------

A turned SRAM (R90, R270, MXR90 or MYR90) has its met4 supply bars along
met5. ``flow/pdn.tcl`` finds each turned macro and its supply pin shapes
by query and lays a 1.6 um met5 strap on every bar, in VSS and VDD pairs
3.4 um apart as the bars are, from the west edge to the east one. The
strap is fed at both ends and meets every met2 strap on its way.

``flow/check_supply.tcl`` (``make flow-supply`` on the floorplan, and
part of ``make flow-checks``) reads every supply pin shape of every SRAM
on its top pin layer and fails unless a via of the pin's own net lands on
it. On a scratch floorplan with the nine SRAMs turned in five columns and
two rows (R90 and R270, 40 um gaps, the south-west slot empty), the grid
script without its turned section fails:

.. code-block:: text

   check_supply: FAIL u_coef_store/u_coef/u_macro (R90) vssd1 met4 (1937.76 825.10) to (2351.58 826.84): no via to VSS
   check_supply: FAIL 36 of 36 supply pin shapes on 9 macros are not joined to the grid

and the whole grid script passes, with one via4 array of 254 to 258
cuts along each bar:

.. code-block:: text

   check_supply: u_coef_store/u_coef/u_macro (R90) vssd1 met4 (1937.76 825.10) to (2351.58 826.84): vias 1, cuts 258
   check_supply: PASS 36 supply pin shapes on 9 macros, each joined to the grid of its net

On that floorplan, with 6 mW for each SRAM and no logic (its cells are not
placed), every shape of both nets is connected and the SRAMs see 6.0 to
13.7 mV on VDD and 5.9 to 13.0 mV on VSS, the middle columns the most.
The 3 by 3 floorplan passes too, with 6 to 8 via arrays of two cuts on
each SRAM's VDD and VSS bars.

Not checked
-----------

- ``signoff run signoff/ollerton_eca.toml --only ir --out
  build/signoff_ir`` reads the final database that the configuration
  names, and no routed database with this grid exists yet (``error run:
  files.odb: there is no file .../6_final.odb``). The drop of the next
  routed run is open.
- Detailed routing was not run. The met2 straps cover the cells under
  them, whose pins then have met1 alone to reach a via. On the placement
  of commit 7f0ce32, 3,210 cells with 5,301 signal pins lie partly under
  a strap. A placement blockage under each pair would keep them out, at
  the cost of about 24,000 um2 of rows (2.1% of the free area, and 6%
  of the rows of a 74.5 um gap). The router's ``pin_access`` gives the
  same figures with either grid on route 04's placement (680 unique cell
  patterns, 8 pins without an access point), so it does not see the
  straps above a cell, and these pins stay unchecked until detailed
  routing.
- The grid's own shapes were checked for connection (``check_power_grid``
  and the analysis) but not against the DRC deck, which needs a GDS.
- The SRAM current is drawn at one point per pin, so the via4 figure
  above is the analysis's, not the macro's.
- The turned floorplan was built by hand for these tests, with no
  placed logic, and its drop with the logic is open until that
  arrangement is placed.
