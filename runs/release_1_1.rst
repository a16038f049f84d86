Release 1.1
===========

Release 1.1 is the tag ``release-1.1``. It is not signed off. Global route
still overflows at the specification's outline, so it goes on from the
best routed database that the fallback builds, route 07 (the third freeze
with clock tree 02), and its ECO for the kit's late update, ECO 06, with
every miss listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Sign-off run (``--record``)
     - Release bars (``--release``)
   * - ``ollerton_eca``
     - route 07: ``make signoff`` on a clean checkout of 385dd03
       (``runs/route_07.rst``)
     - SIGNOFF OPEN, 22 passed (``runs/route_07_signoff.txt``)
     - SIGNOFF FAIL, 23 passed; failed routing, antenna, drc, lvs, slack,
       clocks, electrical (``runs/release_1_1_base.txt``)
   * - ``ollerton_eca_eco``
     - ECO 06: ``make signoff-eco`` at 154e732 on route 07's database
       (``runs/eco_06.rst``)
     - SIGNOFF OPEN, 23 passed (``runs/eco_06_signoff.txt``)
     - SIGNOFF FAIL, 24 passed; failed routing, antenna, drc, lvs, slack,
       clocks, electrical (``runs/release_1_1_eco.txt``)

The release bars read the same databases as the sign-off runs, with
nothing allowed to stay open, so each fails the checks that its run lists
as open. ``record`` passes where the figures of ``runs/signoff.csv`` equal
the run's; each level's bars ran after its recorded run had written them.

How it was run
--------------

All in one clone of 385dd03 under the folder that holds the project's
lock, with its build folder in an empty scratch folder:

- ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8``. Once the base's flow
  had ended and its own checks had started, the top-level make was
  stopped and ``make signoff-eco FLOW_THREADS=8 SIGNOFF_JOBS=8`` started
  beside the base's sign-off run, which ran to its end
  (``runs/route_07.rst``).
- The ECO level's first run stopped on DRT-1231; the clone was brought to
  154e732 and ``make signoff-eco`` run again with the same settings
  (``runs/eco_06.rst``). No base flow input changed between 385dd03 and
  154e732.
- The base's release bars: ``signoff run signoff/ollerton_eca.toml -j 3
  --release`` after the base's recorded run, beside the ECO level.
- The ECO level's release bars: ``signoff run
  signoff/ollerton_eca_eco.toml -j 14 --release`` after the ECO level's
  recorded run, with nothing else running (41 minutes).
- Hand-off: ``make -o flow-views handoff-base`` and ``make -o flow-views
  -o kit-update handoff-eco`` (the views and the kit update that the
  sign-off runs were reading were not written again). Both passed
  ``handoff/check_views.py``: 310 signal pins, their shapes and order
  along each edge (north 22, south 20, west 268), the supply pins, the
  buses and their ranges, 116 delay arcs at both corners with the slow
  delay at least 2.53 (base) and 2.52 (ECO) times the fast one, the outline's area in
  both models, the SDC of both modes and the GDS labels. ``make
  pin-table`` gives the same link pin table as before.
- ``signoff lock`` passes in the repository.

Each Liberty model is written in a session of its own, with only that
corner's library and SPEF loaded (``doc/integration.rst``).
