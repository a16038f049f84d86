Attempt 00 (the 3 by 3 arrangement as built)
============================================

Attempt 00 is the baseline against which every later placement attempt
is judged. It is route 04's global route after the clock tree and repair
(ORFS step ``5_1_grt``, ten rounds, commit d752239), with the macros in
the 3 by 3 grid of the plan and the solver along band 2|3. Route 04's
``5_1_grt.odb``, ``route.guide``, ``5_1_grt.log`` and ``congestion.rpt``
were copied into an empty build folder and measured by ``make
flow-attempt-report FLOW_THREADS=2`` at commit e85d90b. The report reads
the same files from the build folder of any attempt, so you run it after
``make flow-route`` has passed ``5_1_grt``, and it writes
``attempt_summary.txt``, the CSV tables and the two pictures to
``build/flow/reports/sky130hd/ollerton_eca/base/attempt``.

The channels are found from the placed macros and the core, with no
list of them in the script. The core less the macros is cut into
rectangles and named by position: the west, east, north and south
strips, a band between two macro rows (``band 1|2``, rows counted from
the north), a gap between two macros of a row (``gap r2 c1|c2``, columns
counted from the west) and an empty slot (``slot r1 c1``). On a copy of
this database with the macros moved to R90 and R270 in five columns and
two rows, the slot at the north-west came out as ``slot r1 c1`` beside
seven gaps, with no edit.

Overflow and track use
----------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow (log)
     - Over macros
     - Track use
   * - met1
     - 20,348
     - 16,425
     - 84.93%
   * - met2
     - 38,334
     - 25,872
     - 91.88%
   * - met3
     - 8,893
     - 3,682
     - 68.80%
   * - met4
     - 8,669
     - 4,322
     - 52.77%
   * - all
     - 76,244
     - 50,301
     - 77.75%

The overflow and track use per layer are the router's own table
(``GRT-0096``). The congestion report of the flow lists exactly 10,000
tiles of each direction, 33,468 of the 76,244, so it is cut. The report
therefore takes the overflow of each tile and layer from the gcell grid
that the router stores in the database, which adds to 76,203. A tile
whose centre lies on a macro counts as over the macros, and two thirds
of the overflow lies there: nets cross the macros on tiles that have no
free track, because the channels beside them are full.

.. code-block:: text

   overflow total: 76244
   congestion report overflow listed: 33468 of 76244
   overflow in the gcell grid, all layers: 76203
   overflow over macros: 50301

Channels
--------

Density is the cell area after scan, tree and repair (tap cells
included, each cell counted in the channel that holds its centre) over
the row area of the channel, so halos are left out. Crossing nets are
the nets whose guides run across a cut at right angles to the channel's
length, counted at every gcell boundary along it.

.. list-table::
   :header-rows: 1

   * - Channel
     - Size (um)
     - Density
     - Overflow
     - Crossing nets, middle / most
   * - west
     - 119.6 x 1,572.2
     - 85.9%
     - 16,331
     - 238 / 617
   * - north
     - 2,198.3 x 37.7
     - 24.2%
     - 62
     - 87 / 91
   * - band 1|2
     - 2,198.3 x 81.2
     - 79.1%
     - 4,500
     - 226 / 263
   * - band 2|3
     - 2,198.3 x 176.4
     - 63.1%
     - 2,799
     - 352 / 501
   * - gap r1 c1|c2
     - 74.5 x 416.5
     - 64.8%
     - 122
     - 164 / 195
   * - gap r1 c2|c3
     - 74.5 x 416.5
     - 60.2%
     - 491
     - 175 / 180
   * - gap r2 c1|c2
     - 74.5 x 416.5
     - 91.8%
     - 467
     - 173 / 207
   * - gap r2 c2|c3
     - 74.5 x 416.5
     - 67.1%
     - 287
     - 144 / 192
   * - gap r3 c1|c2
     - 74.5 x 416.5
     - 53.5%
     - 93
     - 117 / 186
   * - gap r3 c2|c3
     - 74.5 x 416.5
     - 57.9%
     - 287
     - 135 / 177
   * - south
     - 2,198.3 x 27.2
     - 20.7%
     - 168
     - 51 / 77
   * - east
     - 40.0 x 1,572.2
     - 71.6%
     - 295
     - 82 / 93

The west strip is the worst channel. It holds 16,331 of the overflow,
at 85.9% density, and 617 nets cross its cut at y = 1,214.4 um, beside
the row 1 macro of column 1, against about 390 vertical tracks on met2
and met4 in its 119.6 um before the power straps. Band 1|2 (79.1%), the
east strip (71.6%) and the gaps r2 c1|c2 (91.8%) and r2 c2|c3 (67.1%) are
also above the 65% that the plan allows.

.. image:: attempt_00.png
   :width: 600

The placement picture colours the cells by unit: the solver red, lanes 0
to 3 yellow, orange, lime and pink, the ingest green, the coefficient
store amber, core control purple, the controller port cyan, the clock
tree lavender and the top level grey.

.. image:: attempt_00_congestion.png
   :width: 600

The congestion map shows each overflowing gcell, summed over the four
layers, in five steps from green (1) to red (16 and more). Both pictures
were drawn at 900 by 600 pixels by ``flow/layout_image.py`` and
``flow/congestion_image.py`` from the report's own files
(``placement_boxes.csv``, ``overflow_tiles.csv``, ``channels.csv``),
which the report draws at 1,500 by 1,000.

Wire by unit
------------

Nets are counted against the unit of their driver. The tree's own
buffers are named after the clock net that they drive, so they are
counted as the clock tree and not by that name's unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Nets
     - Half-perimeter (m)
     - Routed (m)
     - Ratio
   * - u_solver
     - 21,807
     - 0.932
     - 1.567
     - 1.68
   * - top level
     - 4,300
     - 0.887
     - 1.388
     - 1.56
   * - lanes 0 to 3
     - 31,105
     - 1.224
     - 2.064
     - 1.69
   * - clock tree
     - 1,278
     - 0.239
     - 0.468
     - 1.96
   * - u_core_ctrl
     - 1,279
     - 0.114
     - 0.179
     - 1.57
   * - u_ingest
     - 1,403
     - 0.095
     - 0.148
     - 1.55
   * - controller port (u_ctl_port, u_ctl_cdc)
     - 1,314
     - 0.088
     - 0.141
     - 1.61
   * - u_coef_store
     - 442
     - 0.043
     - 0.060
     - 1.40
   * - all, reset synchronizers included
     - 62,944
     - 3.625
     - 6.020
     - 1.66

The routed total matches the router's own ``GRT-0018`` figure (6,019,801
um). The solver's nets and the 4,300 top-level nets (the buffers of
placement and repair on the buses between units, the port buffers and
the scan enable tree, at 206 um a net) carry about half of the wire.

Timing
------

Setup at ss is timed with the functional constraints and propagated
clocks on the global route's parasitics.

.. list-table::
   :header-rows: 1

   * - RC
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - kit
     - -3.114
     - -79.34
     - ``u_core_ctrl/phase[1]`` to ``u_core_ctrl/window_count[11]``
   * - met1 to met3 capacitance +12%
     - -4.147
     - -191.92
     - the same

The same database timed on placement parasitics gives -1.664 ns, which
is route 04's figure after the tree's repair, so the routed wires cost
about 1.45 ns on the same worst path.

Against place 16
----------------

Place 16 measured the same netlist with ``flow/place_report.tcl`` at the
end of placement, before the tree, with five rounds of its own global
route. Its strips and bands ran to the core's east edge, where the new
report gives the east strip its own channel, so the densities compare
closely but not exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 16 (placement)
     - Attempt 00 (after tree and repair)
   * - overflow, over macros
     - 31,149, 19,766
     - 76,244, 50,301
   * - track use, met1 / met2 / met3 / met4
     - 71.9 / 75.5 / 57.5 / 43.0%
     - 84.93 / 91.88 / 68.80 / 52.77%
   * - density, west / band 1|2 / band 2|3 / gap r2 c1|c2
     - 78.1 / 73.5 / 58.4 / 75.9%
     - 85.9 / 79.1 / 63.1 / 91.8%
   * - half-perimeter wire, routed wire
     - 2.97 m, 4.9 m
     - 3.63 m, 6.02 m
   * - setup WNS at ss, kit RC / +12%
     - -1.270 / -2.108 ns
     - -3.114 / -4.147 ns

Place 16's over-macro figure came from the congestion report, which
lists at most 10,000 tiles of each direction, so it may be low.

What was not checked
--------------------

- Only the 3 by 3 arrangement was measured on a real route. The turned
  arrangement was run through the whole report on a copy of this
  database with only the macros moved, which checks the channel names
  and rectangles but gives no meaningful figure. On that copy OpenROAD
  stopped in the global router's destructor in both of two runs
  (``free(): invalid pointer``, then a segmentation fault) after every
  file had been written, so make reported a failure. It was not seen in
  four runs on route 04's own database.
- With no guides in the database, the report reads ``route.guide`` for
  the wire and crossings and times on placement parasitics, because the
  router cannot estimate parasitics from a guide file (``GRT-0008``).
  That path was run once on a copy of this database with its guides
  removed (-1.664 ns, 6,019,657 um routed).
- The gcell grid gives 41 less overflow than the log (76,203 against
  76,244). The log's table is printed before the incremental route that
  follows power recovery, which is the likely cause, but it was not
  traced.
- A congestion report cut between two tiles cannot be told from a whole
  one. A cut inside a tile, a log without a complete ``GRT-0096`` table,
  or a log that does not show ``5_1_grt.odb`` written stops the report
  (``5_1_grt.log`` cut at line 149, 164 or 175 and ``congestion.rpt`` cut
  at 3 MB each gave a non-zero exit and no figures).
- No channel's free tracks are given. The database's gcell capacities
  are raw tracks with blockages counted as usage, so the 390 tracks of
  the west strip above are a hand count before the power straps.
- Hold, the ff corner, slew and capacitance are not in the report. The
  port delays of the constraints are referred to the mean clock arrival
  at the kit's RC and are not moved when the capacitance is raised.
