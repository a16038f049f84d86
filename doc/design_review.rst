Ollerton-ECA design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each row gives the failing case that was found, its severity,
the change made, and the test or run that covers it. Rows S1 to S5 come
from a second reading of the plan, made after the first fixes. Rows R13 to
R16 come from the review of the solver's change to factorization in place
in the lane macros, made after the first layout, together with the outline
derived again at 46%. Rows R17 to R21 come from the review of the routing
change at the frozen outline (the plan, section Routing at the frozen
outline). Rows R22 to R28 come from the review of the derivative outline
(the plan, section Derivative outline).

Test names are runs of the top-level testbench (``+test=NAME``) unless a
file is given.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ready from a flop and a one-deep holding register, a beat was
       accepted every 12 to 13 cycles with valid held high, or a beat in
       the port flop was overwritten.
     - serious
     - The port flop and holding register form a two-entry buffer, and
       ready counts the transfer of the current cycle.
     - ``pacing``: 1,000 beats with valid high at exactly 11 cycles, and
       random gaps with no beat lost
   * - R2
     - At close the last two beats were still in the lanes, which would
       read and write the macros while the solver read them.
     - serious
     - The solve starts after the last lane write and the macro
       turnaround, and that time counts in the solve budget.
     - assertions in ``eca_lane``; ``empty`` ends a window on subband 0
   * - R3
     - A subband with no beats re-solved the last window's sums, or
       power-up contents, and was reported good.
     - serious
     - Valid bits are frozen at the solve launch, and an empty subband
       keeps its visible taps and sets its ``empty_mask`` bit.
     - ``empty``
   * - R4
     - With the largest diagonal normalized to [0.5, 1), loading overflowed
       the working format, and y and the correction exceeded their range.
     - serious
     - The largest diagonal is normalized to [0.25, 0.5), and y, the
       reciprocal square root and the correction carry their own exponents
       and guard bits.
     - ``model/test_model.py`` cases at the loading limits and with
       correlated taps
   * - R5
     - R^-1 p from the residual is a correction, so writing it as the taps
       alternated between the echo path and zero.
     - serious
     - The back page gets sat(w_visible + R^-1 p), and an invalid page
       reads as zero.
     - ``converge``: three windows converge and then hold
   * - R6
     - A swap could land inside a subband's read burst and give a tap
       vector from two solves.
     - serious
     - The page flips only at a flip point, and every word carries its
       page.
     - ``readout``: a swap at each tap position of a burst
   * - R7
     - A saturated diagonal gave taps about twice too large, marked good.
     - serious
     - Saturation is sticky per subband, and such a subband keeps its
       visible taps and sets its status bit. The full-scale window limit
       is stated.
     - ``saturate``: 255, 256 and 257 full-scale beats
   * - R8
     - A core reset between the acknowledge of a status request and the
       status crossing left the response builder waiting forever.
     - serious
     - Status is answered in the controller domain from a copy, with a
       core-in-reset flag, and a started response always finishes.
     - ``core_reset``: a core reset in each cycle from a status request
       to the last response byte
   * - R9
     - The first grid of channels could not hold the standard cells after
       scan.
     - serious
     - Columns and rows are packed to leave one wide band and a wide west
       strip, and each channel is sized from its units' area after scan.
     - trial placement run record: channel densities and overflow
   * - R10
     - Hold repair with delay cells, and banned cells, would use up the
       ECO's 5% of instances.
     - serious
     - The banned families, the delay cells and clkbuf_1 are on the
       don't-use list from the first run, and each stage is timed with
       met1 to met3 capacitance raised by 12%.
     - trial placement run record: banned-cell count and +12% timing
   * - R11
     - The macro pin faces were stated wrongly, so the read address also
       wraps around a macro.
     - serious
     - The floorplan script reads the faces from the LEF, and both
       address wraps get a pipeline stage.
     - floorplan script and the placed-design check of orientations
   * - R12
     - The solve budget held only with a back-to-back MAC and a fast
       reciprocal square root, and neither was stated.
     - moderate
     - Both are unit budgets in the plan.
     - ``workload``: ``solve_cycles`` figure
   * - R13
     - A start reaching the core 15 cycles after close, before the solve
       launch at about 35, would open a window and clear the valid bits,
       and the beat in the skid buffer would then update all 44 terms of
       its subband while the solver factors them in place.
     - serious
     - The engine is busy from window opening through the drain and the
       solve to the last coefficient write, and one start received while
       busy is held until the solve ends.
     - ``start_launch``: starts reaching the core in every cycle from
       close -2 to launch +2, all 32 subbands compared with the model;
       the assertion in ``eca_lane`` that no lane accumulates while the
       solver owns its ports; ``reset_solve``: a core reset in the middle
       of a solve, then a full window and solve compared with the model
   * - R14
     - A separate solver bus to each lane carries about 120 to 150
       signals, and with the lanes' write wraps the channels V1, V2 and
       the west strip need more vertical tracks than they have.
     - serious
     - One shared bus with lane selects, working-format data (two 18-bit
       halves) and one merged return of 42 bits, with normalization in the
       lane, and a track budget for every channel in the plan.
     - the floorplan's per-channel budget of crossing nets against free
       tracks; the trial placement's global route with no overflow in V1,
       V2 and the west strip. Not met yet: place 15 left 33,653 of
       overflow (19,770 of it over macros, most of it the lanes' write
       wraps), and the die cap's outline still 18,367 (place 14)
   * - R15
     - At 46% the lanes, the solver and the write registers placed in the
       bands H1 and B come to about 73% after scan, over the 65% allowed.
     - serious
     - Every channel's width and area are derived from its units after
       scan, units that use no macro face move out of the bands, and the
       arrangement is redesigned if a channel cannot stay at or below 65%.
     - the floorplan's per-channel budget; the trial placement's density
       per channel after scan and its global-route overflow. Not met yet:
       the 3 by 3 grid's plan for the netlist of place 12 reaches 70.6%
       in band B and 68.9% in the lanes' channels, and place 15, with the
       north and south bands kept for the wraps, placed the west strip at
       77.8%, H1 at 73.3% and V1.2 at 77.5%
   * - R16
     - A swap flipping the page while a window is open makes part of the
       residual come from the old taps, and the incremental update then
       cycles instead of converging.
     - serious
     - A swap received while busy is held until the solve ends, and a
       start held together with a swap is discarded.
     - ``swap_delay``: ten windows with a fixed echo, a start sent during
       each solve and the swap delayed by none, half and a whole window,
       the taps converging within two windows
   * - R17
     - The tree and repair took place 16's global-route overflow from
       31,149 to 76,244, so an attempt judged at placement's global route
       would not stay clean.
     - serious
     - Every attempt builds the clock tree and runs its repair before the
       global route that judges it (``make flow-grt``), and ``make
       flow-attempt-report`` reads that route.
     - ``runs/attempt_00.rst`` (route 04 read by the report, 76,244),
       ``runs/place_17.rst`` and ``runs/attempt_01.rst``, each after the
       tree and repair
   * - R18
     - Routing-only vertical gaps cannot hold the solver: the block's
       cells need about 954,000 of the 1,146,000 um2 free at 65%.
     - serious
     - Every arrangement keeps rows in its channels. The turned
       arrangement (five columns by two rows, the solver in a west slot)
       and a paired variant were scored by the channel plan and built.
     - ``runs/place_17.rst``: turned 109,716 and paired 116,615 after the
       tree and repair, against 76,244 for the 3 by 3 grid, because a
       turned lane has pins on both long faces; the grid is kept
   * - R19
     - Turned R90 or R270, an SRAM's met4 supply bars run along the met5
       straps and join them only by chance, and port 0's address is on
       the west face.
     - serious
     - ``flow/pdn.tcl`` lays a met5 strap on every bar of a turned macro,
       and ``flow/check_supply.tcl`` fails any SRAM bar without a via of
       its net. The solver keeps its reads on port 1 (no RTL change).
     - ``runs/grid_01.rst``: the check fails on all 36 bars without the
       bar straps and passes with them on a turned floorplan, 6.0 to
       13.7 mV per SRAM. Open: on place 17's turned floorplan 12 bars of
       the row-1 macros still get no via
   * - R20
     - The channel plan scored with layer adjustments that the routing
       change rejects, and without ``-allow_congestion`` a global route
       with overflow gives no database.
     - serious
     - The adjustments are set from detailed routes of band windows and
       the channel plan reads them from ``flow/grt_layers.tcl``. While
       global route overflows, the flow keeps ``-allow_congestion`` and
       two detailed-route rounds to build the best database.
     - ``runs/tracks_01.rst`` (met1 0.10, met2 0.20, met3 0.10, met4
       0.10), ``runs/attempt_01.rst`` (41,528 at best, so the capped
       variant stays)
   * - R21
     - A third freeze that only cuts cells repeats a measured dead end,
       since the outline shrinks with the netlist while the wraps and
       buses stay.
     - serious
     - A third freeze aims at crossing signals per free track (the
       solver's lane bus, the regressor broadcast and the wraps), scored
       by the channel plan before the freeze.
     - ``runs/attempt_05.rst``: the third freeze (46c7ee1) merges lanes
       0 to 2's returns apart from lane 3's, scored at 107 against 149 of
       194 free tracks in the gap beside row 2. On its global route the
       nets across row 2's gaps fell (224 to 183, 168 to 142), but the
       total rose to 51,594 with the solver's own nets in the gap beside
       row 3, so routing stays open
   * - R22
     - The outline search could end with none: the channel plan does not
       predict routing, and the tree and repair multiplied place 16's
       overflow 2.5 to 5 times.
     - serious
     - Trials at 40%, 34% and 28% bracket the outline, one more splits
       the bracket, and the search ends at 28%.
     - ``runs/outline_01.rst``: 40% overflows everywhere (10,476), 34%,
       31% and 28% leave local overflow in the mouths of the gaps beside
       row 3; with those gaps held to 30% the 28% trial leaves none
   * - R23
     - A larger outline made setup worse on place 16 as the solver spread
       along a wider band B, and the rule looked only at routing.
     - serious
     - The channel search gives band B the height that its pool needs
       (252.58 um at 28% against 176.42 um at 46%), so the solver is not
       stretched along it, and the outline taken must have setup at ss
       within 5% of the period on global-route parasitics.
     - ``runs/outline_01.rst``: -0.048 ns with the kit's RC and -0.498 ns
       with +12% capacitance after repair at 28%. The routed run's
       figures are in ``runs/route_08.rst``
   * - R24
     - The derivative gives up the die goal, which the 46% outline meets,
       and moves every pin of the abstract.
     - serious
     - The derivative is a proposal to the chip team. The 46% outline
       stays in the limits and its die goal is listed as missed on both
       levels, and ``ECA_OUTLINE=spec`` still builds release 1.1's
       outline.
     - The die goal's pending rows of both levels; the integration notes
       give both abstracts
   * - R25
     - The miss named 41,528 as the best figure, which is the second
       freeze's netlist.
     - minor
     - The pending rows and README give 51,594 (attempt 05) for the
       shipped netlist and name 41,528 with its netlist.
     - ``signoff/pending``
   * - R26
     - ``flow/outline.py`` stopped at the die cap, kept the grid's channel
       widths and counted cells after scan only.
     - serious
     - ``--utilization`` lays out a derivative with no die cap, searches
       the gaps, the east strip and the bands N, H1 and S, and scores
       pools with the area after scan, the tree and repair.
     - ``runs/outline_01_plan.rst`` and the trials' includes in
       ``runs/outline_01.rst``
   * - R27
     - The sign-off power configuration held one outline's feed points
       and the floorplan check compared them exactly, so the other
       outline failed its check and got feed points off its die.
     - serious
     - ``ECA_OUTLINE`` selects the outline include, the feed points
       (``signoff run -D outline=NAME``) and the floorplan check
       together.
     - ``make floorplan-test`` (``tests/floorplan/run_bad_inputs.sh``):
       the check fails on a die of neither outline, on a feed point off
       the die and without the 46% rule's pending row
   * - R28
     - The trials' global route ran with antenna and incremental repair
       off, unlike the sign-off flow.
     - serious
     - The trials run the derivative's repair settings and keep
       ``-allow_congestion`` only to measure the overflow.
     - ``runs/outline_01.rst``: every trial from 34% down with overflow
       stopped in antenna repair on GRT-0232
   * - S1
     - A swap during an open window made the visible taps change under the
       solve, so the same correction was applied twice.
     - serious
     - A swap is held from window opening until the solve ends. A start
       and a swap both held at the solve's end apply the swap and discard
       the start.
     - ``commands``: swap held while busy, start and swap both held;
       ``workload`` sends each swap while the solve runs
   * - S2
     - The canceller equation was not stated, and the taps were conjugated
       for an ordinary FIR filter, so the loop diverged with a complex
       echo.
     - serious
     - The interface specification states y = sum w_k x_k with taps as
       stored, and the engine accumulates conj(x_i) x_j and conj(x_i) e.
     - ``converge`` with a complex echo; ``model/test_model.py``, whose
       negative control diverges with the other convention
   * - S3
     - A swap in an idle cycle inside a subband's read burst mixed two
       pages.
     - serious
     - The page flips only with a tap 0 request, or in an idle cycle after
       a tap 7 request or before any request.
     - ``readout``: bursts with idle cycles inside a subband
   * - S4
     - A start between the window's close and the solve launch opened a new
       window over the closed one.
     - serious
     - Busy runs from window opening to the last coefficient write, and
       one start received while busy is held.
     - ``start_race``: starts from 30 cycles before to 44 cycles after
       the window's last beat, compared with a run without them
   * - S5
     - Saturation and valid bits were frozen at close, before the last
       beats had been written.
     - serious
     - Both are frozen at the solve launch, after the lanes' last write.
     - ``saturate`` (the saturating beat is the window's last);
       ``empty`` (a subband whose only beat is the last)
