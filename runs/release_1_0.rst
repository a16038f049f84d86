Release 1.0
===========

Release 1.0 is the tag ``release-1.0``. It is not signed off. It goes on
from the best routed database there is, route 04, and its ECO for the
kit's late update, ECO 03, with every miss listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Sign-off run (``--record``)
     - Release bars (``--release``)
   * - ``ollerton_eca``
     - route 04: ``make signoff`` on a clean checkout of d752239
       (``runs/route_04.rst``)
     - SIGNOFF OPEN, 22 passed (``runs/route_04_signoff.txt``)
     - SIGNOFF FAIL, 23 passed; failed routing, antenna, drc, lvs, slack,
       clocks, electrical (``runs/release_1_0_base.txt``)
   * - ``ollerton_eca_eco``
     - ECO 03: ``make signoff-eco`` at 15aff62 on route 04's database
       (``runs/eco_03.rst``)
     - SIGNOFF OPEN, 23 passed (``runs/eco_03_signoff.txt``)
     - SIGNOFF FAIL, 24 passed; failed routing, antenna, drc, lvs, slack,
       clocks, electrical (``runs/release_1_0_eco.txt``)

The release bars read the same databases as the sign-off runs, with
nothing allowed to stay open, so each fails the checks that its run lists
as open. On both levels ``record`` passes: the figures of
``runs/signoff.csv`` equal the run's. A first run of the ECO level's bars
(at 15aff62) failed ``record`` as well, with "runs/signoff.csv has no row
for ollerton_eca_eco", because it ran side by side with the recorded run,
before its figures were written. It was run again at f238a0e, once the
figures were committed, and ``record`` passed (18 of 18 items).

How it was run
--------------

- Base: route 04's database and sign-off run (d752239). Its release bars
  ran at 0e114ab in a clone whose build folder held route 04's
  ``build/flow`` tree (``signoff run signoff/ollerton_eca.toml -j 4
  --release``). No base flow input changed between d752239 and 0e114ab.
- ECO level: ``make signoff-eco FLOW_THREADS=10 SIGNOFF_JOBS=8
  ECO_SETUP_PASSES=1 ECO_DRT_END_ITERATION=0 ECO_ANTENNA_ROUNDS=0
  ECO_ALLOW_CONGESTION=1`` at 15aff62 in the same kind of clone. Its
  release bars ran at f238a0e in that clone and build folder
  (``signoff run signoff/ollerton_eca_eco.toml -j 3 --release``, 68
  minutes). Between 15aff62 and f238a0e the ECO script changed in one
  comment, ``eco/eco.mk`` in the names of its variables, and the
  kit-update, report and check scripts gained the options of the closure
  stage, with their default behaviour unchanged.
- Hand-off: ``make handoff FLOW_THREADS=2`` at 15aff62 built the views of
  both databases (GDS, abstract LEF, Liberty at ss_100C_1v60 and
  ff_n40C_1v95 each in a session of its own, netlist, SPEF of both
  corners, SDC of both modes) in 12 minutes, and
  ``handoff/check_views.py`` passed both: 310 signal pins, their shapes
  and order along each edge, the supply pins, the buses and their ranges,
  116 delay arcs at both corners with the slow delay at least 2.54 times
  the fast one, and the outline's area in both models.

What was not run
----------------

- The release bars on route 05 and ECO 05, the clean-checkout ``make
  signoff`` of both levels at the release commit (``runs/route_05.rst``,
  5 h 58 min at 12 threads), which ended as the runs above did.
- The views were built from databases that fail the layout checks, so
  they serve integration trials only.
