ECO 09: the late kit update on close 05, the fourth freeze's ECO level
======================================================================

ECO 09 is the late kit update (``make signoff-eco``) on close 05
(``runs/close_05.rst``), the fourth freeze's base level, in route 09's
clone and build folder at 8 threads, with the files of 5bc0d57 (the
edit and routing) and 9ea7ee2 (the last routing session, after the first
run stopped on the missing ``6_final.sdc`` of the closure stage's
folder, once routing and antenna rounds had ended and been written).

The edit
--------

No banned cell in the base. Close 05 with the late rules: setup at ss
-0.711 ns (TNS -16.5 ns), 58 slew and 13 capacitance misses; hold met.
Slew and capacitance repair resized 9 cells and inserted 10 buffers on 31
nets; setup repair (no cloning, no delay cell, 0.05 ns margin) resized 82
cells, inserted 9 buffers to split loads and swapped 6 pin pairs (+0.041
ns on the repair's parasitics, extracted wires for unchanged nets and
estimates for changed ones); hold repair at ff. 345 nets touched (34
split, 134 resized, 151 moved, 26 new), every one routed again.

On global-route parasitics setup at ss read -7.137 ns (TNS -217.8 ns),
with 91 slew and 16 capacitance misses: the incremental global route
sent changed nets far round their pins (the new net ``u_solver/net``
3,022 um of guides against 475 um of pin half-perimeter, ``net15528``
3,278 um, the split ``net7236`` 3,153 um against 1,224 um of base wire).
The detour guard found ``u_solver/net`` and could not take its split back
(a base cell on it, ``u_solver/place8437``, was resized).

Routing
-------

One session routed to 0 violations in 809 s (no DRT-1231 this time), two
antenna rounds (12 nets, 89 diodes; 3 nets, 20 diodes), each routed to
0; no net breaks an antenna rule; 345 nets checked, none leaves a pin
apart.

Result
------

222 of 72,388 logic cells changed (0.31%: 135 added, of them 109
antenna diodes; 87 resized, 42 of them moved). ``eco/check_eco.tcl`` (no
banned cell, footprint, macros), ``eco/check_wires.tcl`` (65,443 nets,
no pin left apart), ``flow/check_layout.tcl`` on the late-rule
extraction (hold buffers 1,690, 2.41%; link port registers 0.292 ns from
their mean at ss), the scan shift and the four-state check pass.

Timing on the late rules' extraction (``eco/report.tcl``): setup at ss
-11.692 ns (TNS -504.9 ns) against -0.711 ns before the ECO; hold met at
both corners in both modes; 162 slew and 20 capacitance misses at ss (58
and 13 before). So the ECO made the late-rule timing much worse: its
repair judged the changed nets by estimates, and the incremental global
route and the router then took them far round (the detours above). Why
the incremental global route detours on a base whose own global route
had no overflow was not traced; the other nets' routed wires are the
first suspect. ECO 08, with
resized cells held at their place (fewer nets touched: 213 against 345)
but with cloning, read -6.647 ns. Not tried: an ECO that keeps resized
cells at their place without cloning, or one that checks the changed
nets' routed lengths and takes repairs back before the final route.

Sign-off
--------

``signoff run signoff/ollerton_eca_eco.toml --record`` (-j 12, route 09's
clone with the configuration of 5bc0d57, frozen start close 05): SIGNOFF
FAIL, 22 passed. Routing, antenna, DRC, LVS and frozen pass on the ECO
database; the first four failed only on ECO 06's stale pending rows,
which the pending file of this record drops. Open: setup -11.692 ns at ss
(98 of 20,355 endpoints, 505 ns in all, ``u_solver/u_seq/entry[38]`` to
``u_solver/u_cmac/b_im[6]``) and -0.214 ns at tt (4 endpoints); slew and
capacitance (162 and 20 pins at ss; the split buffer ``u_solver/split``
drives 613.2 fF); clocks (clock-pin slew at tt 719.4 ps on 9 pins, port
skew 1.243 ns at ss, 11 of 283 over), and the die goal. Hold is met at
every corner in both modes (+0.047 ns); power 162.1 mW.
