Ollerton-ECA chip integration
=============================

Ollerton-ECA is one hard block, ``ollerton_eca``, on sky130hd. It holds
nine 512x32 SRAM macros, its own power grid up to met5, and two clocks.
The link port is on the west edge, the controller port on the north edge
at its west end, and the scan pins on the south edge. The block is
delivered twice: the base database, and the ECO database that takes the
kit's late update (see the ECO guide). Both have the same outline, pins
and pin order, so you can build the chip around either abstract.

Outlines
--------

The block has two abstracts. The specification's outline is 2,369.00 by
1,583.04 um (3,750,222 um2), and the block does not route on it: release
1.1 was built there and is not signed off. The derivative outline is
2,593.48 by 1,732.64 um (4,493,567 um2, 19.8% larger, the same 3:2
aspect), on which the netlist's global route leaves no overflow (the
plan, section Derivative outline). The derivative is a proposal to the
chip team, and the block is built on it by default; ``make
ECA_OUTLINE=spec`` builds the specification's outline.

Only the free area grows. The macros keep their 3 by 3 arrangement and
orientations, and every pin keeps its edge, layer and order. The
controller pins move up with the north edge, the regressor bus and the
core clock and reset move up by half the height change so that they stay
centred, and the readout and scan pins stay where they are. The supply
pins are the met5 strap ends on the west and east edges, 28 of each net
on the derivative (24 VDD and 26 VSS on the specification's outline), and
the east ones move out with the east edge by 224.48 um.

.. include:: integration_pin_moves.rst

``make pin-moves`` writes this table from the two floorplans' pin orders.
The ``lnk_rx`` group holds ``rst_n`` and ``clk`` between the two halves
of the regressor bus.

Hand-off views
--------------

``make handoff`` writes the views of each database into
``build/handoff/base`` and ``build/handoff/eco`` and reads them back. The
views of release 1.1 are those of route 07 and ECO 06, both read back
without a miss (``runs/release_1_1.rst``). The base views of close 05
(route 09 after the closure stage, the fourth freeze's base level on the
derivative) were written and read back without a miss (``make
handoff-base`` with the files of 5bc0d57; route 09's before it, at
bec2e52). No database is signed off; the open items are in the
project's README.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ollerton_eca.gds``
     - layout with the SRAM macros merged
   * - ``ollerton_eca.lef``
     - abstract: size, signal pins, supply pins and obstructions
   * - ``ollerton_eca_ss_100C_1v60.lib``, ``ollerton_eca_ff_n40C_1v95.lib``
     - timing models of the functional mode, with the clock tree's latency
   * - ``ollerton_eca.v``
     - netlist without fill, taps or decap
   * - ``ollerton_eca.ss_100C_1v60.spef``, ``ollerton_eca.ff_n40C_1v95.spef``
     - parasitics at max and min RC. The ECO database's are extracted with
       the late rules (met1 to met3 capacitance 12% up)
   * - ``ollerton_eca.func.sdc``, ``ollerton_eca.shift.sdc``
     - constraints of each mode, as the timer read them, with port delays
       referred to a register clock pin at the mean clock arrival

Each timing model is written by an OpenROAD session of its own, which
reads the standard-cell library and the SPEF of that corner alone, with the
SRAM's typical view. The session stops if any other library is loaded.
With both corners in one session, the fast model would get the slow clock
latency and clock-to-output delays, which hides hold misses at the chip
level.

``handoff/check_views.py`` fails when the views disagree with each other or
with the database: a pin missing, extra or of another direction, a pin
shape that differs from the database's, a bus range or port order that
differs between the netlist and the Liberty files, a size that differs
between the database, the LEF, the Liberty area and the GDS, an SDC port
that matches no pin, or a GDS pin label that is missing or outside its pin.
It also compares every delay arc (clock-to-output and clock tree path) of
the two timing models at each load of the slow table. It fails when an
arc is in one model only, or when at some load the slow delay is not more
than 1.25 times the fast one. ``make handoff-check`` runs it again on views
already built.

Link pin order
--------------

Every link pin is on met3 at the west edge, 1.0 um deep and 0.3 um wide.
The order from south to north on the derivative outline (route 09's
database, ``make pin-table``) is below; on the specification's outline
each group moves as the table of moves above gives. The readout port sits beside the
coefficient store in the south-west corner, and the regressor bus is split
around the core clock and reset at mid height.

.. include:: integration_pins.rst

The controller pins are on met2 at the north edge, from x = 19.86 um
(``ctl_clk``) to x = 77.82 um (``ctl_tx_data[7]``) at a pitch of 2.76 um.
The scan pins are on met2 at the south edge, from x = 19.86 um
(``scan_en``) to x = 107.26 um (``scan_out[8]``).

Port budgets
------------

Port delays count from the mean arrival of the clock at the block's
registers, so the clock insertion inside the block is part of the budget.
Every ``lnk_`` and ``ctl_`` input lands in a flop and every such output
leaves from a flop, beside the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, input and output (max, min)
     - Left inside the block
     - Driver and load assumed
   * - ``lnk_*``
     - ``clk``, 12.207 ns
     - 7.93 ns, 0 ns
     - 4.277 ns
     - ``sky130_fd_sc_hd__buf_2``, 20 fF
   * - ``ctl_rx_*``, ``ctl_tx_*``
     - ``ctl_clk``, 20 ns
     - 9.0 ns, 0 ns
     - 11.0 ns
     - ``sky130_fd_sc_hd__buf_2``, 20 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``,
       ``rst_n``
     - ``clk``
     - 6.0 ns, 0 ns
     - 6.207 ns
     - ``sky130_fd_sc_hd__buf_2``, 20 fF
   * - ``scan_in[8]``, ``scan_out[8]``, ``ctl_rst_n``
     - ``ctl_clk``
     - 6.0 ns, 0 ns
     - 14.0 ns
     - ``sky130_fd_sc_hd__buf_2``, 20 fF

The link block must launch its inputs with its late deskew inside its
7.93 ns and capture the outputs early within the same budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk``
     - 81.92 MHz (12.207 ns), 20 MHz in scan shift
     - 0.37 ns, 0.05 ns
     - met3 at the middle of the west edge, the root of a tree over every
       core register and SRAM clock pin
   * - ``ctl_clk``
     - 50 MHz (20 ns), 20 MHz in scan shift
     - 0.6 ns, 0.05 ns
     - met2 at the west end of the north edge, asynchronous to ``clk``

You must not generate a phase relation between the two clocks. Every
crossing inside the block is synchronized, and the block's SDC bounds the
paths between the clocks to 12 ns and drops their hold checks.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Hold each low for at least
80 ns (7 ``clk`` and 4 ``ctl_clk`` cycles). ``rst_n`` is on the west edge
beside ``clk`` and ``ctl_rst_n`` on the north edge beside ``ctl_clk``.
Tie ``test_mode`` and ``scan_en`` low in functional use. With
``test_mode`` high the resets bypass their synchronizers for the tester.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V nominal
(1.60 V at the sign-off corner). The grid has met1 rails in every row,
pairs of met2 straps in the columns that no macro covers, and met5 straps
3.2 um wide across the whole block, 122.4 um apart per net, which join
each SRAM's met4 supply bars where they cross them. Each met5 strap ends
in a supply pin at the west and east edges, 3.4 um long. You feed the
block at these strap ends with met5 wires of the chip that reach the pins
from outside the outline: 28 ``VDD`` and 28 ``VSS`` pins on each edge of
the derivative, 24 and 26 on the specification's outline
(``signoff/ollerton_eca.power.NAME.toml`` lists their centres).

The block's static drop limit is 3% of 1.60 V (48 mV) per rail at
ss_100C_1v60, with every strap end held at the supply. The drop of the
chip's grid up to these pins comes on top of it, so the chip must budget
its own share separately.

Blockages and keep-outs
-----------------------

The abstract obstructs every layer from li1 to met5 over the whole
outline, so the chip routes nothing over the block. Signals inside the
block use met1 to met4, and met5 carries the block's power only. The chip
reaches the block only at its pins on the die edge: met3 on the west edge,
met2 on the north and south edges, and met5 for the supplies on the west
and east edges. Keep the chip's own cells and wires clear of the pins'
access on those layers.

Figures resting on the typical-only SRAM views
----------------------------------------------

The SRAM macros have timing at the typical corner only. The flow uses
that view at every corner, derated by 10% (late 1.10, early 0.90) where
the standard cells get 5%. These figures are therefore estimates:

* every setup and hold slack on a path into or out of a macro, at both
  corners, in both databases
* the hold and setup margins of the lanes' read-modify-write paths and the
  readout path through the coefficient store
* the clock skew between the SRAM clock pins and the registers, since the
  macro's clock pin capacitance is typical
* the static drop, which assumes 6 mW for each macro rather than a figure
  from its view

The port budgets above do not rest on the macros, because every port path
ends or starts at a flop beside its pin.
