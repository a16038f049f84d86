Trial placement 04 (rejected)
=============================

Place 04 tested whether place 02's overflow came from the narrow north and
south channels. Each macro's port 0 (write data, address and mask, 47
pins) faces N or S in rows 1 and 3, and at 15.9 and 13.6 um those
channels hold only about 23 met3 tracks. The netlist and settings were
place 02's (RTL 66123be, flow 829a6ee). Only the channel widths changed,
given to ``flow/macro_place.tcl`` through its ``ECA_CHANNEL_*`` variables
(north 32, B 172, V1 50, V2 50, V3 30 um), which after snapping to the
route tiles gave:

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - Place 02
     - Place 04
   * - west strip
     - 307.7
     - 267.7
   * - N
     - 15.9
     - 43.1
   * - H1
     - 122.0
     - 122.0
   * - B
     - 230.8
     - 176.4
   * - S
     - 13.6
     - 40.8
   * - V1, V2, V3
     - 40, 40, 10.1
     - 50.1, 49.7, 30.4

Timing and overflow are from ``flow/place_report.tcl`` (five global-route
rounds), as for place 02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 02
     - Place 04
   * - standard cells after placement
     - 102,682
     - 103,541
   * - setup WNS / TNS at ss, placement parasitics (ns)
     - +0.120 / 0.00
     - -1.439 / -26.23
   * - setup WNS / TNS at ss, global-route parasitics (ns)
     - -0.852 / -101.6
     - -2.312 / -212.1
   * - hold WNS at ff (ns)
     - 0.053
     - 0.055
   * - global-route overflow, 5 rounds
     - 82,983
     - 127,707
   * - overflow listed over the macros
     - 22,636
     - 26,726

Diagnosis
---------

The wider channels made things worse. The picture shows why: the solver
(red) took the new room in N, S and the V channels as well as H1, and the
lanes were pushed further from their macros (lane 0 to the north-west
corner, lane 3 to the east edge). The port-0 channels were not what
limited place 02. The global placer puts the 61,000 cells of the solver
wherever there is space, and lane nets then cross the macros. The
committed widths stay at place 02's values.

.. image:: place_04.png
   :width: 600

What was not tried
------------------

Keeping the solver out of H1 and the V channels (a region for the solver
in the west strip and band B) was not run, because place 03's fences
showed that every late buffer must then be put into a group by hand at
each stage.
