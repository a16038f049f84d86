Place 14 (one-level clock gates), its clock tree, and the die cap
=================================================================

Place 14 places the RTL of 9b0dde7 on place 12's outline (7582908). Every
solver clock gate now takes ``clk`` with the solver's enable folded into
its own, so no gate clocks another, and the sequencer's issue arbitration
is written per slot, so sign-off's proof model of the mutants builds
without a combinational loop. Synthesis gave 57,068 cells and
525,125.6 um2 (place 12: 57,067 and 523,216.5), which is 46.30% of the
committed core less the macros, inside the half point that
``flow/check_targets.py`` allows, so the outline was kept. The flow ran
``make flow-synth`` at 8 threads, then ORFS's floorplan, placement and
clock-tree steps and ``flow/place_report.tcl`` at 6 and 8 threads in a
scratch clone.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 12 (RTL 4f8b108)
     - Place 14 (RTL 9b0dde7)
   * - setup WNS / TNS at ss, placement
     - -0.316 / -7.47 ns
     - +0.057 / 0.00 ns
   * - the same, met1-met3 capacitance +12%
     - -0.765 / -51.05 ns
     - -0.456 / -0.71 ns
   * - setup WNS / TNS at ss, global route
     - -1.697 / -301.22 ns
     - -0.872 / -5.49 ns
   * - the same, met1-met3 capacitance +12%
     - -2.355 / -533.46 ns
     - -1.491 / -59.71 ns
   * - hold WNS at ff, placement
     - +0.054 ns
     - +0.056 ns
   * - global-route overflow (5 rounds)
     - 43,958
     - 40,159
   * - of it over macros
     - 21,221
     - 21,300
   * - track use, met1 / met2 / met3 / met4
     - 80.4 / 82.3 / 61.6 / 40.7%
     - 76.1 / 78.0 / 61.1 / 39.9%
   * - density, west / N / H1 / B / S
     - 75.3 / 62.8 / 68.8 / 58.3 / 48.2%
     - 70.7 / 63.4 / 69.0 / 60.9 / 48.7%

Placed setup is met, which the start of detailed routing asks for
(within 5% of the period, 0.610 ns), but the overflow is not. At global route
the worst paths are lane 3's accumulate (``term_first[2]`` to
``low_i[14]``, -0.87 ns), the sequencer's operand select into the MAC
(``entry_mac_set`` to ``b_re[3]``, -0.74 ns) and lane 1's accumulate from
its read capture (-0.64 ns). Of the 798 nets whose guides cross a macro,
87 join lane cells in H1 and N (lane 1's product carry rows among them),
80 join band B and H1, 70 join lane 3's capture flops in band S to its
logic in band B, and about 50 are write wraps from H1 to a row-2 south
face.

.. image:: place_14.png
   :width: 600

.. image:: place_14_congestion.png
   :width: 600

Clock tree
----------

ORFS's clock-tree step with ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``
(8 threads) built the trees on place 14's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree on place 12
     - Tree on place 14
   * - delay buffers inserted to balance the trees
     - 53, eleven of them a chain at the register tree's head (3.0 ns)
     - 0
   * - setup skew against a clock gate
     - 5.06 ns (solver gate)
     - 4.60 ns (lane 3's gate)
   * - setup WNS after the tree, before / after ``cts_post.tcl``'s repair
     - -3.00 / -1.56 ns
     - -0.50 / +0.001 ns
   * - hold buffers
     - 1,597
     - 1,816 (+0.6% area)
   * - link port registers at ss, mean (lowest, highest)
     - 6.068 to 6.554 ns
     - 5.503 (5.163, 5.721) ns

.. code-block:: text

   Clock clk
      6.25 source latency g_lane[3].u_lane/in_valid$_DFF_PN0_/CLK ^
     -1.96 target latency g_lane[3].u_lane/u_clock_gate/u_cell/CLK ^
      0.37 clock uncertainty
     -0.05 CRPR
   --------------
      4.60 setup skew

The delay chain is gone, and the tree's repair needs 13 resized cells
where it needed 1,597 hold buffers and left -1.56 ns before. The
insertion delay is still about 6 ns at ss: a gate's clock pin is four
buffers from the root (1.96 ns), and each gated tree and the tree of the
ungated registers are balanced below that. The port registers stay
within 0.341 ns of their mean (limit 0.366 ns) on placement parasitics.
The setup skew against a gate is met with 4.07 ns to spare on lane 3's
enable, because the gate's latch takes its enable at the rising edge of
the next cycle.

Shift-mode reset
----------------

On the same tree, scan shift read -8.58 ns from ``rst_n`` through the
test-mode bypass to ``u_ctl_port/response[76]`` (a data pin). The
constraints bound a reset from its pin to 12 ns in both modes, the
locked ``max_delay_ns``, and the port's 6.0 ns input delay at the mean
clock arrival (4.85 ns) left 1.2 ns for a path that, through the bypass,
reaches every flop. Commit 340dcad set the bound to one shift period
(50 ns) in ``shift``; the clean run of ``make ci`` then failed sign-off's
``sdc`` check (``limits/shift: set_max_delay: 50 (at most 12)``), so that
change was taken back. The shift mode now holds ``rst_n`` and
``ctl_rst_n`` high by case analysis instead, as the tester does for the
whole shift (the interface specification, section Test, and the scan
shift testbench, which holds both high). Read again with OpenSTA on the
same database, the worst shift path of that group is a crossing at
+9.48 ns, and ``func`` is unchanged (+0.31 ns from ``rst_n`` to the
synchronizers' bypass multiplexers). ``signoff run --early`` passes
``sdc``, ``constrained`` and ``exceptions`` with it on place 15's
database.

Calibration on the die cap
--------------------------

To see how far the arrangement is from routing, place 14's netlist was
also placed, as a calibration only, on the largest outline that the
locked die cap allows: ``flow/outline.py`` with its target at 37% in a
scratch copy, die 2,454.56 x 1,640.16 um (4,025,871 um2 against the cap
of 4,038,600 um2), utilization 36.97%, west strip 209.8 um, N 40.4, H1
100.3, band B 198.2 and S 40.8 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - 46.30% (place 14)
     - 36.97% (die cap)
   * - setup WNS at ss, placement / global route
     - +0.057 / -0.872 ns
     - -0.822 / -1.728 ns
   * - global-route overflow (5 rounds)
     - 40,159
     - 18,367
   * - of it over macros
     - 21,300
     - 13,413
   * - track use, met1 / met2 / met3 / met4
     - 76.1 / 78.0 / 61.1 / 39.9%
     - 64.9 / 63.8 / 50.0 / 34.7%
   * - density, west / N / H1 / B / S
     - 70.7 / 63.4 / 69.0 / 60.9 / 48.7%
     - 61.7 / 49.1 / 52.3 / 43.7 / 37.7%

Even at the die cap, with every channel at or below 62%, global routing
leaves 18,367 of overflow, most of it in vertical runs over the macros
of rows 1 and 3, where lane cells above and below a macro row are joined
straight across it. Place 12's netlist on a 40% outline left about the same
(17,473), so below some 40% the overflow no longer falls with the free
area.

.. image:: place_14_cap.png
   :width: 600

.. image:: place_14_cap_congestion.png
   :width: 600
