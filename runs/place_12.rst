Place 12 (the smaller solver, on its derived outline)
=====================================================

Place 12 places the RTL merged at 4f8b108: the lanes' product add moved
into the accumulate stage (place 10) and the solver cut by a quarter of
its area without a change of behaviour. The solver's MAC now sums each
part's two products in one Booth tree and keeps its sums resolved, the
register entries load through their own clock gates instead of an enable
multiplexer a bit, and the fetch ports select by one-hot terms. The unit
bench stays bit-exact and cycle-exact (6,807 cycles after launch), and
the top-level bench figures are unchanged (11, 6,849 and 4).

The flow ran ``make flow-outline`` and ``make flow-place-report`` at 6
threads, with the global-route settings of place 11 (0.25, 0.20, 0.10 and
0.10).

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place 10 (RTL 0000153)
     - Place 12 (RTL 4f8b108)
   * - solver, cells / um2
     - 29,894 / 269,471
     - 21,992 / 200,963
   * - lanes 0 to 3, cells / um2
     - 30,691 / 264,868
     - 30,691 / 264,868
   * - block, cells / um2
     - 65,029 / 591,724
     - 57,067 / 523,216
   * - die at 46%
     - 2,409.94 x 1,610.24 um (place 09's)
     - 2,365.32 x 1,580.32 um, 46.14%

The outline shrinks with the netlist, because it holds the standard
cells at 46% of the core less the macros, while the macros and the lanes
stay the same size. ``flow/outline.py`` again found no channel widths
within the limits: it plans the lanes' channels at 68.9% after scan and
band B at 70.6%. The west strip narrowed from 160.5 to 115.9 um and band B
from 211.8 to 176.4 um, and H1 widened from 73.1 to 81.2 um.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 11 on place 10's database
     - Place 12
     - Place 12, gaps beside rows 1 and 2 blocked
   * - setup WNS / TNS at ss, placement
     - +0.231 / 0.00 ns
     - -0.316 / -7.47 ns
     - -0.221 / -0.22 ns
   * - the same, met1-met3 capacitance +12%
     - -0.066 / -0.08 ns
     - -0.765 / -51.05 ns
     - -0.774 / -3.03 ns
   * - setup WNS / TNS at ss, global route
     - -0.448 / -5.79 ns
     - -1.697 / -301.22 ns
     - -1.264 / -63.85 ns
   * - the same, met1-met3 capacitance +12%
     - -0.883 / -113.99 ns
     - -2.355 / -533.46 ns
     - -2.115 / -315.09 ns
   * - global-route overflow (5 rounds)
     - 22,422
     - 43,958
     - 48,286
   * - of it over macros
     - 17,992
     - 21,221
     - 21,483
   * - track use, met1 / met2 / met3 / met4
     - 68.9% / 68.7% / 55.7% / 36.4%
     - 80.4% / 82.3% / 61.6% / 40.7%
     - 76.4% / 82.4% / 65.1% / 40.6%
   * - density, west strip / N / H1 / band B / S
     - 71.0% / 42.9% / 59.9% / 63.5% / 46.6% (place 09)
     - 75.3% / 62.8% / 68.8% / 58.3% / 48.2%
     - 79.0% / 74.3% / 71.0% / 65.2% / 70.8%

Every failing path is now the solver's. At placement the MAC's
accumulate (``partial_control`` to ``sum_part_re[39]``, -0.32 ns) and
the sequencer's operand select (``entry`` to the MAC's ``b_im``,
-0.25 ns) lead, and at global route the same select reads -1.70 ns,
followed by the sequencer's ``row_pending`` (-1.34 ns) and the
normalizer's writes into the pivot-row entries (-1.13 ns). The solver
gave up some of its unplaced margin for area (worst path 10.38 to
10.57 ns before placement).

The smaller netlist routes worse, not better. Its die lost 142,627 um2,
all of it from the channels, while the lanes and their crossing signals
stayed as they were, so H1 and the north channel went from 60% and 43%
to 69% and 63%.

The third column keeps cells out of the gaps beside rows 1 and 2
(``ECA_CHANNEL_BLOCKS = 1``, ``flow/channel_blocks.tcl``, which also
removes the 1,767 tap cells inside them, since detailed placement takes
a fixed cell in a blockage as off its rows). With nothing placed in those
gaps the overflow over the macros stayed at 21,483: the global router
still routes nets straight across macros beside empty gaps, while the
cells pushed out of the gaps raised every band's density. The blockages
are kept in the flow but off.

.. image:: place_12.png
   :width: 600

.. image:: place_12_congestion.png
   :width: 600

.. image:: place_12_gaps_congestion.png
   :width: 600

Other trials
------------

On place 10's netlist a uniform density (``PLACE_DENSITY`` 0.50, which the
placer raised to 0.57, the least it could reach, with
``GPL_ROUTABILITY_DRIVEN = 0``) evened the channels out at 45% to 63%,
improved placed setup to +0.587 ns (+0.147 ns at +12%) and -0.654 ns at
global route, and raised the overflow from 22,422 to 28,980 (19,444 over
macros). On place 12's netlist, placement without timing-driven passes
(``GPL_TIMING_DRIVEN = 0``) gave -3.507 ns of setup and 88,468 of
overflow at 95.3% / 85.8% / 71.4% / 45.6% track use, so the timing-driven
passes also shorten the wires that matter to the router here. With 0.15
reserved on met1 and met2, place 12's own database left 35,300. The lane
regions of place 11 on place 12's netlist left the rest of the design at
76.9% of its free area in the placer's view, put the west strip at 84.1%,
and gave 61,201 of overflow (21,832 over macros) and -1.786 ns of placed
setup.
OpenROAD's other global router (``global_route -use_cugr``) left
36,881 nets with overflow on place 12 and then stopped with a
segmentation fault while saving its guides. A ``dbGCellGrid`` of 20.7 or
41.4 um did not change the router's 6.9 um tiles.

As a calibration only, against the 46% that the outline must hold, the
same netlist was placed on an outline derived at 40%
(``flow/outline.py`` with its target changed in a scratch copy; die
2,418.68 x 1,615.68 um, within the locked cap). The channels placed at
50% to 63%, and global routing still left 17,473 of overflow (11,926 over
macros) at 64.7% / 66.6% / 51.0% / 33.2% track use. The crossings over
the macros are therefore not only a matter of density.

Clock tree on place 12
----------------------

``make flow-cts`` (8 threads) built the trees on place 12's database to
see the smaller solver's 67 clock gates through the tree builder. Each
gated net got a tree of its own (``CTS-0098``), and the gates' clock
pins sat far earlier than the registers of the main tree:

.. code-block:: text

   6.11 source latency u_core_ctrl/solver_launch$_DFF_PN0_/CLK ^
  -1.36 target latency u_solver/u_clock_gate/u_cell/CLK ^
   5.06 setup skew

Setup after the tree read -3.00 ns, and ``flow/cts_post.tcl``'s repair
left -1.56 ns with 1,597 hold buffers inserted and hold at +0.01 ns. The
link port registers' arrivals spread from 6.068 to 6.554 ns at ss after
``flow/cts_ports.tcl`` moved 73 of them. A clock path from the port to a lane register shows where the
insertion delay of about 6 ns at ss comes from: the root buffer, then a
chain of eleven ``delaybuf_*`` clkbuf_16 cells (3.0 ns) that the tree
builder put at the head of the register tree to match the gated
branches, then seven buffers of the register tree down to the leaf
(2.8 ns). The solver's
entry gates hang below the solver's own gate, so its branches are two
gates and two trees deep. With the constraints read as they stand, the
link outputs then miss by up to 4.67 ns (``lnk_rx_ready``), since their
registers are clocked 6 ns late. Both the chain and the nested gates are
open.

Detailed routing was not started. What is open is the same as after
place 11: a lane's cells are placed on both sides of its macros, and the
global router does not detour those nets around the macros even where
the gaps beside them are empty.
