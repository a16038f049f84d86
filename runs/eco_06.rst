ECO 06 (the late kit update on route 07)
=========================================

ECO 06 is the ECO level of release 1.1: the kit's late update (banned
cells, met1 to met3 capacitance 12% up, ``doc/eco.rst``) taken by ECO 04's
method on route 07's routed database (``runs/route_07.rst``). It keeps the
base's wires where the update needs none, holds flops and clock gates at
their size, gives a resized cell that would have to move its base master
back, and routes with the fallback's bounds (one setup pass, detailed
routing to round 0, no antenna round, incremental global route allowed to
end with congestion), which ``eco/eco.mk`` makes the defaults since
385dd03.

How it ran
----------

In the clean checkout of 385dd03 that built route 07, ``make signoff-eco
FLOW_THREADS=8 SIGNOFF_JOBS=8`` started once route 07's own checks had
begun. That first run stopped in detailed routing, seven minutes into
round 0, 15 minutes after the start::

    [ERROR DRT-1231] Pin place6593/X does not have access point

``place6593`` is a buffer that the ECO did not touch, and none of its
nets was in the ECO's list. 154e732 makes the ECO free the wires of the
nets of the cell that DRT-1231 names and route again (at most five
times), as the kit notes advise. The clone was brought to 154e732 (whose
base flow inputs are 385dd03's) and ``make signoff-eco`` run again with
the same settings on the same base database. The commits between also
add the detour guard (``doc/eco.rst``, section The steps), which found no
detoured net here. The second run's router stopped once at the same pin,
freed ``net5783`` and ``net6592`` and routed to the end.

``eco/eco.tcl`` took 47 min 33 s (detailed routing 42 min 5 s, both
attempts); the run shared the machine with route 07's sign-off, its
release bars and the closure stage.

Changes
-------

``eco/check_eco.tcl`` (``make eco-checks``): no banned instance (none of
the 20 banned kinds in the base), 348 of 62,730 logic cells changed
(0.55%): 233 added (179 ``clkdlybuf4s50_1`` hold buffers, 51 ``buf_1``,
one each of ``buf_4``, ``buf_6`` and ``clkbuf_2``) and 115 resized at
their base place; none moved or removed. Repair resized 291 more cells
that then had to leave their base place, and they were given back their
base master and place (286, then 5). Macros unchanged.

781 nets reached a change: 250 split, 298 resized, 233 new. 160 resized
nets kept their wires and 621 were routed again (388 old wires removed).
The incremental global route gave the rerouted nets 112,844 um of guides,
the longest 3,436 um (``u_solver/net7894``); no net was detoured by the
guard's measure. After routing, no touched net leaves a pin apart, and
159 of the 160 kept wires are as they were (one of them belongs to a net
that DRT-1231 freed). The router's own count after round 0 is 315,698
violations, and 1,000 nets break an antenna rule (no round run).
``eco/check_wires.tcl``: none of the 62,928 nets leaves a pin apart.

Timing
------

``eco/report.tcl``, both databases with their own late-rule extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ns), before
     - After
     - Hold WNS, TNS (ns), before
     - After
     - Slew, capacitance misses, before
     - After
   * - func, slow
     - -3.984, -320.2
     - -4.060, -311.6
     - -1.619, -17.00
     - 0.000, 0.00
     - 1,085, 333
     - 831, 236
   * - func, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.612, -9.68
     - -0.022, -0.02
     - 47, 41
     - 43, 25
   * - shift, slow
     - 0.000, 0.0
     - 0.000, 0.0
     - -1.619, -17.00
     - 0.000, 0.00
     - 1,085, 333
     - 831, 236
   * - shift, fast
     - 0.000, 0.0
     - 0.000, 0.0
     - -0.612, -9.68
     - -0.022, -0.02
     - 47, 41
     - 43, 25

On route 04, ECO 04 went from -10.061 to -10.862 ns at the slow corner,
and ECO 03 to -68.923 ns. Here the worst setup slack moves by 0.076 ns
and the total improves; hold is met at the slow corner and misses by
22 ps at the fast one.

``flow/check_layout.tcl`` on the ECO database with its late-rule SPEF
passes: hold buffers 1,465 (2.16% of cell area), link port registers
0.307 ns from their mean at ss and 0.091 ns at ff (limit 0.366 ns), the
tree intact. It reads register insertion 5.669 ns mean at ss (5.035 to
8.393 ns) and the SRAM clock pins 0.217 ns before the registers' mean.
The own check times the link port's registers (267); sign-off's port
skew counts every port's registers (283 in func, the scan inputs'
among them), and its worst, ``u_coef_store/p0_wdata[8]``, is one of
those that the own check leaves out.

Sign-off
--------

``make signoff-eco`` went on to ``make eco-checks`` (all pass), the scan
shift of the ECO netlist (9 chains) and the four-state check (pass), and
``signoff run signoff/ollerton_eca_eco.toml -j 8 --record``: SIGNOFF
OPEN with 23 checks passed (``frozen``, ``equiv``, ``rtl``, ``gatesim``
24 of 24, ``power`` 161.3 mW and ``ir`` 2.04% / 2.05% among them, both
estimates) and the same seven open as the base: routing (35,912
markers), antenna (1,000 nets), drc (58,444), lvs (1,101 shorts, one
between VDD and VSS, the base's), slack (setup -4.064 ns at ss, 220
endpoints; hold -0.038 ns at tt and ff, three and one endpoints, from
``u_solver/u_cmac/partial_init_im[6]`` to
``g_lane[3].u_lane/capture_i[23]``; recovery met), clocks (clock-pin
slew 755.8 ps at tt; port skew over every port's registers 2.565 ns at
ss) and electrical (832 slew and 236 capacitance pins at ss).
``runs/eco_06_signoff.txt`` holds the summary lines and
``runs/signoff.csv`` the recorded figures.

What is open
------------

- Everything that the base leaves open, since the ECO keeps its routes.
- Setup at ss is 0.08 ns below the base's with the late rules: one setup
  pass on a congested base.
- Hold at tt and ff misses by 38 ps at one path into lane 3, where hold
  repair met the fast corner on the ECO's own parasitics (-0.022 ns at
  ff in ``eco/report.tcl``).
- The ECO needed one retry after DRT-1231 at a cell that it did not
  touch; the cause of the missing access point was not traced.
