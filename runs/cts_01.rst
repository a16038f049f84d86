Clock tree 01
=============

The tree was built three times on place 02's placed database (RTL 66123be),
each in about 3 minutes on 8 threads. The flow's ``clock_tree_synthesis``
builds the branches; ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl`` are
the project's own steps around it. The figures below are from the flow's
log, which times with placement parasitics at ss_100C_1v60 and
ff_n40C_1v95 after repair, and from ``flow/check_layout.tcl`` on the
tree database.

First build
-----------

The SRAM clock pins were taken off ``clk`` before the tree, because the
tree builder gives macros a tree of their own, and each was hung on the
nearest leaf net afterwards. The report of the worst path showed two
faults::

     2    0.375    2.808    2.113    2.113 ^ clk (in)
     2    0.086    0.204    1.066    3.179 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder puts its root buffer at the centre of the sinks, so the
port (driven by ``buf_2`` in the SDC) drove 0.375 pF of wire, with 2.8 ns
of slew. And the nearest "leaf" of two SRAM pins was a net between the
tree's delay buffers, up to 574 um away. Setup after repair was -1.94 ns
on the reset inputs, whose budget counts from the mean clock arrival.

Second build
------------

``cts_post.tcl`` now buffers each clock with a ``clkbuf_16`` at its pin,
and gives each SRAM clock pin a ``clkbuf_16`` of its own, fed from the
net that drives the nearest leaf buffer, so the SRAMs sit at leaf depth.
Setup after repair was +0.01 ns and hold +0.05 ns, but the link port
registers failed the 366 ps spread: the coefficient store's read-data
registers in the south-west corner arrived 0.53 ns after the mean.

Third build
-----------

``flow/cts_ports.tcl`` moves each link port register that is more than
0.2 ns from the mean arrival to a leaf within 800 um whose arrival is
nearer the mean (21 registers moved)::

    cts_ports: before: 267 port registers, slow arrival mean 5.421 min 5.268 max 5.956 ns, deviation 0.534 ns
    cts_ports: after: 267 port registers, slow arrival mean 5.419 min 5.268 max 5.701 ns, deviation 0.281 ns

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - First
     - Second
     - Third
   * - setup WNS at ss after repair (ns)
     - -1.94
     - +0.01
     - -0.20
   * - hold WNS at ff after repair (ns)
     - +0.05
     - +0.05
     - +0.05
   * - hold buffers
     - 1,178
     - 1,097
     - 1,105
   * - link port registers, deviation from mean at ss (ns)
     - not measured
     - 0.532
     - 0.277
   * - ``clk`` register insertion delay at ss, mean (min to max) (ns)
     - not measured
     - 5.171 (4.567 to 6.248)
     - 5.171 (4.567 to 6.248)
   * - SRAM clock pins against the register mean at ss (ns)
     - not measured
     - +0.696
     - +0.696
   * - ``ctl_clk`` insertion delay at ss, mean and skew (ns)
     - not measured
     - 1.687, 0.076
     - 1.687, 0.076

The third build is the one routed. Hold buffers are 1.37% of the cell
area (limit 8%).

What is left
------------

- The ``clk`` registers spread over 1.68 ns at ss (0.71 ns at ff),
  because the tree builder balances the four lane branches and the
  solver's branch (5,378 flops behind one clock gate, 11 levels) against
  the ungated registers only by 18 delay buffers. The clock gates see the
  clock about 4 ns before their registers, which leaves their enable
  paths 8 ns.
- The SRAM clock pins arrive 0.70 ns after the registers' mean at ss,
  since their buffers are fed up to 750 um from the pins.
