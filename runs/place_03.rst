Trial placement 03 (failed)
===========================

Place 03 tried to hold each lane beside its own macros, which place 02
showed as the cause of most of its overflow: the solver took H1 under
column 1, lane 0 landed at the north end of the west strip, and their
wires crossed the macros. The netlist, outline and settings were place
02's. Each lane got an exclusive fence (``odb::dbRegion_create`` with a
group of the lane's cells) made in ``macro_place.tcl``. No attempt reached
a legal placement, and the flow went back to place 02's arrangement.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Fences
     - What happened
   * - Lanes 0 to 2: H1 and N under their column with half of each gap,
       plus the top 25 um of band B. Lane 3: band B's lower 80 um and the
       south channel, macros included.
     - Global placement spread 5,426, 5,308 and 5,782 cells of lanes 0 to
       2 over the Q macro between the two boxes of their fence. Detailed
       placement stopped with ``DPL-0017 cannot place instance
       g_lane[0].u_lane/in_index[2]``.
   * - One rectangle each, clear of the macros: lanes 0 to 2 in H1 under
       their column, lane 3 in band B's lower 80 um. H1 widened to 149.2
       um and B narrowed to 203.6 um, for 57.7% to 64.0% in the fences.
     - The 306 port, scan-enable and repair buffers that the placer had
       put inside the fences belonged to no group, so the exclusive fences
       could only push them out, across the whole of H1:
       ``DPL-0036``, failed on 306 instances.
   * - As above, with every ungrouped cell added to the fence it stood in
       (868 cells) before detailed placement.
     - ``DPL-0017`` on ``g_lane[0].u_lane/product_carry[1][9]`` at the
       default reach. With a reach of 2,000 sites and 400 rows, every
       cell was legalized but moved up to 686.5 um, the wire length grew
       by 22%, and one cell (``g_lane[3].u_lane/sat_event``) was left
       outside its fence (``DPL-0033``).

Diagnosis
---------

The global placer kept the lanes' cells inside their fences only loosely
(in the first attempt, over a macro), so detailed placement had to move
many cells far, and every buffer added later must be put in a group by
hand before each detailed placement, here and in the clock tree and
routing stages too. The 22% growth of wire length would cost more than the
fences gain.

What was not tried
------------------

- Soft placement blockages over H1 under column 1, which would keep the
  solver out without binding the lanes.
- Moving the solver's working sets, the largest block of the solver, by a
  fence of their own in the west strip.
