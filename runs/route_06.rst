Route 06 (clean-checkout ``make signoff-base`` of the third freeze)
==================================================================

Route 06 is the base level built by ``make signoff-base`` on a clean
checkout of 607cd02 (the third freeze with attempt 04's flow settings,
the sized grid and the reset synchronizers at their pins) with an empty
build folder::

    make signoff-base FLOW_THREADS=12 SIGNOFF_JOBS=8

The flow keeps ``-allow_congestion`` and two detailed-route rounds
without antenna repair, because global route still overflows (attempt
05, ``runs/attempt_05.rst``). It is the first routed database with the
sized grid, the measured layer adjustments and the density caps. The
clock tree of ``runs/cts_02.rst`` came after this run and is not in it.
The ECO level was not run on this base.

The flow took 1 h 48 min at 12 threads (detailed routing 1 h 21 min),
the own checks 6 minutes and sign-off 34 minutes (2 h 28 min in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 05 (second freeze, f238a0e)
     - Route 06 (third freeze, 607cd02)
   * - global-route overflow after the tree and repair
     - 76,244
     - 51,594
   * - router's violations after rounds 0 and 1
     - 492,958 and 463,345
     - 355,513 and 280,404
   * - routed wire, met1 to met4
     - 4.52 m after round 0
     - 4.38 m (1.59 / 1.45 / 0.95 / 0.41 m)
   * - ``routing`` markers (sign-off's count of the router's report)
     - 30,918
     - 35,889
   * - ``drc`` markers in the report database
     - 86,598
     - 61,518 (m1.2 29,941, m2.2 16,934, m1.7 5,428, m2.7 4,051)
   * - ``lvs`` shorts
     - 1,104 (one between VDD and VSS)
     - 1,307 (one between VDD and VSS)
   * - ``antenna``
     - 1,188 nets
     - 1,080 nets
   * - setup at ss (func)
     - -8.070 ns, 340 endpoints, TNS -505.1 ns
     - -3.370 ns, 136 endpoints, TNS -194.6 ns (``u_solver/u_seq/entry[34]``
       to ``u_solver/u_cmac/b_im[0]``)
   * - hold at ss / tt / ff
     - -0.560 / -0.362 / -0.234 ns
     - -1.676 / -1.041 / -0.625 ns (``scan_in[3]`` to
       ``u_coef_store/p0_wdata[8]``, 104 endpoints at ss)
   * - recovery at ss
     - -0.716 ns, ``rst_n`` to ``u_core_reset_sync/stage1``
     - met
   * - slew / capacitance at ss
     - 2,021 / 496 pins
     - 716 / 233 pins (worst 6.929 ns at a solver clock gate's ``GATE``)
   * - clock-pin slew at tt
     - 1,570.1 ps (455 pins)
     - 852.2 ps (1,287 of 9,903 pins)
   * - link port registers from their mean at ss (sign-off, limit 0.5 ns)
     - 1.130 ns
     - 2.656 ns (``u_coef_store/p0_wdata[8]`` at 7.777 ns, mean 5.121 ns)
   * - power, static IR drop (estimates)
     - 157.4 mW, 0.30% / 0.29%
     - 157.8 mW, 2.01% / 1.82% (32.1 / 29.1 mV)

Sign-off ends SIGNOFF OPEN with 21 checks passed and the same seven
open as route 05 (routing, antenna, drc, lvs, slack, clocks,
electrical), ``ir`` passing on the sized grid. ``lock`` is not
applicable here because the build folder's parent holds no lock to
compare with; ``signoff lock`` passes in the repository.
``runs/route_06_signoff.txt`` holds the summary lines and
``runs/signoff.csv`` the base level's recorded figures.

What the figures say
--------------------

Global route left a third less overflow than route 05, the router's
own count after two rounds fell from 463,345 to 280,404, and sign-off's
DRC from 86,598 to 61,518. Sign-off's count of the router's markers rose
from 30,918 to 35,889, and the shorts from 1,104 to 1,307. Setup at ss
improved from -8.070 to -3.370 ns and the slew and capacitance misses by
two thirds, because fewer nets were detoured. The reset recovery miss is
gone: the synchronizers now sit beside their pins.

Hold got worse at the coefficient store's write-data registers in the
south-west corner. Their clock arrives at 7.777 ns at ss against a mean
of 5.121 ns, so the scan inputs and the store's own paths miss hold
there, and the same registers are the worst link port registers. On
placement parasitics no link port register's clock came later than
6.191 ns, so about 1.6 ns of it comes from the routed clock nets. The
south-west corner is congested (4,244 of overflow over the coefficient
store's macro, 838 of it the share of the clock tree and the scan nets,
attempt 05), and the clock routes there were not traced further.

The static drop on the sized grid is 2.01% on VDD and 1.82% on VSS,
within the 3% limit, against the 1.32% and 1.25% that the grid analysis
read on route 04's placement (``runs/grid_01.rst``). The difference was
not traced.

Own checks
----------

.. code-block:: text

   check_layout: pass utilization at synthesis 45.88% (525854 um2 over 1146244 um2), 46% within 0.50 points
   check_layout: pass hold buffers 2095, 21075 um2, 3.09% of 682427 um2 of cells, limit 8.00%
   check_layout: FAIL clk port registers at slow: 267, arrival mean 5.881 min 5.419 max 6.191 ns, deviation 0.462 ns (u_ingest/port_data[38]$_DFFE_PP_/CLK), limit 0.366 ns
   check_layout: clk at slow: 18 SRAM clock pins, arrival mean 5.819 min 5.369 max 6.250 ns, +0.822 ns from the registers' mean, skew with the registers 1.933 ns
   scan_shift: PASS, 9 chains
   xcheck: PASS

``flow/check_layout.tcl`` reads the final database with placement
parasitics, so its port-register figure is the tree's, before routing.

.. image:: route_06_layout.png
   :width: 600

Not run
-------

- The ECO level on this base, the closure stage, the hand-off views and
  the release bars.
- Detailed routing beyond two rounds and antenna repair, which wait for
  a global route without overflow.
