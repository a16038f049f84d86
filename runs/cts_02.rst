Clock tree 02: SRAM clock pins and port registers on the third freeze
====================================================================

Attempt 05's tree (``runs/attempt_05.rst``) missed two of the clock
targets at ss on placement parasitics: the SRAM clock pins arrived 0.822
ns after the registers' mean, and the link port registers spread 0.462
ns from their own mean against 0.366 ns. Both trees below were built by
``make flow-cts FLOW_THREADS=3`` from the placed database of the
clean-checkout ``make signoff-base`` of 607cd02 (build
``/var/cache/ollerton_eca_h_clock``, stages 1 to 3 copied from
``/var/cache/ollerton_eca_rel12``) and measured by
``flow/check_layout.tcl`` on ``4_cts.odb``.

Causes
------

The tree builder puts the 71 clock gates on one tree and the 1,305
ungated registers on another (``clk_regs``), and its balancing put seven
delay buffers ahead of ``clk_regs``. The ungated registers therefore
arrive at 5.668 ns mean at ss, against 4.891 ns for the gated ones.
``flow/cts_post.tcl`` hung each SRAM clock pin at the depth of the
nearest ungated leaf, which made the SRAMs as late as those registers.
Its leaf search also counted the dummy load that the tree builder hangs
on most leaf nets as a branch, so it found 19 of the 96 leaves, and the
east macros were fed over 0.4 to 1 mm of wire with slews up to 1.1 ns.

``flow/cts_ports.tcl`` moved 141 of the 267 link port registers to one
leaf up to 800 um away (``clknet_leaf_99_clk_regs``, 154 sinks), which
then arrived at 6.11 to 6.19 ns and pulled the port registers' mean from
5.592 to 5.862 ns. The registers left on the west-edge leaves at 5.42 ns
(``u_ingest/port_data[38]``) then lay 0.462 ns from the mean.

Fix
---

- The leaf search counts dummy loads as leaf sinks, and a leaf takes at
  most four moved port registers within 300 um (fe768f7).
- Each SRAM clock pin is fed by a ``clkbuf_16`` chain from the ungated
  tree: a buffer beside the chosen tap, a repeater every 500 um and a
  buffer at the pin. The tap is the buffer or gate input of the ungated
  tree whose measured arrival, plus the chain's delay, comes nearest the
  registers' mean at both corners, and up to two rounds move a chain's
  tap by the measured error (4ad6f1e). Every SRAM pin is reached from
  the ``clk`` root through buffers only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Attempt 05's tree
     - Clock tree 02
   * - SRAM clock pins from the registers' mean, ss / ff
     - +0.822 / +0.338 ns
     - -0.029 / -0.004 ns
   * - insertion delay at ss, mean (range)
     - 4.997 ns (4.392 to 6.325)
     - 4.990 ns (4.388 to 6.047)
   * - skew with the registers, ss / ff
     - 1.933 / 0.816 ns
     - 1.658 / 0.663 ns
   * - link port registers from their mean, ss / ff (limit 0.366 ns)
     - 0.462 / 0.235 ns
     - 0.193 / 0.084 ns
   * - hold buffers
     - 2,095 (3.09%)
     - 1,286 (1.91%)
   * - worst slew on an SRAM clock buffer
     - 1.103 ns
     - 0.297 ns
   * - setup after the tree's repair, ss (TNS) / ff
     - -0.311 (-1.16) / +2.75 ns
     - -0.360 (-2.12) / +2.89 ns
   * - hold after the tree's repair, ss / ff
     - +0.14 / +0.02 ns
     - +0.13 / +0.04 ns
   * - SRAM read paths, setup at ss
     - +0.820 ns
     - +1.924 ns

The tree was built twice from the committed scripts, and the two
databases were byte-identical.

Global route
------------

The same build was taken through the flow's global route (``make
flow-grt FLOW_THREADS=3``, ten rounds) and read by ``flow/grt_post.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - Attempt 05's tree
     - Clock tree 02
   * - overflow
     - 51,594
     - 51,687
   * - setup at ss, kit RC / +12%
     - -1.654 / -2.523 ns
     - -1.574 / -2.387 ns
   * - hold at ss / ff, kit RC
     - -1.187 / -0.819 ns
     - -0.633 / -0.608 ns

Open
----

- Setup at ss lost 0.05 ns after the tree's repair, all on
  ``u_solver/u_cmac`` operand registers (11 endpoints against 6), whose
  clock latencies moved by under 4 ps. The worst path is 44 ps longer
  from wire load after legalization.
- The 0.78 ns between the gated and the ungated registers, from the
  tree builder's delay buffers ahead of ``clk_regs``, is most of the
  remaining 1.66 ns of skew.
- The chain's delay model was fitted to 18 trial chains on this
  placement (within 0.18 ns). Another placement may need it fitted
  again; the correction rounds cover part of that.
- No detailed route was run on this tree. Clock-pin slew at tt was not
  measured.
