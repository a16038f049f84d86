ECO 07: the late kit update on route 09 (not completed)
=======================================================

ECO 07 is the late kit update (``make signoff-eco``, ECO 04's method) on
route 09's database (``runs/route_09.rst``), in the clone and build
folder of route 09. It did not reach sign-off in this session; the ECO
level's rows in ``signoff/pending`` still describe ECO 06 on route 07.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Script
     - Outcome
   * - 1
     - bec2e52, 6 threads
     - stopped in the detour guard: the repair had split ``net355`` under
       a buffer whose branch carried 17 antenna diodes of another net, so
       taking the split back would not give the net its base pins, and
       the script raised an error (fixed in 43bc85d: such a split is
       listed and left)
   * - 2
     - 43bc85d, 6 threads
     - detailed routing of the 148 touched nets after two DRT-1231
       retries (``g_lane[0].u_lane/idle`` SCE and
       ``u_ctl_cdc/status_hold[25]`` RESET_B, cells the ECO did not
       touch), then DRT-0206 in post-processing on ``net362``, a net kept
       with its base wire whose driver had been resized
   * - 3
     - eef197a, 14 threads
     - the same DRT-0206: the router printed the net outside the log the
       script reads, so the retry found nothing to free
   * - 4
     - 0b0bbc2, 14 threads (every touched net routed again,
       ``ECO_KEEP_WIRES`` 0 on the derivative)
     - 213 touched nets (35 split, 151 resized, 27 new), the two
       DRT-1231 retries, detailed routing in 692 s, but the router's
       count stopped falling at 1,166 (1,058 shorts, 107 spacing, 1 cut
       spacing, nearly all on met1, many along the solver's cells in
       band 2 and the west strip) and stayed there to its 64th round.

Before routing, the ECO's repair on the late rules took setup at ss on
global-route parasitics from -1.056 ns (route 09 with the late rules) to
-3.906 ns on one endpoint, behind ``net355``, whose split the guard could
not take back (its guides 1,152 um against 58 um of base wire); hold
-0.578 ns at ss and -0.312 ns at ff on global-route parasitics, before
detailed routing.

The shorts of attempt 4 name untouched nets as well as touched ones. The
first in the router's report lies on met1 over the base cell
``u_solver/_5339_`` (a221oi_1, not resized), between its input net
``u_solver/g_set[0].g_tap[2].exponent[8]`` and ``u_solver/net9925``,
neither of which the ECO touched, and route 09 has no violation there
(sign-off's DRC and LVS pass on it). So the router's search and repair
changed wires of untouched nets around the rerouted ones and could not
clear them again; why was not traced further in this session. Attempt
4's first antenna round started a further detailed route at 57,509,
23,011 and 20,192 violations after its first three rounds; it was
stopped there by hand before this record landed, and wrote no
database.

Cause, traced after the record
------------------------------

The router keeps its own copy of the design between ``detailed_route``
calls in one OpenROAD session. Attempts 2 to 4 ran the retry after each
DRT-1231 in the same session, so the retry started from the stopped
call's partial routes: in attempt 4 the first call reached 20% of its
first round with no violation and stopped, the second call showed 1,166
violations when it reached the same place, and the third call started
at 1,166. The DRT-0206 of attempts 2 and 3 came after such retries too.
The antenna round's 57,509 had a second cause: the round repaired with
the global-route setting (30% ratio margin, five iterations), which
finds many more nets than the kit's rule on routed wires. Since 2b6d946
a stopped call ends its session and a new session routes from the
written database, and since 8d90080 the antenna rounds repair against
the kit's rule, one iteration (ECO 08, ``runs/eco_08.rst``).
