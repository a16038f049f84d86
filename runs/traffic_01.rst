Traffic 01: signal groups across the channels of attempt 04
=============================================================

The third freeze must lower the crossing signals per free track, so this
record names the logical signal of every net that crosses a channel on
attempt 04's global route (``runs/attempt_01.rst``), the best so far with
41,528 of overflow after the tree and repair. Nothing in the RTL or the
flow's settings changed. ``flow/crossing_groups.py`` (``make flow-traffic``
with ``TRAFFIC_DB`` and ``TRAFFIC_ATTEMPT`` set to attempt 04's
``5_1_grt.odb`` and its attempt report, ``FLOW_THREADS=3``, at d74374f) reads the
database without writing it, rebuilds the attempt report's channels from
the placed macros and cuts each channel at its middle and at its densest
point by the report's rule. The script stops unless its net count at every
cut equals the report's, so the figures below are the same crossings that
``channel_table.csv`` counts.

Each crossing net is followed back through placement, repair and hold
buffers to the cell, macro pin or port that drives it, and forward to the
units, macro pins and ports that receive it. The group is the top-level
signal found in that buffer tree (``bus_write_data``, ``broadcast_word``,
``lane_return`` by its lane, ``bus_return`` after the merge), or else the
macro pin that the net reaches (a lane's ``din0``, ``addr0``, ``addr1``,
``csb0`` and so on, which are the write and read-address wraps), or else
the driving unit's own nets (the solver's split by its sub-units). Free
tracks are those of the channel plan (``flow/outline.py``), met1 and met3
across a band and met2 and met4 across a gap or strip, less the global-route
adjustments and the grid's share. The database's gcell grid cannot give
them, because it stores each tile's raw track count (20 or 21 on met1 over
a macro as well as in a channel).

Channel crossings
-----------------

Middle cut of every channel, nets by family, with the share of the
channel's free tracks in parentheses. The bands' middle cut is at the
centre macro column. The densest cuts are in ``crossing_families.csv``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Cut at (um)
     - Free tracks
     - Crossing nets
     - Lane bus
     - Lane return
     - Broadcast
     - Write wraps
     - Read address and data
     - Units' own nets
     - Clock and scan
     - Other
   * - west
     - y = 793.5
     - 312
     - 240 (77%)
     - 12 (4%)
     - 0
     - 0
     - 7 (2%)
     - 0
     - 181 (58%)
     - 17 (5%)
     - 23 (7%)
   * - north
     - x = 1221.3
     - 120
     - 86 (72%)
     - 17 (14%)
     - 0
     - 0
     - 0
     - 0
     - 64 (53%)
     - 5 (4%)
     - 0
   * - band 1|2
     - x = 1221.3
     - 258
     - 233 (90%)
     - 14 (5%)
     - 53 (21%)
     - 28 (11%)
     - 0
     - 33 (13%)
     - 85 (33%)
     - 16 (6%)
     - 4 (2%)
   * - band 2|3
     - x = 1221.3
     - 560
     - 506 (90%)
     - 26 (5%)
     - 1 (0%)
     - 0
     - 0
     - 15 (3%)
     - 415 (74%)
     - 46 (8%)
     - 3 (1%)
   * - gap r1 c1|c2
     - y = 1331.7
     - 194
     - 165 (85%)
     - 8 (4%)
     - 0
     - 0
     - 10 (5%)
     - 6 (3%)
     - 126 (65%)
     - 13 (7%)
     - 2 (1%)
   * - gap r1 c2|c3
     - y = 1331.7
     - 194
     - 167 (86%)
     - 3 (2%)
     - 0
     - 0
     - 10 (5%)
     - 9 (5%)
     - 134 (69%)
     - 9 (5%)
     - 2 (1%)
   * - gap r2 c1|c2
     - y = 834.9
     - 194
     - 224 (115%)
     - 8 (4%)
     - 27 (14%)
     - 0
     - 9 (5%)
     - 7 (4%)
     - 131 (68%)
     - 36 (19%)
     - 6 (3%)
   * - gap r2 c2|c3
     - y = 834.9
     - 194
     - 168 (87%)
     - 11 (6%)
     - 29 (15%)
     - 7 (4%)
     - 9 (5%)
     - 22 (11%)
     - 71 (37%)
     - 17 (9%)
     - 2 (1%)
   * - gap r3 c1|c2
     - y = 241.5
     - 194
     - 118 (61%)
     - 10 (5%)
     - 0
     - 0
     - 5 (3%)
     - 0
     - 81 (42%)
     - 18 (9%)
     - 4 (2%)
   * - gap r3 c2|c3
     - y = 241.5
     - 194
     - 192 (99%)
     - 10 (5%)
     - 0
     - 0
     - 10 (5%)
     - 9 (5%)
     - 144 (74%)
     - 18 (9%)
     - 1 (1%)
   * - south
     - x = 1221.3
     - 86
     - 49 (57%)
     - 5 (6%)
     - 0
     - 0
     - 6 (7%)
     - 2 (2%)
     - 31 (36%)
     - 5 (6%)
     - 0
   * - east
     - y = 793.5
     - 104
     - 72 (69%)
     - 1 (1%)
     - 0
     - 9 (9%)
     - 1 (1%)
     - 6 (6%)
     - 48 (46%)
     - 7 (7%)
     - 0

The densest cut of each gap beside row 2 lies at its end, against a band
(240 nets at y = 1028.1 um and 234 at y = 634.8 um, 124% and 121% of the
194 free tracks). There lanes 0 and 1 (gap r2 c1|c2) and the solver's
MAC with lanes 2 and 3 (gap r2 c2|c3) fill the gap with their own nets. The leading groups at the cuts that matter most are:

.. list-table::
   :header-rows: 1

   * - Cut
     - Leading groups (nets, share of free tracks)
   * - gap r2 c1|c2, y = 834.9 um
     - solver's own nets 120 (62%, ``u_rsqrt`` 57 of them), clock tree 29 (15%), ``bus_return`` 25 (13%), lane 1 ``addr0`` 8, lane 0 ``addr1`` 7, ``bus_write_data`` 4
   * - gap r2 c2|c3, y = 834.9 um
     - lane 2's own nets 46 (24%), ``lane_return`` of lane 3 28 (14%), lane 3's own nets 16 (8%), lane 2 ``addr1`` 13 (7%), clock tree 13, lane 1 ``addr1`` 9, ``u_rsqrt`` 9, lane 2 ``addr0`` 8, ``bus_read_address`` 6
   * - band 1|2, x = 1221.3 um
     - lane 1's own nets 58 (22%), ``lane_return`` 53 (21%, lane 2 23, lane 3 11, lane 1 10, lane 0 9), lane 1 ``dout1`` 29 (11%), ``broadcast_word`` and ``broadcast_index`` 28 (11%), ``u_rsqrt`` 25 (10%), ``bus_read_address`` 10
   * - band 2|3, x = 1221.3 um
     - solver's own nets 398 (71%, ``u_norm`` 74, ``u_rsqrt`` 33, ``u_seq`` 17 and ``u_cmac`` 8 of them), clock tree 35 (6%), ``bus_write_data`` 20 (4%), lane 3 ``dout1`` 15 (3%)

Over the macros
---------------

Every gcell whose centre lies on a macro and whose usage exceeds its
capacity on a layer (30,747 tiles and layers, 33,823 of overflow, as the
attempt report gives) has its overflow shared equally among the nets with
a guide on that tile and layer. Shares of each macro's overflow by family:

.. list-table::
   :header-rows: 1

   * - Macro
     - Overflow over it
     - Lane bus
     - Lane return
     - Broadcast
     - Write wraps
     - Read address and data
     - Units' own nets
     - Clock and scan
     - Other
   * - lane 0 I, row 1 column 1
     - 2,171
     - 0%
     - 0%
     - 0%
     - 0%
     - 3%
     - 88%
     - 8%
     - 1%
   * - lane 1 I, row 1 column 2
     - 3,854
     - 12%
     - 1%
     - 0%
     - 0%
     - 1%
     - 76%
     - 7%
     - 3%
   * - lane 2 I, row 1 column 3
     - 1,898
     - 0%
     - 0%
     - 0%
     - 0%
     - 2%
     - 94%
     - 3%
     - 1%
   * - lane 0 Q, row 2 column 1
     - 2,324
     - 35%
     - 14%
     - 1%
     - 0%
     - 9%
     - 4%
     - 8%
     - 28%
   * - lane 1 Q, row 2 column 2 (centre)
     - 9,453
     - 19%
     - 38%
     - 1%
     - 10%
     - 3%
     - 21%
     - 8%
     - 0%
   * - lane 2 Q, row 2 column 3
     - 1,095
     - 23%
     - 0%
     - 0%
     - 2%
     - 8%
     - 63%
     - 3%
     - 0%
   * - coefficient store, row 3 column 1
     - 2,288
     - 2%
     - 0%
     - 0%
     - 16%
     - 0%
     - 48%
     - 27%
     - 7%
   * - lane 3 I, row 3 column 2
     - 5,225
     - 22%
     - 0%
     - 0%
     - 1%
     - 3%
     - 67%
     - 7%
     - 0%
   * - lane 3 Q, row 3 column 3
     - 5,515
     - 5%
     - 0%
     - 0%
     - 0%
     - 1%
     - 92%
     - 2%
     - 0%

Over the centre macro (lane 1 Q, 9,453) the leading groups are
``lane_return`` of lane 3 (1,796, 19%) and of lane 2 (960, 10%), lane 1's
own nets (973, 10%), lane 1's ``din0`` wrap (937, 10%), ``bus_write_data``
(799, 8%), ``bus_return`` (771, 8%), ``bus_write_address`` (497, 5%) and
``u_rsqrt`` (504, 5%). Over all nine macros the units' own nets take 57%
(lane 3 5,435, solver 5,179, lane 1 3,892), the lane bus 14%
(``bus_write_data`` alone 2,811, the largest group between units), the
lane return 12%, clock and scan 8%, the wraps 4%, read address and data 3%
and the broadcast 0.4%.

What the figures say
--------------------

The lane return is the group to move first. Of the 42 top-level ``or4``
cells that merge the four ``lane_return`` buses into ``bus_return``, 26 are
placed in gap r2 c1|c2 (x 824 to 874 um, y 881 to 1044 um) and 14 at the
foot of band 1|2 above the centre macro, beside the read faces of lanes 0
to 2, while the solver sits in band 2|3. Lane 3's return climbs past row 2
to the merge and the merged bus comes back down, so 41 bits cross row 2
twice. Together they take 38% of the overflow over the centre macro, 21%
of band 1|2's free tracks at the centre column and 14% to 15% of each gap
beside row 2. A return merged beside the solver, or passed from lane to
lane so that one 41-bit bus crosses each macro row, removes one of the two
crossings.

The solver's write data comes next. ``bus_write_data`` (36 bits to all
four lanes) is the largest single group between units over the macros,
20% of the overflow over lane 3's I macro and 8% over the centre. Lanes 0
to 2 register its I half (``solver_write_i``) at their I macros' write face
in the north band and its Q half (``solver_write_q``) in band 2|3, so the I
half crosses rows 2 and 1 from the solver and then runs along the north
band (17 nets, 14% of its tracks at the centre column). The broadcast is
11% of band 1|2 at the centre column and almost nothing over the macros,
and the wraps are at most 5% of any cut, so neither is a first target.
The largest wrap figure is lane 1's ``din0`` over the centre macro (10%
of its overflow), and part of it may be pin access.

The units' own nets remain the largest share of every cut (33% to 74% of
the free tracks) and of the overflow over the macros. The inter-unit and
macro-pin groups take 29% of gap r2 c1|c2's free tracks, 41% of gap r2
c2|c3's and 51% of band 1|2's at the centre column, so narrowing them
cannot by itself bring every cut under the plan's 70%. ``u_rsqrt``
(1,183 cells, spread from x 829 to 1,472 um and y 607 to 1,050 um between
its 10th and 90th percentiles) alone takes 29% of gap r2 c1|c2, and the
solver's own nets fill band 2|3 at 71%. Those are placement matters (a
region for the reciprocal square root beside the MAC) rather than bus
widths, and the channel plan should score both before the freeze.

Not checked
-----------

- Only attempt 04's placement and global route were read, at two cuts per
  channel. Other placements move the own nets between channels.
- A route guide is a gcell-wide corridor, so the counts are nets across a
  cut, not wires on tracks, and a net that crosses a cut twice counts once.
- The overflow over a macro is shared equally among the nets on each tile.
  Which net pushed a tile over its capacity is not known, and the tiles
  along a macro's edge also hold the access to its own pins, so part of a
  wrap's share over its own macro (lane 1's ``din0``) may be pin access.
- Groups rest on the top-level net names that synthesis and the flow's
  buffers kept. A net into a register that drives a macro pin is named a
  wrap only when the register drives the pin directly or through buffers.
  The ``wmask0`` pins of the lane macros are tied, and their tie nets count
  as wraps (at most 4 nets at a cut).
- The lanes' own nets are not split further (multiplier, adders, port
  multiplexers), and the solver's only by sub-unit.
- The channel plan was not rerun with these figures, and no RTL change was
  scored.
- The script was seen to fail on a missing database (``crossing_groups:
  missing input``) and on attempt 04's database read with an earlier
  attempt's report (``west, middle cut: 240 nets, the attempt report
  counts 234``).
