Route 10: the fifth freeze on the derivative outline
====================================================

Route 10 is the fifth RTL freeze (a9542ef) built from a clean clone of
a9542ef with ``make signoff-base FLOW_THREADS=12 SIGNOFF_JOBS=8`` on the
derivative outline. The flow's settings are route 09's. The flow took
about 2 h: synthesis 3 min, global placement 5 min 29 s, the tree
3 min 30 s, global route with its repairs 8 min 39 s, detailed routing
1 h 36 min 42 s (the main route 39 min), the final report 2 min. The
closure stage on it is close 06 (``runs/close_06.rst``), which the clone
ran with the files of 31d00d6.

Tree and global route
---------------------

- Port registers after the tree, on placement estimates: 267, mean
  5.436 ns at ss, from 5.271 to 5.635 ns (0.199 ns of deviation from the
  mean); none moved. 1,310 hold buffers from the tree's repair.
- Global route: no overflow, 5,447,536 um on 64,890 nets; met1 48.5% of
  its resources, met2 40.4%, met3 35.3%, met4 19.2%.
- Setup at ss after global route's repair: -0.046 ns with the kit's RC
  (-0.259 ns with met1 to met3 capacitance raised by 12%); hold +0.296 ns
  at ss and +0.069 ns at ff. The one setup miss is the new path from the
  ``rst_n`` pin to ``u_core_run_ctl_sync/stage1`` D:

.. code-block:: text

                             6.00   11.12 v input external delay
        1    0.01    0.08    0.07   11.19 v rst_n (in)
        2    0.01    0.04    0.22   11.41 v input306/X (sky130_fd_sc_hd__buf_8)
                     0.04    0.00   11.41 v u_core_run_ctl_sync/stage1$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
                            12.00   12.00   max_delay
                            -0.64   11.36   library setup time
                                    -0.05   slack (VIOLATED)

  The reset pin's input delay is referred to the mean clock arrival, so
  the 12 ns bound leaves 0.88 ns for the pin, its buffer and the flop's
  setup. The synchronizer's reset is tied high, and its scan flop with a
  reset (sdfrtp) needs 0.60 to 0.64 ns of setup where the one without
  (sdfxtp) needs 0.39 ns. The closure stage swaps such flops.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after each round
   * - main route, rounds 0 to 14
     - 67,716, 47,226, 43,829, 9,965, 3,192, 1,861, 820, 508, 371, 274,
       112, 51, 41, 41, 0
   * - antenna round 1 (187 faults, 503 diodes)
     - 9,842, 3,073, 2,431, 730, 443, 286, 207, 155, 129, 129, 93, 59,
       59, 1, 0
   * - antenna round 2 (34 faults, 149 diodes)
     - 2,249, 339, 296, 59, 50, 50, 1, 0
   * - antenna round 3 (9 faults, 57 diodes)
     - 638, 117, 82, 29, 29, 0
   * - antenna round 4 (4 faults, 38 diodes)
     - 285, 31, 8, 0
   * - antenna round 5 (4 faults, 44 diodes)
     - 97, 0

The flow's antenna check still counts 4 nets after the fifth round; the
closure stage repairs antennas again against the kit's rule.
