Place 17 (arrangements other than the 3 by 3 grid)
==================================================

Place 17 tries macro arrangements different in kind from the 3 by 3 grid
on the frozen outline (2,369.00 x 1,583.04 um die, 45.81%) with the
netlist of the second freeze (57,068 cells). The channel plan scores each
arrangement, and the flow builds the one that ``ECA_ARRANGEMENT`` selects.
Each trial reused route 05's synthesized netlist (the same netlist as
route 04) and ran the flow's floorplan, placement, the tree with its
repair (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``) and ORFS's global
route (``make flow-grt``) at 4 threads in the build folder
``/var/cache/ollerton_eca_h_arr``. Every trial used the present
``flow/pdn.tcl``. The grid stays the default, because no turned
arrangement routed better.

Channel plan scores
-------------------

``flow/outline.py`` now takes an arrangement as data: macro slots, channel
rectangles, the pools of channels that each unit fills and the signals
that cross each channel. It scores density after scan against 65% per
pool and crossing signals against 70% of the free tracks. The free tracks
use the kit's heavier layer adjustments (0.6, 0.45, 0.2 and 0.15 on met1
to met4) and the present grid's share (30% of met1, 8 of 59 met2 tracks
and 6 of 29.5 met4 tracks under each strap pair), both parameters of the
script. The grid keeps the widths of the second freeze. The two turned
arrangements are searched on the site and tile grid.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Densest pool after scan
     - Largest crossing share
     - Channels over the limits
   * - ``grid``: 3 by 3, solver along band B
     - band B, 70.7%
     - S, 47 of 54 tracks (86%)
     - 12
   * - ``turned``: five turned columns by two rows, a lane in each column
     - solver, 64.4%
     - N over each lane column, 47 of 75 (62%)
     - none
   * - ``paired``: as turned, each lane's I and Q macros facing one gap
     - solver, 69.1%
     - N over each lane column, 47 of 75 (62%)
     - 9

The tables below are those that ``make flow-outline`` writes
(``channel_plan.rst``). In the two turned arrangements, column 1 holds the
coefficient store in row 2 and leaves row 1 empty as the slot for the
solver and core control, and the bands are cut into segments by column.

3 by 3 grid of the second freeze, R0, MX and MY, solver along band B (``grid``):

======  ================================  ========================================================================  ================  ===============  =======
Pool    Channels                          Units                                                                     After scan (um2)  Placeable (um2)  Density
======  ================================  ========================================================================  ================  ===============  =======
west    W                                 ingest, controller port, coefficient store, top and resets                50,587            182,282          27.8%
north   N                                 lanes 0-2 I write stages                                                  3,705             78,298           4.7%
lanes   H1 V1.1 V1.2 V2.1 V2.2 V3.1 V3.2  lanes 0-2 less write stages                                               209,449           307,964          68.0%
band B  B V1.3 V2.3 V3.3                  solver, core control, lane 3 less write stages, lanes 0-2 Q write stages  319,707           451,885          70.7%
south   S                                 lane 3 and coefficient write stages                                       3,705             54,795           6.8%
======  ================================  ========================================================================  ================  ===============  =======

=======  ==============  ===============  ======  ========================================
Channel  Size (um)       Placeable (um2)  Pool    Crossing / free tracks
=======  ==============  ===============  ======  ========================================
W        119.6 x 1572.2  182,282          west    W.1 69 / 212, W.2 126 / 212, W.3 0 / 212
N        2238.4 x 37.7   78,298           north   47 / 75 (62%)
H1       2238.4 x 81.2   169,623          lanes   109 / 162 (67%)
V1.1     74.5 x 416.5    27,208           lanes   47 / 132 (36%)
V1.2     74.5 x 416.5    27,208           lanes   87 / 132 (66%)
V2.1     74.5 x 416.5    27,208           lanes   47 / 132 (36%)
V2.2     74.5 x 416.5    27,208           lanes   87 / 132 (66%)
V3.1     40.0 x 416.5    14,754           lanes
V3.2     40.0 x 416.5    14,754           lanes
B        2238.4 x 176.4  382,715          band B  109 / 353 (31%)
V1.3     74.5 x 416.5    27,208           band B  94 / 132 (71%)
V2.3     74.5 x 416.5    27,208           band B  47 / 132 (36%)
V3.3     40.0 x 416.5    14,754           band B
S        2238.4 x 27.2   54,795           south   47 / 54 (86%)
=======  ==============  ===============  ======  ========================================

Five turned columns by two rows, a lane in each column, solver in the west slot (``turned``):

======  ======================  ==========================================================  ================  ===============  =======
Pool    Channels                Units                                                       After scan (um2)  Placeable (um2)  Density
======  ======================  ==========================================================  ================  ===============  =======
west    W S.1                   ingest, controller port, coefficient store, top and resets  50,587            80,686           62.7%
solver  slot N.1 H.1 V1.1 V1.2  solver, core control, coefficient write stage               243,015           377,479          64.4%
lane 0  V2.1 V2.2 H.2           lane 0 less write stages                                    72,797            115,351          63.1%
lane 1  V3.1 V3.2 H.3           lane 1 less write stages                                    70,935            115,351          61.5%
lane 2  V4.1 V4.2 H.4           lane 2 less write stages                                    65,717            115,351          57.0%
lane 3  V5.1 V5.2 H.5           lane 3 less write stages                                    74,222            118,218          62.8%
north   N.2 N.3 N.4 N.5         lanes 0-3 I write stages                                    4,940             65,570           7.5%
south   S.2 S.3 S.4 S.5         lanes 0-3 Q write stages                                    4,940             76,480           6.5%
======  ======================  ==========================================================  ================  ===============  =======

=======  =============  ===============  ======  ======================
Channel  Size (um)      Placeable (um2)  Pool    Crossing / free tracks
=======  =============  ===============  ======  ======================
W        41.9 x 1572.2  62,668           west    W.1 0 / 74, W.2 0 / 74
S.1      441.6 x 43.5   18,017           west
slot     416.5 x 683.1  284,538          solver
N.1      441.6 x 37.7   15,447           solver
H.1      441.6 x 124.7  52,683           solver  137 / 249 (55%)
V1.1     25.1 x 683.1   13,976           solver
V1.2     25.1 x 683.1   10,834           solver
V2.1     52.7 x 683.1   29,688           lane 0  47 / 93 (50%)
V2.2     52.7 x 683.1   29,688           lane 0  47 / 93 (50%)
H.2      469.2 x 124.7  55,976           lane 0  130 / 249 (52%)
V3.1     52.7 x 683.1   29,688           lane 1  47 / 93 (50%)
V3.2     52.7 x 683.1   29,688           lane 1  47 / 93 (50%)
H.3      469.2 x 124.7  55,976           lane 1  123 / 249 (49%)
V4.1     52.7 x 683.1   29,688           lane 2  47 / 93 (50%)
V4.2     52.7 x 683.1   29,688           lane 2  47 / 93 (50%)
H.4      469.2 x 124.7  55,976           lane 2  116 / 249 (46%)
V5.1     50.4 x 683.1   31,259           lane 3  47 / 89 (53%)
V5.2     50.4 x 683.1   31,259           lane 3  47 / 89 (53%)
H.5      466.9 x 124.7  55,701           lane 3
N.2      469.2 x 37.7   16,413           north   47 / 75 (62%)
N.3      469.2 x 37.7   16,413           north   47 / 75 (62%)
N.4      469.2 x 37.7   16,413           north   47 / 75 (62%)
N.5      466.9 x 37.7   16,332           north   47 / 75 (62%)
S.2      469.2 x 43.5   19,143           south   47 / 87 (54%)
S.3      469.2 x 43.5   19,143           south   47 / 87 (54%)
S.4      469.2 x 43.5   19,143           south   47 / 87 (54%)
S.5      466.9 x 43.5   19,050           south   47 / 87 (54%)
=======  =============  ===============  ======  ======================

Five turned columns by two rows, each lane's two macros facing one gap, solver in the west slot (``paired``):

=============  =========================  ==========================================================  ================  ===============  =======
Pool           Channels                   Units                                                       After scan (um2)  Placeable (um2)  Density
=============  =========================  ==========================================================  ================  ===============  =======
west           W S.1                      ingest, controller port, coefficient store, top and resets  50,587            80,404           62.9%
solver         slot N.1 H.1 V1.1 V1.2     solver, core control, coefficient write stage               243,015           351,604          69.1%
lanes 0 and 2  V2.1 V2.2 H.2 H.3          lanes 0 and 2 less write stages                             138,514           218,460          63.4%
lanes 1 and 3  V4.1 V4.2 H.4 H.5          lanes 1 and 3 less write stages                             145,157           219,009          66.3%
north          N.2 N.3 N.4 N.5 V3.1 V5.1  lanes 0 and 1 write stages                                  4,940             78,216           6.3%
south          S.2 S.3 S.4 S.5 V3.2 V5.2  lanes 2 and 3 write stages                                  4,940             89,166           5.5%
=============  =========================  ==========================================================  ================  ===============  =======

=======  =============  ===============  =============  ======================
Channel  Size (um)      Placeable (um2)  Pool           Crossing / free tracks
=======  =============  ===============  =============  ======================
W        41.9 x 1572.2  62,668           west           W.1 0 / 74, W.2 0 / 74
S.1      434.7 x 43.5   17,736           west
slot     416.5 x 683.1  284,538          solver
N.1      434.7 x 37.7   15,206           solver
H.1      434.7 x 124.7  51,860           solver         137 / 249 (55%)
V1.1     18.2 x 683.1   0                solver
V1.2     18.2 x 683.1   0                solver
V2.1     87.2 x 683.1   53,254           lanes 0 and 2  94 / 154 (61%)
V2.2     87.2 x 683.1   53,254           lanes 0 and 2  94 / 154 (61%)
H.2      503.7 x 124.7  60,091           lanes 0 and 2  130 / 249 (52%)
H.3      434.7 x 124.7  51,860           lanes 0 and 2  130 / 249 (52%)
V4.1     87.2 x 683.1   53,254           lanes 1 and 3  94 / 154 (61%)
V4.2     87.2 x 683.1   53,254           lanes 1 and 3  94 / 154 (61%)
H.4      503.7 x 124.7  60,091           lanes 1 and 3
H.5      439.3 x 124.7  52,408           lanes 1 and 3
N.2      503.7 x 37.7   17,619           north          47 / 75 (62%)
N.3      434.7 x 37.7   15,206           north          47 / 75 (62%)
N.4      503.7 x 37.7   17,619           north          47 / 75 (62%)
N.5      439.3 x 37.7   15,367           north          47 / 75 (62%)
V3.1     18.2 x 683.1   0                north
V5.1     22.8 x 683.1   12,405           north
S.2      503.7 x 43.5   20,551           south          47 / 87 (54%)
S.3      434.7 x 43.5   17,736           south          47 / 87 (54%)
S.4      503.7 x 43.5   20,551           south          47 / 87 (54%)
S.5      439.3 x 43.5   17,923           south          47 / 87 (54%)
V3.2     18.2 x 683.1   0                south
V5.2     22.8 x 683.1   12,405           south
=======  =============  ===============  =============  ======================

What was built
--------------

``ECA_ARRANGEMENT`` (``grid``, ``turned`` or ``paired``, default
``grid``) selects the columns and rows that ``flow/outline.mk`` gives
for each arrangement. ``flow/macro_place.tcl`` tries each turned
orientation on the instance and keeps the one that puts ``dout1[0]`` and
one address pin on the faces asked for:

.. list-table::
   :header-rows: 1

   * - Macro (turned)
     - Orientation
     - ``dout1`` (placed)
     - Read address
     - Write port
   * - lane I, row 1
     - R270
     - east face, y 1,009 to 1,396
     - ``addr1[6:2]`` south face, ``addr1[8:7]`` west face
     - ``din0`` west face, ``addr0[8:2]`` north face
   * - lane Q, row 2
     - MXR90
     - east face, y 192 to 579
     - ``addr1[6:2]`` north face, ``addr1[8:7]`` west face
     - ``din0`` west face, ``addr0[8:2]`` south face
   * - coefficient store
     - MYR90
     - west face, beside the link strip
     - south face
     - north face and the east face
   * - paired: lane Q, rows 1 and 2
     - MYR90, R90
     - west face, across the read gap from lane I
     - mirrored from lane I
     - east face, and north or south face

A turned macro is 683.1 um tall, exactly 99 route tiles, so the rule that
puts each top edge 0 to 1.6 um above a tile line puts the bottom edge
there as well. The long faces now face the lanes, so each west edge is
put 5.3 to 6.0 um above a tile line, which leaves at least 5.3 um of both
outer tiles free. The pins kept their places: the readout pins already
lie beside the store's read faces and the regressor bus beside the middle
band. The detailed placement improver is left out with turned macros,
because after a clean legalization it found 8,918 overlaps and 7,236
cells off their sites and stopped on ``bad optional access``.

``flow/check_placed.tcl`` and ``flow/check_targets.py`` check the
orientations and places of the selected arrangement. On the turned
placement both pass the macro checks with ``ECA_ARRANGEMENT=turned`` and
fail every macro with the grid's table (``lane0_i is R270 at column 2,
row 1 (grid: MX at 1, 1)``).

Supply pins of turned macros
----------------------------

With the present ``flow/pdn.tcl`` no stopgap was needed to reach a
routing score, and none was used. pdngen gave one warning (``PDN-0110 No
via inserted between met4 and met5``), but the turned bars meet the met5
straps only by chance. The power-grid check of the turned floorplan and
placement:

.. code-block:: text

   check_placed: pass check_power_grid VDD
   ...
   [WARNING PSM-0039] Unconnected instance g_lane\[0\].u_lane/u_acc_q/u_macro/vssd1 at location (697.250um, 390.510um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   check_placed: FAIL check_power_grid VSS: PSM-0069

Every turned macro's ``vccd1`` connects and none of the nine ``vssd1``
pins does, so a turned floorplan fails CI's supply check until the macro
grid lays a met5 strap on every turned bar.

Trials at global route
----------------------

Trial A is the turned arrangement as the plan scores it, with the flow's
settings unchanged. Trials B and D hold units with placement regions
after what A showed (below), and trial C is the paired arrangement. The
grid's column is route 04 (its tree, repair and global route), with the
placed figures of place 16. The grid's setup after global route was
measured on route 04's database by the same script outside the flow,
which gives trial A's in-flow figures exactly. Setup is at ss with propagated clocks, on
placement parasitics and then on global-route parasitics, with the kit's
RC and with met1 to met3 capacitance raised by 12%. Wire by unit and
density come from ``flow/arrangement_report.tcl`` on each database.

Trial A ran with the flow files of ce28309 before they were committed
(the region code that came with them was not used). The others ran at
the commits named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid (place 16, route 04)
     - A: turned
     - B: turned, lane and solver regions
     - C: paired
     - D: turned, solver region
   * - commit and settings
     - d752239
     - ce28309, ``ECA_ARRANGEMENT=turned``
     - 6378ac4, ``turned``, ``ECA_UNIT_REGIONS=1 ECA_EDGE_BAND_DENSITY=100``
     - 6378ac4, ``paired``
     - 1639c77, ``turned``, ``ECA_UNIT_REGIONS=solver``
   * - placed half-perimeter wire
     - 2.97 m (2.99 m on route 05's placement)
     - 3.41 m
     - 3.67 m
     - 3.46 m
     - 3.75 m
   * - setup at placement, kit / +12%
     - +0.279 / -0.240 ns
     - -1.098 / -1.895 ns
     - -3.231 / -4.236 ns
     - -1.427 / -2.236 ns
     - -2.644 / -3.410 ns
   * - setup after the tree's repair, hold buffers
     - -1.66 ns, 1,055
     - -0.45 ns, 1,652
     - stopped in the tree's legalization (DPL-0036)
     - -2.31 ns, 1,766
     - -0.27 ns, 1,538
   * - link port registers, deviation from their mean arrival
     - 0.274 ns
     - 0.259 ns
     - n/a
     - 0.200 ns
     - 0.260 ns
   * - overflow after 10 rounds
     - 76,244
     - 109,716
     - n/a
     - 116,615
     - 123,151
   * - overflow, met1 / met2 / met3 / met4
     - 20,348 / 38,334 / 8,893 / 8,669
     - 47,624 / 41,763 / 12,985 / 7,344
     - n/a
     - 58,975 / 31,706 / 20,331 / 5,603
     - 48,069 / 53,941 / 10,756 / 10,385
   * - track use, met1 / met2 / met3 / met4
     - 84.9 / 91.9 / 68.8 / 52.8%
     - 98.7 / 94.8 / 65.3 / 64.3%
     - n/a
     - 104.0 / 90.1 / 71.6 / 59.4%
     - 100.0 / 103.4 / 70.5 / 71.7%
   * - over macros, of the 20,000 edges listed
     - 22,445 of 33,468
     - 25,809 of 30,802
     - n/a
     - 27,684 of 34,272
     - 23,539 of 30,740
   * - wire at global route (half-perimeter after the tree)
     - 6.02 m (3.63 m)
     - 6.31 m (3.87 m)
     - n/a
     - 6.41 m (3.91 m)
     - 6.67 m (4.07 m)
   * - setup after global route, kit / +12%
     - -3.114 / -4.147 ns
     - -2.254 / -2.858 ns
     - n/a
     - -4.146 / -5.327 ns
     - -1.480 / -2.204 ns

What overflows in the turned arrangement
----------------------------------------

The congestion map of trial A shows overflow spread over every macro
rather than in one channel. The congestion report lists 20,000 edges (it
stops there), which hold 30,802 of the 109,716: 25,809 of them lie over
macros, and the largest channel figures are the west strip (684) and the
middle band under column 2 (675). As in place 16, each edge over a macro
is a net segment on a tile with no track, so the channels around it are
full and the router cut across.

The guides of trial A cross macros on 1,746 nets. Sorted by the units
that each net joins:

.. list-table::
   :header-rows: 1

   * - Nets
     - Macro tiles crossed
     - Driver and loads
   * - 709
     - 42,450
     - a lane's own nets (lane 0: 267, lanes 1 to 3: 132 to 161)
   * - 142
     - 9,127
     - top-level cells to the solver (the OR of the lanes' read returns, placement buffers on solver nets)
   * - 277
     - 16,922
     - top-level cells to the lanes (broadcast, solver bus and their buffers)
   * - 78
     - 4,304
     - clock nets

A lane's own nets cross its macros because its pins lie on both long
faces. Turned R270, the I macro has ``dout1`` on its east face at y 1,009
to 1,396, but ``din0``, ``addr0[1:0]`` and ``addr1[8:7]`` on its west
face, and the Q macro's ``dout1`` sits at y 192 to 579, about 800 um
below the I macro's. The lane's capture, MAC and write stages therefore
spread along the whole 1,366 um column and onto both sides of it, where
in the grid both macros turn their read data to H1 from 81 um apart.
The placer also used the empty slot for lane 0 (32% of its cells), and
core control and the controller logic spread over the gaps of row 1. By
the driver's unit the placed half-perimeter wire grew from 2.99 m on
route 05's placement (measured the same way) to 3.41 m: the lanes from 1.06 m to 1.34 m, the top level's buffers from
0.81 m to 0.93 m and core control from 0.05 m to 0.10 m, while the solver
in its slot fell from 0.90 m to 0.88 m. Global route then needed 6.31 m
against route 04's 6.02 m, with 98.7% of met1 and 94.8% of met2 in use.

The worst path after global route runs inside the solver's MAC
(``u_solver/u_cmac/partial_control[35]`` to ``g_set[1].sum_part_im[39]``,
-2.25 ns): a buf_12 drives 48 loads, and the cells after it switch with
1.0 to 1.2 ns transitions on wires detoured in the full slot.

Fixes tried
-----------

Trial B holds every lane to the gap east of its column, the band segment
under it and the north and south segments over it, and the solver with
core control to the slot, the band below it, the gap beside it and the
north segment. Global placement first stopped with lane 0's region
counted at 304%, twice. It counts a partial blockage in full against
every region whose bounding box touches it: the extra fixed area was
140,895 um2, 75% of both edge bands, with the region's boxes overlapping
and again with them apart, so B ran without the edge bands (the boxes
were kept apart as well). A region must also hold the macros inside its bounding
box, or the placer puts cells over them (9,627 solver cells over the
store). Held, the lanes stayed in their columns (59% to 64%) and the
solver in its pool (67%), but the top level's cells (ingest, controller
logic, the store's logic and the port and repair buffers) were left the
west strip and the band below the store, which reached 75%. Placed wire
rose to 3.67 m, setup at placement to -3.231 ns, and after the tree the
legalizer could place 28 ingest flops nowhere within its reach:

.. code-block:: text

   [INFO DPL-0035]  u_ingest/port_data\[44\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

Trial C, the paired arrangement, puts each lane's two read faces across
one gap, as H1 does in the grid. Its placed wire (3.46 m) was no shorter
than A's, because the placer put 61% of lane 0 in the empty slot and
spread the solver along the middle band (12%, 11% and 10% of it under
columns 1 to 3), and the read addresses and write ports of both macros
still face outward. The middle band overflowed most under column 2
(1,781), then under columns 4 and 3 (988 and 828), met1 needed 104% of
its tracks, and the worst path
ran from lane 2's normalizer to its read return (``normal_i[0]`` to
``bus_return[35]``, -4.15 ns).

Trial D holds only the solver and core control to their slot, so lane 0
keeps out of it, and starts the edge bands at the lane columns so that
the region's bounding box touches no band.

Held, the solver stayed in its slot (87% of it), but its own wire rose
from 0.88 m to 1.01 m in the denser slot, lane 0 left the slot but put
14% of its cells under the store, its wire did not fall (0.41 m), and
placed wire came to 3.75 m. Global route left 123,151, with
met1 and met2 both at or over 100%, and hold after global route fell to
-0.622 ns at ss and -0.637 ns at ff. Trial A, with nothing held, is the
best of the turned trials.

Pictures
--------

Trial A's placement: the solver (red) fills the slot and spills into the
band below it, lane 0 (yellow) runs from its column into the slot, and
lanes 1 to 3 fill the middle band under their columns and the gaps east
of them.

.. image:: place_17.png
   :width: 600

Trial A's congestion after global route (overflow in 20 um bins, from
dark green at 1 to red at 32 and more; macros in blue): the overflow lies
over every macro, most over the macros of lanes 0 and 1 in row 1 and at
the link strip beside the store.

.. image:: place_17_congestion.png
   :width: 600

Trial C's congestion: the overflow gathers over lane 0's I macro and the
middle band under columns 2 and 3, where the solver and lane 0 were
pushed.

.. image:: place_17_paired_congestion.png
   :width: 600

What it means
-------------

On this outline and netlist every turned arrangement needs more wire than
the grid, and the overflow follows the wire: placed wire 3.41 to 3.75 m
against 2.97 m, and 109,716 to 123,151 of overflow against 76,244. The
channel plan scored the turned arrangement within both limits, but it
counts only each unit's area and the signals planned to cross each
channel, not the wire of the units' own nets, which is most of the
demand (the lanes' and the solver's own nets carry 2.2 of the 3.4 m in
trial A). Turned, a lane's pins lie on both long faces of its macros and
its I and Q read data about 800 um apart, so its logic spreads along a
1,366 um column instead of meeting across an 81 um band, and the empty
slot draws lane cells unless it is held, while holding units pushes the
rest of the logic into strips that are already full. The grid therefore
stays the default. What is left for routing at this outline is the
measured track adjustments and the lighter power grid on the grid
arrangement, and then the third freeze's cut in crossing traffic.

What failed or went unchecked
-----------------------------

- No turned trial routed better than the grid, so ``ECA_ARRANGEMENT``
  stays ``grid`` by default and the grid's figures stand for route 04.
- Every turned macro's ``vssd1`` is unconnected with the present power
  grid (PSM-0069 on VSS), so CI's supply check fails on a turned
  floorplan until the macro grid lays met5 on the turned bars. Static IR
  drop of the turned macros was not measured.
- The congestion report stops at 20,000 edges, so the split of the
  overflow between macros and channels covers only the edges listed
  (30,802 of 109,716 in trial A).
- The channel plan's densities are estimates from the units' areas after
  scan. The placed densities differ: trial A's west strip held 73% at
  placement against 62.7% planned, because 9% of the solver and 6% of
  lane 0 spilled into it.
- The lane regions failed in the tree's legalization (DPL-0036 on
  ``u_ingest`` flops), so trial B has no global route.
- The turned macros' west-edge tile rule follows from the top-edge rule
  and was not tried against other offsets.
- Detailed routing, antenna repair and sign-off were not run on any
  trial, and the track adjustments remain the kit's heavier ones until
  the measured figures are read from ``flow/grt_layers.tcl``.
