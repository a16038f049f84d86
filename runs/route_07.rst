Route 07 (clean-checkout ``make signoff`` of 385dd03, the base level)
=====================================================================

Route 07 is the base level built on a clean checkout of 385dd03 (the
third freeze, route 06's flow settings and clock tree 02,
``runs/cts_02.rst``) with an empty build folder::

    make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8

Global route still overflows, so the flow keeps ``-allow_congestion`` and
two detailed-route rounds without antenna repair (the fallback named in
the README). Once the base's own checks had started, the top-level make
was stopped and ``make signoff-eco`` started beside the base's sign-off
run, so that the two levels overlapped; ``signoff-base`` itself ran to its
end unchanged. The ECO level is ``runs/eco_06.rst``.

The flow took 1 h 37 min at 12 threads (synthesis to the GDS, 14:48 to
16:25; detailed routing 1 h 8 min), the own checks 2 minutes and the
sign-off run 36 minutes, beside the ECO level (8 threads) and the closure
stage (4 threads) for most of it: 2 h 15 min in all. Global route gave
exactly the figures of clock tree 02's trial (51,687 overflow, hold at ss
-0.633 ns on global-route parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 06 (607cd02)
     - Route 07 (385dd03, clock tree 02)
   * - global-route overflow after the tree and repair
     - 51,594
     - 51,687
   * - setup at ss at the global route, kit's RC / met1 to met3 +12%
     - -1.654 / -2.523 ns
     - -1.574 / -2.387 ns
   * - router's violations after rounds 0 and 1
     - 355,513 and 280,404
     - 352,800 and 279,991
   * - routed wire, met1 to met4
     - 4.38 m
     - 4.38 m (1.58 / 1.45 / 0.95 / 0.41 m)
   * - ``routing`` markers (sign-off's count of the router's report)
     - 35,889
     - 36,007
   * - ``drc`` markers in the report database
     - 61,518
     - 57,466 (m1.2 27,126, m2.2 16,840, m1.7 4,928, m2.7 3,064, m3.2
       2,625)
   * - ``lvs`` shorts
     - 1,307 (one between VDD and VSS)
     - 1,210 (one between VDD and VSS)
   * - ``antenna``
     - 1,080 nets
     - 1,014 nets
   * - setup at ss (func)
     - -3.370 ns, 136 endpoints, TNS -194.6 ns
     - -3.033 ns, 139 endpoints, 194 ns in all
       (``u_solver/u_seq/entry[35]`` to ``u_solver/u_cmac/b_im[0]``)
   * - hold at ss / tt / ff
     - -1.676 / -1.041 / -0.625 ns, 104 endpoints at ss
     - -1.416 / -0.895 / -0.537 ns (``scan_in[3]`` to
       ``u_coef_store/p0_wdata[8]``), 38 / 57 / 60 endpoints
   * - recovery at ss
     - met
     - met
   * - slew / capacitance at ss
     - 716 / 233 pins
     - 713 / 221 pins (worst 6.662 ns at a solver clock gate's ``GATE``)
   * - clock-pin slew at tt (limit 150 ps)
     - 852.2 ps (1,287 of 9,903 pins)
     - 674.5 ps (1,149 of 9,903 pins)
   * - link port registers from their mean at ss (sign-off, limit 0.5 ns)
     - 2.656 ns
     - 2.329 ns (``u_coef_store/p0_wdata[8]`` at 7.538 ns, mean 5.209
       ns; 11 of 283 over); 1.388 ns at tt, 0.854 ns at ff
   * - link port registers from their mean at ss (``make check-layout``,
       placement estimates, limit 0.366 ns)
     - 0.462 ns (fail)
     - 0.193 ns (pass)
   * - hold buffers (``make check-layout``)
     - 2,095, 3.09% of cell area
     - 1,286, 1.91%
   * - SRAM clock pins from the registers' mean at ss (placement
       estimates)
     - +0.822 ns
     - -0.029 ns
   * - power, static IR drop (estimates)
     - 157.8 mW, 2.01% / 1.82%
     - 159.1 mW, 1.97% / 1.93% (31.5 / 30.9 mV)

Sign-off ends SIGNOFF OPEN with 22 checks passed (``lock`` among them,
since this clone's build folder sits where the lock is found) and the
same seven open as route 06: routing, antenna, drc, lvs, slack, clocks,
electrical. ``lvs`` also lists 145,275 faults at the SRAM macros' edges
(wires touching their inner met1), as route 06 did (141,196).
``runs/route_07_signoff.txt`` holds the summary lines and
``runs/signoff.csv`` the base level's recorded figures. The own checks
pass: ``make check-layout`` (utilization, outline, hold buffers, port
registers at both corners on placement estimates, the tree),
``make scan-shift`` (9 chains) and the four-state check on the final
netlist.

What the figures say
--------------------

Clock tree 02 does what it was built for on the placed and routed
database: hold buffers fall by 39%, the SRAM clock pins sit at the
registers' mean, and the own port-register check passes. The layout
figures move little, because global route is the same congested one:
DRC 7% lower, shorts 7% lower, setup at ss 0.34 ns better, hold at ss
0.26 ns better. The routed clock to the coefficient store's write-data
registers in the south-west corner still arrives 2.3 ns after the mean
(7.538 ns), where placement estimates put it within 0.2 ns, so the
corner's clock wires are detoured by the congestion there, as in route
06; that one register group makes both the hold miss and the port
register miss.
