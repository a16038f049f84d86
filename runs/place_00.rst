Trial placements 00
===================

These runs came before place 01, on the RTL of the first full synthesis
(before the solver timing pass), to settle the flow itself. They used the
first outline, a 2,510.22 x 1,678.24 um die computed from that netlist, and
4 threads. Their figures are not comparable with later runs, but each one
decided a setting that the flow keeps.

Synthesis settings
------------------

The same RTL was synthesized four ways and timed unplaced at
ss_100C_1v60 with no wires, which ranks the logic depth. The worst slack is
that of the ``clk`` group; the unbuffered reset net, which placement
repairs, is left out.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Yosys ABC pass
     - Adder map
     - Cells
     - Cells less buffers and ties
     - Area (um2)
     - Worst ``clk`` slack (ns)
   * - area
     - no (``-noabc``)
     - none
     - 122,615
     - 115,512
     - 736,743
     - +1.83
   * - delay
     - no (``-noabc``)
     - none
     - 79,152
     - 72,556
     - 687,187
     - -2.56
   * - area
     - no (``-noabc``)
     - stock full adders
     - 99,967
     - 92,812
     - 697,158
     - -2.29
   * - area
     - yes
     - none
     - 100,117
     - 93,529
     - 658,190
     - +1.93

The area script with no adder map is about 4 ns ahead of the others. With
Yosys's own ABC pass left in, it keeps that lead with 18% fewer cells and
11% less area than ``-noabc``, and stays under the specification's bar of
111,000 cells (1.5 times 74,000, buffers and ties aside). Place 01 used
the delay script instead, on the current RTL, and place 02 repeats the
comparison there.

Timing-driven placement
-----------------------

The same netlist (122,245 cells) was placed with and without
``GPL_TIMING_DRIVEN``. Without it the placer sized nothing for timing, and
``repair_design`` fixed only slews::

    timing placement: slow_setup_wns=-0.237 slow_setup_tns=-2.29 ...   (timing-driven)
    timing placement: slow_setup_wns=-9.183 slow_setup_tns=-18548.33 ... (not timing-driven)

The non-timing-driven run left ``nor2_1`` gates driving 40 fF at 1.2 ns of
slew in the normalizer. Global placement took 843 s timing-driven and 163 s
without, and the flow keeps it timing-driven.

Scan enable
-----------

In the first timing-driven run every scan flop's ``SCE`` was on
``scan_en`` from the floorplan on, a net of 10,725 pins. The placer's
virtual ``repair_design`` sat on it for over 40 minutes without finishing,
and the run was stopped. ``scan_replace.tcl`` now leaves the enables open
and ``scan_stitch.tcl`` drives them after global placement through one
``buf_8`` a chain and a ``buf_4`` for each 32 neighbouring flops. Global
placement then took 14 minutes and the later ``repair_design`` 50 s.

Other faults found
------------------

- ``buffer_ports`` put 288 ``clkdlybuf4s25_1`` delay buffers on the ports.
  ``BUFFER_PORTS_ARGS`` now names ``buf_4``.
- The placed check found 37,116 supply pins of cells added after the power
  grid (port, scan and repair buffers) on no net. ``global_connect.tcl``
  now runs after detailed placement, and the check then passed.
- Global routing for the report had not finished after 70 minutes of
  rip-up rounds; place 01 met the same problem. The report now stops
  after five rounds and leaves out the clock nets, which have no tree yet
  (place 02).

Checks shown to fail
--------------------

Each check was run once on a damaged copy of this run's placed database or
constraints (``build/flow_checks``), and failed with exit code 1:

.. list-table::
   :header-rows: 1

   * - Damage
     - Check
     - What it printed
   * - port ``lnk_rd_req`` misspelled in the constraints
     - ``check_placed.tcl``
     - ``FAIL ollerton_eca.func.sdc: [WARNING STA-0366] port 'lnk_rd_reqq' not found.``
   * - output delays of the link outputs removed
     - ``check_placed.tcl``
     - ``FAIL check_setup: Warning: There are 35 output ports missing set_output_delay.``
   * - one macro moved onto its neighbour
     - ``check_placed.tcl``
     - ``FAIL macros ...u_acc_i/u_macro and ...u_acc_q/u_macro overlap``
   * - one cell's ``VPWR`` disconnected
     - ``check_placed.tcl``
     - ``FAIL _137_/VPWR is not on a POWER net``
   * - coefficient macro turned to R0, one ``SCD`` cut in chain 3
     - ``check_targets.py``
     - ``FAIL coef is R0 at column 2, row 3`` and ``FAIL chain 3: 1182 flops from scan_in[3] to None``

The early sign-off run (``signoff run signoff/ollerton_eca.toml --early``)
passed its lock, placement, exceptions, constrained and sdc checks on this
run's placed database in about 2.5 minutes.
