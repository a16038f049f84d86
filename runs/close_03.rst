Close 03 (closure stage on route 07, with the detour guard)
===========================================================

Close 03 runs the closure stage (``make close``: the ECO script with the
kit's own views, ``runs/close_02.rst``) on route 07's routed database
(``runs/route_07.rst``) with the script of 154e732, which has the detour
guard that close 02 called for and the DRT-1231 retry that ECO 06 needed
(``doc/eco.rst``, section The steps).

How it ran
----------

In a clone of 154e732 whose build folder held a copy of route 07's base
results, views and flow reports, with four threads, beside ECO 06's
sign-off and the release bars::

    make close ECO_THREADS=4 FLOW_THREADS=4

A first run at 37fa740 (no retry yet) stopped in detailed routing with
DRT-1231 at ``place6593/X``, as ECO 06's first run did. The run at
154e732 took 1 h 16 min for ``make close`` (``eco/eco.tcl`` 1 h 5 min 33
s, detailed routing 59 min 26 s with one retry); ``make close-checks``
and ``make close-late`` followed.

What the stage did
------------------

From ``build/close/eco.log``: repair on the kit's own RC, then 213 resized
cells that had to leave their base place given their base master and
place back (212, then 1); 565 nets reached a change (191 split, 196
resized, 178 new), 101 kept their wires and 464 were routed again. The
guard found one detoured net, ``net12749`` (a new net whose pins span
364.8 um, with 1,435.2 um of guides), above the base net ``net4986``,
and took that split back (one buffer removed, the base wire attached
again). The router stopped once with DRT-1231 at ``place6593/X``, freed
``net5783`` and ``net6592`` and routed to the end; 101 of the 102 kept
wires are as they were, and no touched net leaves a pin apart. 1,009
nets break an antenna rule (no round run).

``eco/check_eco.tcl``: 256 of 62,730 logic cells changed (0.41%): 177
added (147 ``clkdlybuf4s50_1`` hold buffers, 27 ``buf_1``, 2
``clkbuf_2``, one ``buf_4``) and 79 resized at their base place; macros
unchanged. ``eco/check_wires.tcl``: none of the 62,872 nets leaves a pin
apart.

Timing before and after
-----------------------

``eco/report.tcl`` on extracted parasitics, kit's rules, the same method
before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 07
     - Close 03
   * - func setup at ss
     - -3.033 ns (TNS -193.9 ns)
     - -3.206 ns (TNS -157.3 ns)
   * - func hold at ss
     - -1.422 ns (TNS -12.17 ns)
     - met
   * - func hold at ff
     - -0.545 ns (TNS -7.50 ns)
     - met
   * - shift setup and hold, both corners
     - setup met; hold as func
     - met
   * - slew and capacitance misses at ss
     - 713 and 221
     - 549 and 166
   * - slew and capacitance misses at ff
     - 17 and 30
     - 17 and 24
   * - func setup at ss, met1 to met3 capacitance +12% (late rules)
     - -3.984 ns (TNS -320.2 ns; ECO 06's report before)
     - -4.114 ns (TNS -263.4 ns), hold met, slew 948, capacitance 281
       (``make close-late``)

Hold is met at every corner in both modes, and the slew and capacitance
misses fall by a quarter. The total negative setup slack falls by 19%,
but the worst endpoint is 0.173 ns worse: the path from
``u_solver/u_seq/entry[28]`` to ``u_solver/u_cmac/b_re[4]`` (14 cells,
no net over 0.13 pF), the same sequencer-to-multiplier group as route
07's worst path (``entry[35]`` to ``b_im[0]``). It was not traced which
change on it costs the 0.173 ns.

Compared with close 02 on route 06, where seven detoured splits took
setup from -3.367 to -8.435 ns, the guard leaves no such net here (one
taken back), and the stage no longer trades hold for setup.

Own checks
----------

``flow/check_layout.tcl`` on the closed database with its extracted
parasitics (``make close-checks``) passes: hold buffers 1,433 (2.12% of
cell area), link port registers 0.280 ns from their mean at ss and
0.086 ns at ff (limit 0.366 ns), utilization and outline, the tree
intact (register insertion 5.457 ns mean at ss, 4.815 to 7.955 ns; SRAM
clock pins 0.184 ns before the registers' mean). ``eco/check_eco.tcl``
and ``eco/check_wires.tcl`` pass as above. Sign-off was not run on this
database.

What is open
------------

- Setup at ss (-3.206 ns) and the slew and capacitance misses (549 and
  166) stay: one setup pass cannot take the sequencer's paths to the
  multiplier, and a second needs room on the congested rows.
- Detailed routing ran one round (the fallback's bound), so the router's
  violations and the antennas stay at route 07's level.
- ``make close`` is not part of ``make signoff``, and this database is not
  the release's base level; it is a closure trial on it.
