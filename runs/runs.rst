Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, -noabc and area script
     - RTL before the solver timing pass, between e3605b6 and 7097eda
     - synthesis
     -
     -
     -
     -
     -
     - 736,082 (122,245 cells)
     - place_01 (Synthesis)
   * - place 00, timing-driven
     - RTL before the solver timing pass
     - detailed placement
     - -0.237
     - -2.29
     - 0.053 (ff), 0.303 (ss)
     - not obtained
     - n/a
     - 848,429 (122,245 cells)
     - place_00
   * - place 00, not timing-driven
     - RTL before the solver timing pass
     - detailed placement
     - -9.183
     - -18,548.33
     - 0.054 (ff), 0.305 (ss)
     - not obtained
     - n/a
     - 882,927 (122,245 cells)
     - place_00
   * - place 01
     - 66123be
     - detailed placement
     - -1.386
     - -53.03
     - 0.054 (ff), 0.306 (ss)
     - overflow, not removed after 27 of 50 extra iterations
     - n/a
     - 797,032
     - place_01
   * - place 02
     - 66123be, area script after Yosys's ABC pass
     - detailed placement, global route (5 rounds)
     - +0.120 (-0.852 at global route)
     - 0.00 (-101.6 at global route)
     - 0.053 (ff), 0.302 (ss)
     - 82,983 after 5 rounds
     - n/a
     - 762,007 (101,460 cells)
     - place_02
   * - place 03, lane fences
     - 66123be, as place 02
     - global placement; detailed placement failed
     -
     -
     -
     -
     - n/a
     -
     - place_03
   * - place 04, wider N, S and V channels
     - 66123be, flow 829a6ee with ``ECA_CHANNEL_*`` widths
     - detailed placement, global route (5 rounds)
     - -1.439 (-2.312 at global route)
     - -26.23 (-212.1 at global route)
     - 0.055 (ff)
     - 127,707 after 5 rounds
     - n/a
     - 769,667 (103,541 cells)
     - place_04
   * - clock tree 01, three builds on place 02
     - 66123be, flow 829a6ee
     - clock tree
     - +0.01, -0.20 (third build, placement parasitics)
     -
     - 0.05 (ff)
     -
     - n/a
     - 818,631 (third build)
     - cts_01
   * - route 01
     - 66123be, flow of the commit adding runs/route_01.rst
     - global route; detailed route stopped at 60% of its first round
     - -0.039 (ss, global route)
     - -0.04 (ss, global route)
     - -0.682 (ss), -0.378 (ff), global route
     - 94,771 after 10 rounds
     - not obtained
     - 818,631 (placement database)
     - route_01
   * - route 02, detailed route of route 01's global route
     - 66123be, flow 0fd7291, sign-off at f7d095d
     - GDS, whole sign-off run
     - -2.698 (func, ss, extracted)
     - -1,112 (func, ss)
     - -0.168 (ss), -0.100 (ff), extracted
     - 94,771 (route 01's global route)
     - 449,178 router violations; 36,170 markers in sign-off's routing check; 115,971 DRC violations
     - 818,631 (101,460 cells)
     - route_02
   * - place 05a, smaller working sets
     - d19cfbf
     - global route (10 rounds)
     - -0.10 (after the tree, placement parasitics)
     -
     - 0.04 (after the tree)
     - 161,803 after 10 rounds
     - n/a
     - 797,059 (96,644 cells at synthesis)
     - place_05
   * - place 05b, as 05a without routability-driven placement
     - d19cfbf, ``GPL_ROUTABILITY_DRIVEN = 0``
     - global route (10 rounds)
     - 0.00 (after the tree, placement parasitics)
     -
     - 0.05 (after the tree)
     - 131,188 after 10 rounds
     - n/a
     - not measured
     - place_05
   * - place 06, the -6.0 ns fix on place 05's floorplan
     - d19cfbf, flow of the commit adding runs/place_06.rst
     - global placement
     -
     -
     -
     -
     - n/a
     -
     - place_06
   * - place 06, outline derived by outline.py
     - d19cfbf, flow of the commit adding runs/place_06.rst
     - detailed placement, global route (5 rounds)
     - -0.884 (-1.971 at global route)
     - -19.91 (-114.52 at global route)
     - 0.052 (ff, before the tree)
     - 278,259 after 5 rounds
     - n/a
     - 743,398 (96,644 cells at synthesis)
     - place_06
   * - place 07a, in-place solver, area script, first outline
     - b9576f4, flow d0dd25b with the placer fix
     - detailed placement, global route (5 rounds)
     - -9.031 (-9.965 at global route)
     - -1,648.78
     - 0.068 (ff, before the tree)
     - 329,611 after 5 rounds
     - n/a
     - 688,604 (80,304 cells at synthesis)
     - place_07
   * - place 07b, in-place solver, speed script, first outline
     - b9576f4, flow d0dd25b with the placer fix
     - detailed placement, global route (5 rounds)
     - -2.891 (-3.775 at global route)
     - -493.75
     - 0.056 (ff, before the tree)
     - 24,793 after 5 rounds
     - n/a
     - 679,025 (64,286 cells at synthesis)
     - place_07
   * - place 07c, speed script, outline derived at 46%
     - RTL 66328fd, flow of the commit adding runs/place_07.rst
     - detailed placement, global route (5 rounds)
     - -1.944 (-2.425 at global route)
     - -115.43 (-275.79 at global route)
     - 0.057 (ff, before the tree)
     - 61,443 after 5 rounds
     - n/a
     - 670,862 (64,073 cells at synthesis)
     - place_07
   * - place 08 C1, gaps sized by traffic, lane regions, soft blockages, area script
     - b9576f4, trial scripts not kept
     - detailed placement, global route (5 rounds)
     - -3.564 (-4.943 at global route)
     -
     - 0.052 or better (ff, before the tree)
     - 187,848 after 5 rounds
     - n/a
     -
     - place_08
   * - place 08 C1, speed script
     - b9576f4, trial scripts not kept
     - detailed placement, global route (5 rounds)
     - -3.513 (-5.022 at global route)
     -
     - 0.052 or better (ff, before the tree)
     - 169,360 after 5 rounds
     - n/a
     -
     - place_08
   * - place 08 C2, C1 with no rows in the routing gaps, area script
     - b9576f4, trial scripts not kept
     - detailed placement, global route (5 rounds)
     - -3.903 (-5.271 at global route)
     -
     - 0.052 or better (ff, before the tree)
     - 440,405 after 5 rounds
     - n/a
     -
     - place_08
   * - place 08 C2, speed script
     - b9576f4, trial scripts not kept
     - detailed placement, global route (5 rounds)
     - -2.056 (-3.078 at global route)
     -
     - 0.052 or better (ff, before the tree)
     - 93,147 after 5 rounds
     - n/a
     -
     - place_08
   * - place 08 C3, C2 with rows around column 1, area script
     - b9576f4, trial scripts not kept
     - detailed placement, global route (5 rounds)
     - -1.740 (-8.240 at global route)
     -
     - 0.052 or better (ff, before the tree)
     - 230,637 after 5 rounds
     - n/a
     -
     - place_08
   * - place 08 C3, speed script
     - b9576f4, trial scripts not kept
     - detailed placement, global route (5 rounds)
     - -1.578 (-6.865 at global route)
     -
     - 0.052 or better (ff, before the tree)
     - 126,333 after 5 rounds
     - n/a
     -
     - place_08
   * - place 09, sequencer decoded a cycle early
     - RTL of 73f09e7, outline 861698c
     - detailed placement, global route (5 rounds)
     - -0.963 (-2.000 at global route)
     - -4.71 (-37.62 at global route)
     - 0.053 (ff, before the tree)
     - 51,270 after 5 rounds
     - n/a
     - 674,140 (64,571 cells at synthesis)
     - place_09
   * - place 10, lanes' product add in the accumulate stage
     - RTL of 0000153, outline 861698c
     - detailed placement, global route (5 rounds)
     - +0.231 (-0.888 at global route)
     - 0.00 (-5.92 at global route)
     - 0.056 (ff, before the tree)
     - 44,023 after 5 rounds
     - n/a
     - 679,414 (65,029 cells at synthesis)
     - place_10
   * - place 11, global route of place 09 at 0.25 / 0.20 / 0.10 / 0.10
     - database of place 09, d950042
     - global route (5 rounds)
     -
     -
     -
     - 25,154 after 5 rounds (69,425 after 20)
     - n/a
     - 674,140 (64,571 cells at synthesis)
     - place_11
   * - place 11, lane regions
     - RTL of 73f09e7, outline 861698c, d950042 with ``ECA_UNIT_REGIONS = 1``
     - detailed placement, global route (5 rounds)
     - -1.165 (-4.996 at global route)
     - -6.09 (-258.05 at global route)
     - 0.053 (ff, before the tree)
     - 73,342 after 5 rounds
     - n/a
     - 678,240 (64,571 cells at synthesis)
     - place_11
   * - place 11, global route of place 10 at 0.25 / 0.20 / 0.10 / 0.10
     - database of place 10 (RTL 0000153), d950042
     - global route (5 rounds)
     - +0.231 (-0.448 at global route)
     - 0.00 (-5.79 at global route)
     - 0.056 (ff, before the tree)
     - 22,422 after 5 rounds
     - n/a
     - 679,414 (65,029 cells at synthesis)
     - place_11
   * - place 12, smaller solver
     - RTL of 4f8b108, outline 7582908
     - detailed placement, global route (5 rounds)
     - -0.316 (-1.697 at global route)
     - -7.47 (-301.22 at global route)
     - 0.054 (ff, before the tree)
     - 43,958 after 5 rounds
     - n/a
     - 620,481 (57,067 cells at synthesis)
     - place_12
   * - place 12, gaps beside rows 1 and 2 blocked
     - RTL of 4f8b108, outline 7582908, ``ECA_CHANNEL_BLOCKS = 1``
     - detailed placement, global route (5 rounds)
     - -0.221 (-1.264 at global route)
     - -0.22 (-63.85 at global route)
     - 0.080 (ff, before the tree)
     - 48,286 after 5 rounds
     - n/a
     - 616,465 (57,067 cells at synthesis)
     - place_12
   * - place 12, uniform density on place 10's netlist
     - RTL of 0000153, outline 861698c, density 0.57, not routability-driven
     - detailed placement, global route (5 rounds)
     - +0.587 (-0.654 at global route)
     - 0.00 (-90.47 at global route)
     - 0.054 (ff, before the tree)
     - 28,980 after 5 rounds
     - n/a
     - 679,119 (65,029 cells at synthesis)
     - place_12
   * - place 12, not timing-driven
     - RTL of 4f8b108, outline 7582908, ``GPL_TIMING_DRIVEN = 0``
     - detailed placement, global route (5 rounds)
     - -3.507 (-5.343 at global route)
     - -1,654.27 (-3,627.76 at global route)
     - 0.062 (ff, before the tree)
     - 88,468 after 5 rounds
     - n/a
     -
     - place_12
   * - cts 02, tree on place 12
     - RTL of 4f8b108, outline 7582908
     - clock tree and its repair
     - -1.56 (after ``cts_post.tcl``)
     -
     - +0.01, 1,597 hold buffers
     - n/a
     - n/a
     -
     - place_12
   * - place 12, lane regions
     - RTL of 4f8b108, outline 7582908, ``ECA_UNIT_REGIONS = 1``
     - detailed placement, global route (5 rounds)
     - -1.786 (-3.984 at global route)
     - -31.94 (-359.45 at global route)
     -
     - 61,201 after 5 rounds
     - n/a
     -
     - place_12
   * - place 12, calibration on a 40% outline
     - RTL of 4f8b108, scratch outline at 40% (die 2,418.68 x 1,615.68 um)
     - detailed placement, global route (5 rounds)
     - -1.738 (-2.325 at global route)
     - -25.23 (-58.68 at global route)
     - 0.053 (ff, before the tree)
     - 17,473 after 5 rounds
     - n/a
     -
     - place_12
   * - place 13, write faces to the logic bands
     - RTL of 4f8b108, outline 7582908, rows 1 R0, 2 MX, 3 MX, coefficient store R180 (scratch)
     - detailed placement, global route (5 rounds)
     - -0.716 (-1.583 at global route)
     - -7.32 (-328.07 at global route)
     - 
     - 54,837 after 5 rounds
     - n/a
     - 
     - place_13
   * - place 14, one-level clock gates
     - RTL of 9b0dde7, outline 7582908
     - detailed placement, global route (5 rounds)
     - +0.057 (-0.872 at global route)
     - 0.00 (-5.49 at global route)
     - 0.056 (ff, before the tree)
     - 40,159 after 5 rounds
     - n/a
     - 620,314 placed (59,433 cells)
     - place_14
   * - cts 03, tree on place 14
     - RTL of 9b0dde7, outline 7582908
     - clock tree and its repair
     - +0.001 (after ``cts_post.tcl``)
     - 
     - +0.05, 1,816 hold buffers
     - n/a
     - n/a
     - 
     - place_14
   * - place 14, calibration on the die cap
     - RTL of 9b0dde7, scratch outline at 37% (die 2,454.56 x 1,640.16 um)
     - detailed placement, global route (5 rounds)
     - -0.822 (-1.728 at global route)
     - -4.66 (-29.58 at global route)
     - 0.066 (ff, before the tree)
     - 18,367 after 5 rounds
     - n/a
     - 623,124 placed (59,966 cells)
     - place_14
   * - place 15, north and south bands at 25%
     - RTL of 9b0dde7, outline 7582908, ``ECA_EDGE_BAND_DENSITY = 25``
     - detailed placement, global route (5 rounds)
     - -0.096 (-1.011 at global route)
     - -0.10 (-19.15 at global route)
     - 0.071 (ff, before the tree)
     - 33,653 after 5 rounds
     - n/a
     - 617,108 placed (59,040 cells)
     - place_15
   * - place 15, bands at 25% and every row turned
     - RTL of 9b0dde7, outline 7582908, rows 1 R0, 2 MX, 3 MX (scratch)
     - detailed placement, global route (5 rounds)
     - -0.741 (-1.976 at global route)
     - -6.22 (-192.03 at global route)
     - 0.054 (ff, before the tree)
     - 74,630 after 5 rounds
     - n/a
     - 627,896 placed (60,288 cells)
     - place_15
   * - place 15, first try
     - RTL of 9b0dde7, outline 7582908, bands at 25% without the drop before detailed placement
     - detailed placement failed (554 cells, DPL-0036)
     - 
     - 
     - 
     - not obtained
     - n/a
     - 
     - place_15
   * - place 15, target density 0.70
     - RTL of 9b0dde7, outline 7582908, bands at 25%, ``PLACE_DENSITY = 0.70`` (scratch)
     - detailed placement, global route (5 rounds)
     - -0.327 (-1.195 at global route)
     - -0.53 (-20.83 at global route)
     - 0.076 (ff, before the tree)
     - 29,774 after 5 rounds
     - n/a
     - 616,514 placed (59,073 cells)
     - place_15
   * - place 15, target density 0.80
     - RTL of 9b0dde7, outline 7582908, bands at 25%, ``PLACE_DENSITY = 0.80`` (scratch)
     - detailed placement, global route (5 rounds)
     - -0.547 (-1.074 at global route)
     - -2.08 (-30.89 at global route)
     - 0.063 (ff, before the tree)
     - 50,098 after 5 rounds
     - n/a
     - 621,278 placed (59,530 cells)
     - place_15
   * - route 03, clean-checkout make signoff
     - commit 340dcad (RTL of 9b0dde7, outline 7582908, place 14's flow)
     - GDS and the whole sign-off run
     - -4.744 (ss, extracted)
     - -218.6
     - -0.575 (ss)
     - 63,894 after 10 rounds
     - 69,186 (32,915 router markers)
     - 681,351 (final)
     - route_03
   * - place 16, frozen outline
     - commit d752239 (RTL of 9b0dde7, outline d752239)
     - detailed placement, global route (5 rounds)
     - +0.279 (-1.270 at global route)
     - 0.00 (-10.20 at global route)
     - 0.072 (ff, before the tree)
     - 31,149 after 5 rounds
     - n/a
     - 618,050 placed (59,181 cells)
     - place_16
   * - place 16, gaps 104 um, west strip 60 um
     - d752239, macro columns moved (scratch)
     - detailed placement, global route (5 rounds)
     - +0.381 (-1.515 at global route)
     - 0.00 (-21.39 at global route)
     - 0.054 (ff, before the tree)
     - 34,667 after 5 rounds
     - n/a
     - 619,002 placed (59,193 cells)
     - place_16
   * - place 16 study, die cap (36.97%), gaps 147 um, west strip 60 um
     - d752239, outline by hand (scratch)
     - detailed placement, global route (5 rounds)
     - -0.334 (-1.263 at global route)
     - -0.94 (-93.78 at global route)
     - 0.053 (ff, before the tree)
     - 13,762 after 5 rounds
     - n/a
     - 621,207 placed (59,577 cells)
     - place_16
   * - place 16 study, die cap (36.97%), gaps 127 um, west strip 100 um
     - d752239, outline by hand (scratch)
     - detailed placement, global route (5 rounds)
     - -0.773 (-1.817 at global route)
     - -1.01 (-8.34 at global route)
     - 0.055 (ff, before the tree)
     - 8,803 after 5 rounds
     - n/a
     - 623,489 placed (59,802 cells)
     - place_16
   * - place 16 study, 34.06%, gaps 145 um, west strip 100 um
     - d752239, outline by hand (scratch)
     - detailed placement, global route (5 rounds)
     - -0.488 (-1.651 at global route)
     - -0.72 (-9.13 at global route)
     - 0.064 (ff, before the tree)
     - 1,100 after 5 rounds
     - n/a
     - 616,884 placed (59,230 cells)
     - place_16
   * - place 16 study, 31.04%, gaps 167 um, west strip 100 um
     - d752239, outline by hand (scratch)
     - detailed placement, global route (5 rounds)
     - -1.131 (-2.084 at global route)
     - -2.84 (-17.29 at global route)
     - 0.064 (ff, before the tree)
     - 36 after 5 rounds
     - n/a
     - 618,578 placed (59,328 cells)
     - place_16
   * - place 16 study, 28.05%, gaps 194 um, west strip 100 um
     - d752239, outline by hand (scratch)
     - detailed placement, global route (5 rounds)
     - -0.184 (-0.671 at global route)
     - -0.18 (-8.85 at global route)
     - 0.067 (ff, before the tree)
     - 33 after 5 rounds
     - n/a
     - 617,476 placed (59,160 cells)
     - place_16
   * - place 16 study, 28.05%, clock tree, global route and detailed route (stopped after round 3)
     - d752239, outline by hand (scratch)
     - detailed routing, round 3
     - +0.013 (global route, after repair)
     - n/a
     - -0.067 against the 0.05 ns margin, one endpoint (global route)
     - 162 after 10 rounds
     - 10,786 router violations after round 3 (5,923 met1 shorts)
     - n/a
     - place_16
   * - eco 02, ECO and hand-off scripts on route 03 (bounded: one pass, routing round 0)
     - route 03's database (340dcad), scripts of 3ff9d8e
     - ECO database and GDS, hand-off views of both
     - -5.114 (func, ss, late-rule extraction)
     - -180.9
     - -0.017 (ss), -0.092 (ff)
     - incremental global route left congestion (not counted)
     - 358,303 router violations after round 0
     - 687,813 (final)
     - eco_02
   * - route 04, clean-checkout make signoff
     - commit d752239 (second freeze: RTL of 9b0dde7, outline d752239, place 15's flow)
     - GDS and the whole sign-off run
     - -8.406 (ss, extracted)
     - -539.4
     - -0.579 (ss)
     - 76,244 after 10 rounds
     - 87,725 (30,934 router markers)
     - 678,693 (final)
     - route_04
   * - close 01, closure stage on route 04 with the kit's own RC (bounded: one setup pass, routing round 0)
     - route 04's database (d752239), scripts of 2feccbf with a tile-unlocking legalization retry (since replaced)
     - closed database and GDS
     - -37.426 (func, ss, extracted; -8.418 before)
     - -2,950.8
     - -0.653 (ss), -0.167 (ff)
     - incremental global route left congestion (not counted)
     - 882,308 router violations after round 0
     - 686,071 (final)
     - close_01
   * - eco 03, first attempt, wider legalization reach (bounded: one pass, routing round 0)
     - route 04's database (d752239), scripts of 1448b30
     - ECO database and GDS; sign-off stopped
     - -32.862 (func, ss, late-rule extraction; -10.061 before)
     - -2,108.7
     - 0.000 (ss), -0.051 (ff)
     - incremental global route left congestion (not counted)
     - 728,197 router violations after round 0
     - 688,149 (final, check_layout)
     - eco_03
   * - eco 03, release 1.0's ECO level (bounded: one pass, routing round 0)
     - route 04's database (d752239), scripts of 15aff62
     - ECO database and GDS, own checks, whole sign-off run, hand-off views
     - -68.791 (func, ss, late-rule extraction; -10.061 before)
     - -2,230.2
     - 0.000 (ss), -0.053 (ff)
     - incremental global route left congestion (not counted)
     - 738,922 router violations after round 0
     - 688,061 (final, check_layout)
     - eco_03
   * - route 05, clean-checkout make signoff of both levels (base level)
     - commit f238a0e (release 1.0; flow inputs of d752239), 12 threads
     - GDS, own checks and the whole sign-off run
     - -8.070 (ss, extracted)
     - -505.1
     - -0.560 (ss)
     - 76,244 after 10 rounds (as route 04)
     - 86,598 report items (30,918 router markers)
     - 678,693 (final)
     - route_05
   * - eco 04, ECO keeping the base's wires (bounded: one pass, routing round 0)
     - route 04's database (d752239), scripts of e9d80d6
     - ECO database and GDS, own checks, whole sign-off run
     - -10.862 (func, ss, late-rule extraction; -10.061 before)
     - -1,497.4
     - 0.000 (ss), 0.000 (ff)
     - 47 in the incremental global route
     - 531,090 router violations after round 0
     - 685,004 (final, check_layout)
     - eco_04
   * - eco 04 setting with flops free to resize (bounded as above)
     - route 04's database (d752239), scripts of f105088 (17ed32e's default)
     - stopped in detailed routing, DRT-1231 at a resized cell whose nets kept their wires
     - -0.902 (func, ss, global-route parasitics, trial)
     - -3.5
     - 
     - 1 in the incremental global route
     - 291,097 router violations at 70% of round 0
     - 
     - eco_04
   * - eco 05, clean-checkout make signoff of both levels (ECO level; bounded like ECO 03)
     - route 05's database (f238a0e), release 1.0's ECO script
     - ECO database and GDS, own checks, whole sign-off run
     - -41.977 (func, ss, late-rule extraction; -9.704 before)
     - -2,414.7
     - 0.000 (ss), 0.000 (ff)
     - incremental global route left congestion (not counted)
     - 717,342 router violations after round 0
     - 687,882 (final, check_layout)
     - route_05
   * - attempt 00, route 04's global route after the tree and repair, read by the attempt report
     - route 04's database (d752239), report of e85d90b, 2 threads
     - global route after the tree and repair (5_1_grt)
     - -3.114 (func, ss, global-route parasitics; -4.147 with met1-met3 capacitance +12%)
     - -79.34
     - not measured
     - 76,244 after 10 rounds (50,301 over macros)
     - n/a
     - not measured
     - attempt_00
   * - place 17 A, turned macros (five columns by two rows), tree and global route
     - ce28309's flow files, ``ECA_ARRANGEMENT=turned``, 4 threads
     - global route (10 rounds)
     - -1.098 placed, -0.45 after the tree's repair (-2.254 at global route)
     - -3.03 placed (-107.34 at global route)
     - 0.05 after the tree's repair (-0.208 ff at global route)
     - 109,716 after 10 rounds
     - n/a
     - 683,739 at global route
     - place_17
   * - place 17 B, turned, lane and solver regions
     - 6378ac4, ``turned``, ``ECA_UNIT_REGIONS=1 ECA_EDGE_BAND_DENSITY=100``, 4 threads
     - stopped in the tree's legalization (DPL-0036)
     - -3.231 placed
     - -54.99 placed
     - 0.117 (ff, before the tree)
     - n/a
     - n/a
     - n/a
     - place_17
   * - place 17 C, paired turned macros, tree and global route
     - 6378ac4, ``ECA_ARRANGEMENT=paired``, 4 threads
     - global route (10 rounds)
     - -1.427 placed, -2.31 after the tree's repair (-4.146 at global route)
     - -2.22 placed (-87.36 at global route)
     - 0.05 after the tree's repair (-0.055 ff at global route)
     - 116,615 after 10 rounds
     - n/a
     - 686,595 at global route
     - place_17
   * - place 17 D, turned, solver region, tree and global route
     - 1639c77, ``turned``, ``ECA_UNIT_REGIONS=solver``, 4 threads
     - global route (10 rounds)
     - -2.644 placed, -0.27 after the tree's repair (-1.480 at global route)
     - -71.61 placed (-109.51 at global route)
     - 0.05 after the tree's repair (-0.637 ff at global route)
     - 123,151 after 10 rounds
     - n/a
     - 678,314 at global route
     - place_17
   * - tracks 01, band windows of route 04's tree database routed at several layer adjustments
     - d752239's database, trial scripts of 2fcecc0, 2 threads
     - detailed route of the windows
     -
     -
     -
     - H1 at 30% of its traffic: 0 at none and at 0.10 0.20 0.10 0.10, 51 at the old figures; band B: 0 at none
     - H1: 0 at none, at 0.10 0.20 0.10 0.10 and (own nets only) at the old figures; band B: 10,961 router violations after round 4, stopped
     -
     - tracks_01
   * - grid 01, the sized power grid rebuilt on route 04's placement
     - d752239's placement, grid of 3884ebb, 3 threads
     - global route (5 rounds) of the placement
     -
     -
     -
     - 22,213 (31,044 with the previous grid)
     - n/a
     - 1.32% / 1.25% static drop (VDD / VSS)
     - grid_01
   * - attempt 01, the sized grid
     - b159286's flow with a2d493b's grid, 4 threads
     - global route after the tree and repair (10 rounds)
     - -4.880 (global-route parasitics; -6.195 with +12%)
     - -88.09
     - -0.01 after the tree's repair
     - 56,473 (37,018 over macros)
     - n/a
     -
     - attempt_01
   * - attempt 02, the west strip held to 60%, edge bands 40%
     - attempt 01 with 8ed649f's west-strip cap, 4 threads
     - global route after the tree and repair (10 rounds)
     - -1.511 (-2.129 with +12%)
     - -420.97
     - 0.05 after the tree's repair
     - 42,956 (32,942 over macros)
     - n/a
     -
     - attempt_01
   * - attempt 03, measured adjustments and strap blockages
     - 8ed649f, ``ECA_EDGE_BAND_DENSITY=40 ECA_WEST_STRIP_DENSITY=60``, 4 threads
     - global route after the tree and repair (10 rounds)
     - -3.843 (-4.970 with +12%)
     - -118.65
     - 0.05 after the tree's repair
     - 50,979 (39,914 over macros)
     - n/a
     -
     - attempt_01
   * - attempt 04, the bands between macro rows held to 68%
     - 8ed649f, ``ECA_EDGE_BAND_DENSITY=50 ECA_WEST_STRIP_DENSITY=60 ECA_BAND_DENSITY=68`` (9524bb9's defaults), 4 threads
     - global route after the tree and repair (10 rounds)
     - -0.905 (-1.554 with +12%)
     - -16.69
     - 0.02 after the tree's repair
     - 41,528 (33,823 over macros)
     - n/a
     -
     - attempt_01
   * - traffic 01, signal groups across the channels of attempt 04's global route
     - attempt 04's database read by d74374f's ``make flow-traffic``, 3 threads
     - global route (read only)
     -
     -
     -
     - 41,528 (33,823 over macros; lane return 38% of the 9,453 over the centre macro)
     - n/a
     -
     - traffic_01
   * - attempt 05, the third freeze at attempt 04's settings
     - 607cd02 (third freeze 46c7ee1), the global route of its clean-checkout ``make signoff-base``, 12 threads
     - global route after the tree and repair (10 rounds)
     - -1.654 (-2.523 with +12%)
     - -50.08
     - -1.187 at global route (+0.02 on placement parasitics)
     - 51,594 (41,582 over macros)
     - n/a
     - 682,427 cells and 17,820 taps
     - attempt_05
   * - clock tree 02, SRAM clock chains and port registers capped to their leaves
     - 4ad6f1e on 607cd02's placement, 3 threads
     - clock tree and its repair
     - -0.360
     - -2.12
     - +0.13
     - n/a
     - n/a
     -
     - cts_02
   * - route 06, clean-checkout ``make signoff-base`` of the third freeze
     - 607cd02, 12 threads, ``-allow_congestion``, two detailed-route rounds
     - GDS and sign-off (SIGNOFF OPEN, 21 passed)
     - -3.370
     - -194.6
     - -1.676
     - 51,594 (global route); 35,889 router markers
     - 61,518
     - 682,427
     - route_06
   * - grid 02, via4 current on the SRAM supply bars of route 07
     - route 07's routed database (385dd03), script of 315834f, 2 threads
     - analysis of the routed grid
     -
     -
     -
     -
     -
     - worst via4 cut 37.9% of its limit drawn along the bars (133.9% at one point)
     - grid_02
   * - outline trials 40%, 34%, 31% and 28%, and with the gaps beside row 3 held
     - 79afaee to afb8c50, 4 or 5 threads, derivative repair settings with ``-allow_congestion`` to measure
     - global route after the tree and repair
     - -0.048 (28%, gaps held, after repair)
     - -0.07
     - +0.006
     - 10,476 / 598 / 350 / 124 / 116; none at 28% with the gaps held
     -
     -
     - outline_01
   * - route 08, the derivative outline routed in detail
     - the 28% trial's build (afb8c50 flow), 14 threads, sign-off settings; sign-off at ca47f71 without ``--record``
     - GDS and sign-off
     - -0.595
     - -3.876
     - -0.005
     - none (global route); 0 router violations
     - see route_08
     - 690,652
     - route_08
   * - route 09, the fourth freeze on the derivative outline
     - bec2e52, clean clone, 14 threads; ``make signoff-base`` with ``--record``
     - GDS and sign-off
     - -0.464
     - -1.871
     - +0.002
     - none (global route); 0 router violations
     - pass
     - 704,378
     - route_09
   * - ECO 07, the late kit update on route 09 (not completed)
     - bec2e52 to 0b0bbc2, 6 and 14 threads
     - detailed route stopped at 1,166 violations (retries in one session)
     -
     -
     -
     - none (incremental global route)
     - not obtained
     -
     - eco_07
   * - ECO 08, the late kit update on route 09, routing in sessions of its own
     - 2b6d946 and 8d90080, 8 threads; sign-off at route 09's configuration
     - GDS and sign-off
     - -6.649
     - -58.9
     - met
     - none (incremental global route); 0 router violations
     - pass
     - 704,797 (check_layout)
     - eco_08
   * - close 04, closure stage on route 09, resized cells at their place
     - 2b6d946 and 8d90080, 6 threads
     - GDS and own timing report
     - -0.309 (own report)
     - -0.4
     - met
     - none; 0 router violations
     - not run
     - 704,466 (check_layout)
     - close_05
   * - close 05, closure stage on route 09: the fourth freeze's base level
     - 5bc0d57 settings, 7 threads; sign-off with ``--record``
     - GDS and sign-off
     - -0.122 (own report)
     - -0.2
     - met
     - 4 gcells over (incremental global route); 0 router violations
     - see the README
     - 704,488 (check_layout)
     - close_05
   * - ECO 09, the late kit update on close 05: the fourth freeze's ECO level
     - 5bc0d57 and 9ea7ee2, 8 threads; sign-off with ``--record``
     - GDS and sign-off
     - -11.692
     - -505
     - +0.047
     - none reported (incremental global route); 0 router violations
     - pass
     - 705,075 (check_layout)
     - eco_09
   * - route 10, the fifth freeze on the derivative
     - a9542ef, 12 threads
     - GDS (the closure stage follows)
     - -0.290 (closure stage's report before repair)
     - -1.6
     - met
     - none; 0 router violations
     - see close 06
     - 703,522 (check_layout, close 06)
     - route_10
   * - close 06, closure stage on route 10: the fifth freeze's base level
     - 31d00d6, 12 threads; sign-off with ``--record``
     - GDS and sign-off
     - -0.054
     - -0.136
     - +0.051
     - 44 nets routed again; 0 router violations
     - pass
     - 703,522 (check_layout)
     - close_06
   * - ECO 10, the late kit update on close 06: the fifth freeze's ECO level
     - 31d00d6, 6 threads; sign-off with ``--record``
     - GDS and sign-off
     - -0.298
     - -1.099
     - met
     - 292 nets routed again; 0 router violations
     - pass
     - 704,038 (check_layout)
     - eco_10
