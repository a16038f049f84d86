Place 07 (the in-place RTL, and the synthesis script chosen by global route)
===========================================================================

Place 07 took the first RTL with the solver in place (the solver factors in
the lane macros, and the register working sets are gone) through
synthesis, placement and a five-round global route, three times. Runs a
and b compare ABC's two synthesis scripts on the same RTL and the same
outline (the first freeze's die, 2,458.24 x 1,642.88 um), so that the
script is chosen by track use and overflow, as the plan asks, and not by
cell count. Run c is the chosen script on the outline that
``flow/outline.py`` derives from its netlist at 46%. Every run used
``flow/place_report.tcl`` for its figures, at 4 or 5 threads.

Runs a and b: area script against speed script
----------------------------------------------

Both used the RTL of the commit that first factors in place (b9576f4,
before the later timing fixes) with the flow of d0dd25b plus the placer fix
of place 06 (``flow/gpl_pre.tcl``). Global placement converged in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - a: area script (``ABC_AREA = 1``)
     - b: speed script (``ABC_AREA = 0``)
   * - cells at synthesis
     - 80,304, 546,188 um2 (38.1% of the free area)
     - 64,286, 578,306 um2 (40.4%)
   * - of which the solver
     - 35,066, 237,036 um2
     - 29,333, 264,012 um2
   * - placed cells
     - 84,404, 688,604 um2
     - 67,039, 679,025 um2
   * - global-route overflow (5 rounds)
     - 329,611
     - 24,793
   * - track use, met1 / met2 / met3 / met4
     - 118.7% / 126.9% / 85.2% / 88.1%
     - 70.0% / 66.8% / 55.2% / 31.8%
   * - setup WNS at ss, placement
     - -9.031 ns (TNS -1,648.8)
     - -2.891 ns (TNS -493.8)
   * - setup WNS at ss, global route
     - -9.965 ns
     - -3.775 ns
   * - the same, met1-met3 capacitance +12%
     - -11.327 ns
     - -4.269 ns

The speed script gives 6% more cell area but a fifth fewer cells, and its
global route needs about half the tracks of the area script's. The area
script's worst paths were the complex MAC's Booth stage and its operand
select, 20 ns long before repair. The flow therefore maps with the speed
script from this run on (``flow/config.mk``). Both runs judged with the
same report script and layer adjustment of 0.2, so their figures compare
with each other but not with run c.

Run c: the speed script on the derived outline
----------------------------------------------

RTL of the merged in-place solver (66328fd, with the MAC operand and tap
correction paths shortened), flow as committed with this record
(``make flow-outline flow-place flow-place-report``, 5 threads).
``flow/outline.py`` derived a die of 2,405.80 x 1,607.52 um (3,867,372 um2,
under the cap of 4,038,600) at 45.94%, from 580,047 um2 of cells
(64,073 cells, solver 29,396). It reported every lane and band channel
over its limits (plan density up to 70.7% after scan), and it exits with
an error for that, after writing ``flow/outline.mk``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Size (um)
     - Density after placement
   * - west strip
     - 156.4 x 1,596.6
     - 62.9%
   * - N
     - 2,238.4 x 35.0
     - 47.5%
   * - H1
     - 2,238.4 x 73.1
     - 60.4%
   * - B
     - 2,238.4 x 211.8
     - 66.3%
   * - S
     - 2,238.4 x 27.2
     - 48.7%
   * - V1.1 to V2.3
     - 74.5 x 416.5
     - 24.0% to 58.8%
   * - V3
     - 40.0 x 1,534.5
     - 40.0%

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at ss
     - Same, met1-met3 +12%
     - Slew / capacitance misses
   * - placement
     - -1.944 / -115.43 ns
     - -2.468 / -204.68 ns
     - 215 / 0 (314 / 33 at +12%)
   * - global route (5 rounds)
     - -2.425 / -275.79 ns
     - -2.903 / -455.48 ns
     - 714 / 115 (1,162 / 217 at +12%)

Hold was +0.313 ns at ss and +0.057 ns at ff before the tree. Global
routing, with the layer adjustments of ``flow/grt_layers.tcl``, left
61,443 of overflow and used 88.3%, 87.3%, 69.3% and 50.5% of the met1 to
met4 tracks. Of the overflow, 21,564 lies over the macros, 1,512 in band
B and 1,478 in H1 (``runs/place_07_congestion.png``): nets are routed
across macros, whose met1 to met4 are blocked, because the channels
beside them are full. Every failing setup endpoint is in the solver's
sequencer: the shared bus's read address and lane select (-1.94 ns from
``phase[4]``), and the row, y and prefetch timers (-1.3 to -1.6 ns).

.. image:: place_07.png
   :width: 600

*Placement coloured by unit: the solver (red) fills band B and the south
half of the west strip, and lanes 0 to 2 sit in H1 and the north-west.*

.. image:: place_07_congestion.png
   :width: 600

*Global-route overflow in 20 um bins over the macros (blue).*

Outcome
-------

The speed script is taken. The in-place solver brings the overflow on the
first outline from 94,771 (route 01) to 24,793, but on the outline derived
at 46% the 3 by 3 grid still leaves 61,443, and its channel plan fails the
65% density and track budgets. Detailed routing was not started. The next
steps are a macro arrangement with wider logic regions, and the
sequencer's control paths registered a stage earlier.
