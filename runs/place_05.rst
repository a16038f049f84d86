Place 05 (smaller working sets, to global route)
================================================

Place 05 took the RTL of commit d19cfbf, whose working-set entries each
have their own clock gate, through synthesis, placement, the tree step
and global routing, to see whether 4,825 fewer cells relieve the routing
shortage of route 01. The flow settings are those of d19cfbf, on 4
threads. Run a used them as committed. Run b repeated placement with
``GPL_ROUTABILITY_DRIVEN = 0`` from the same floorplan, because the
routability mode had diverged.

Synthesis gave 96,644 cells and 621,245 um2, which fill 43.36% of the
free core area of the frozen outline (route 01's netlist: 101,460 cells,
658,306 um2, 45.94%). ``check_placed.tcl``, ``check_targets.py`` and
``signoff run --early`` passed on run a's placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 01 (RTL 66123be)
     - Place 05a
     - Place 05b
   * - global placement stopped (divergence, reverted to)
     - iteration 730, overflow 0.190
     - iteration 688, overflow 0.187
     - iteration 448, overflow 0.185
   * - HPWL after detailed placement (um)
     - 4,728,133
     - 5,271,521
     - 4,293,762
   * - setup / hold after the tree step, placement parasitics (ns)
     - -0.20 / +0.05
     - -0.10 / +0.04
     - 0.00 / +0.05
   * - global-route wirelength (um)
     - 8,137,625
     - 8,861,214
     - 7,828,470
   * - met1 to met4 tracks in use
     - 85.38%
     - 95.62%
     - 83.05%
   * - global-route overflow after 10 rounds
     - 94,771
     - 161,803
     - 131,188

The router's final report of run b::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            324010        309445           95.50%             9 /  3 / 56740
    met2            298145        266810           89.49%             2 / 12 / 36737
    met3            225396        168450           74.74%            10 /  1 / 28274
    met4            142568         77560           54.40%             2 /  5 / 9437
    Total           990119        822265           83.05%            23 / 21 / 131188

``check_layout.tcl`` on run a's tree database (placement parasitics)
passed every check: 1,373 hold buffers (1.74% of the cell area), link
port registers within 0.187 ns of their mean at ss and 0.077 ns at ff,
``ctl_clk`` port registers within 0.039 ns. The 88 new entry gates left
the ``clk`` tree at 5.027 ns of mean insertion delay and 1.779 ns of skew
at ss (route 01: 5.171 and 1.681 ns).

The placer's log shows the same sequence in all three runs. Its first
timing-driven pass (at an overflow of 0.63) repaired the design and added
6.2% of cell area, and the second came at an overflow of 0.194. Soon
after that second pass the placer reported divergence and went back to a
snapshot taken 2 to 7 iterations after it::

    [INFO GPL-0101]    Iter: 441, overflow: 0.194, keep resizer changes at: 1, HPWL: 3846935427
    [INFO GPL-0106] Timing-driven: worst slack -5.9999996e-09
    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0659894, HPWL increase: 27.2907%.
    [WARNING GPL-0999] Revert to iter:  448 overflow: 0.185 HPWL: 3988268868

Every timing-driven pass of all three runs reported a worst slack of
exactly -6.0 ns, which is the size of a port budget rather than of a
logic path. OpenSTA on run b's floorplan database, with the flow SDC and
no wires, finds no negative slack (worst 2.759 ns on ``clk``), so the
figure comes from the placer's own timing and its path was not found.

What this decides
-----------------

Fewer cells did not lower the overflow. Global placement diverged in all
three runs at an overflow near 0.19 and went back to a snapshot, so the
placements that reach the router are not spread to the placer's own
target, and their wirelength differs by a fifth between runs of nearly
the same netlist. Both place 05 runs still need 83% to 96% of every met1
to met4 track, with met1 above 95%. A routable layout therefore needs
the placer's divergence removed first (the -6.0 ns path and the second
timing-driven pass are where to start), and then a netlist or a
floorplan that needs clearly fewer tracks. Where the overflow lies was
not mapped for these runs, and neither run went on to detailed routing.
