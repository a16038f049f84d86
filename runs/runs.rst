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
     -
     - not obtained
     - n/a
     - 122,245 cells
     - place_00
   * - place 00, not timing-driven
     - RTL before the solver timing pass
     - detailed placement
     - -9.183
     - -18,548.33
     -
     - not obtained
     - n/a
     - 122,245 cells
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
