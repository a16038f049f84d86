Place 13 (write faces turned to the logic bands)
================================================

Place 13 tried the other orientation of every macro row on place 12's
netlist (RTL 4f8b108) and outline (7582908). In R0 a macro's south face
holds the write port and all of its read address but three bits, and
its north face holds the read data. Place 12 turns the read data to the
bands where the lanes sit, so each macro's write port (47 signals) wraps
around the macro. Place 13 turns the south faces to the lanes instead,
so only the read data, ``addr1[1:0]`` and ``csb1`` (35 signals) wrap:

.. code-block:: text

   macro_place: lane0_i  R0   at (121.44, 1123.36)
   macro_place: lane0_q  MX   at (121.44, 625.60)
   macro_place: coef     R180 at (121.44, 32.64)
   macro_place: lane3_i  MX   at (879.06, 32.64)

The coefficient store turned to R180, so its write port faces the solver
in band B and its read data runs along band S to the link strip. The run
used a scratch clone with ``flow/macro_place.tcl`` and ``flow/outline.py``
changed, and ORFS's floorplan and placement steps at 6 threads, then
``flow/place_report.tcl`` (5 global-route rounds).

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 12
     - Place 13
   * - setup WNS / TNS at ss, placement
     - -0.316 / -7.47 ns
     - -0.716 / -7.32 ns
   * - the same, met1-met3 capacitance +12%
     - -0.765 / -51.05 ns
     - -1.114 / -40.28 ns
   * - setup WNS / TNS at ss, global route
     - -1.697 / -301.22 ns
     - -1.583 / -328.07 ns
   * - global-route overflow
     - 43,958
     - 54,837
   * - of it over macros
     - 21,221
     - 21,709
   * - track use, met1 / met2 / met3 / met4
     - 80.4 / 82.3 / 61.6 / 40.7%
     - 85.3 / 83.6 / 63.5 / 41.1%
   * - density, west / N / H1 / B / S
     - 75.3 / 62.8 / 68.8 / 58.3 / 48.2%
     - 72.1 / 50.5 / 71.7 / 57.2 / 52.2%

The orientation was not taken. Fewer signals wrap, but the overflow over
the macros did not move, and H1, which now holds both write ports of
lanes 0 to 2, overflowed more (1,427 against 864). Of the 1,036 nets
whose guides cross a macro, 142 are the solver's lane bus between band B
and H1 (``bus_write_data``, ``bus_write_address``), 102 run from H1 to a
pin on a row-1 north face, 97 join cells in H1 and N, and 64 join cells
in band B and band S.

.. image:: place_13.png
   :width: 600

.. image:: place_13_congestion.png
   :width: 600

What the overflow is
--------------------

The global router was run again on place 13's database with every layer
adjustment at 0, so that it sees every free track:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Overflow
     - in channels
     - over macros
     - Track use, met1 / met2 / met3 / met4
     - Wirelength
   * - 5
     - 17,523
     - 2,821
     - 14,692
     - 65.8 / 62.3 / 53.8 / 34.3%
     - 5.22 m
   * - 30
     - 26,505
     - 1,529
     - 19,853
     - 76.0 / 78.5 / 54.0 / 33.4%
     - 6.27 m

With all tracks counted, the channels hold their own nets almost
without overflow, yet about 14,700 tile edges of routes still cross the
macros, and further rounds move overflow out of the channels and onto
the macros, with a fifth more wire. The guides of the 5-round run,
summed per channel against the raw track count, show why:

.. list-table::
   :header-rows: 1

   * - Channel
     - met1
     - met2
     - met3
     - met4
   * - H1
     - 116%
     - 78%
     - 92%
     - 10%
   * - band B
     - 99%
     - 70%
     - 74%
     - 18%
   * - N
     - 100%
     - 42%
     - 78%
     - 5%
   * - S
     - 93%
     - 46%
     - 75%
     - 4%
   * - west strip
     - 81%
     - 97%
     - 24%
     - 56%
   * - V1.2 (typical gap)
     - 55%
     - 104%
     - 23%
     - 82%

Every band is full along its length and every gap along its height. The
logic of a lane or of the solver is spread along a band 35 to 176 um
tall and 683 to 2,238 um long, so most of its wire runs along the band.
A net that has to cross a macro row needs horizontal track in a band to
reach a gap, and the router finds it cheaper to overflow the macro than
to take a full band. The figures are estimates from guide boxes (each
box counted as one wire along its length) and ignore the rails and
straps, so they read high, but they rank the channels as the overflow
does.
