Attempts 01 to 04: the sized grid, the density caps and the measured adjustments
==================================================================================

These attempts keep the frozen netlist (route 05's synthesis of 9b0dde7),
the frozen outline and the 3 by 3 arrangement, and change what the
earlier trials measured: the power grid sized to its budget
(``runs/grid_01.rst``), placement density caps where the attempt report
showed one channel full beside an empty one, and the global-route layer
adjustments from the track trial (``runs/tracks_01.rst``). Each ran ORFS's
floorplan, placement, clock tree with its repair and global route (ten
rounds, ``make flow-grt``) at 4 threads in a build folder of its own, and
was read by ``make flow-attempt-report``. Attempt 00 is route 04's global
route read the same way (``runs/attempt_00.rst``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit and settings
     - Change against the one before
   * - 00
     - d752239 (route 04)
     - the previous grid, adjustments 0.25/0.20/0.10/0.10, north and south bands held to 25%
   * - 01
     - eabc33a
     - the sized grid (met2 strap pairs in the free columns, met5 at 122.4 um, no met4 straps)
   * - 02
     - 8ed649f's edge-band script, ``ECA_EDGE_BAND_DENSITY=40 ECA_WEST_STRIP_DENSITY=60``
     - the west strip held to 60% in global placement and the north and south bands raised to 40%
   * - 03
     - 8ed649f, ``ECA_EDGE_BAND_DENSITY=40 ECA_WEST_STRIP_DENSITY=60``
     - the measured adjustments (met1 0.10) and a placement blockage under each met2 strap pair
   * - 04
     - 8ed649f, ``ECA_EDGE_BAND_DENSITY=50 ECA_WEST_STRIP_DENSITY=60 ECA_BAND_DENSITY=68``
     - the two bands between macro rows held to 68% and the north and south bands raised to 50%

Attempt 02 ran from attempt 01's floorplan with the west-strip cap added
to ``flow/edge_bands.tcl`` in a scratch clone; 8ed649f holds the same
cap in the committed script.

RESULTS
