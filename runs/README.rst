Runs
====

Every run that decided something has a record here. Figures are at
ss_100C_1v60 in func, with 5% OCV (10% on the SRAMs), the locked uncertainty
and ideal clocks until the clock tree exists. Area is the standard-cell area
without taps and end caps; the eight macros add 2.09 mm2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - `r01 <r01_trial_synthesis.rst>`_
     - 7ebf8d5 and 3b6d5f4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,012 cells, 0.153 mm2
   * - `r02 <r02_first_placement.rst>`_
     - cda7b23
     - global placement
     - +0.402
     - 0
     - not timed
     - not routed
     - not routed
     - 16,658 placed
   * - `r03 <r03_strips_scan_roots.rst>`_
     - 7ba4eb2
     - detailed placement
     - -0.124
     - -0.124
     - not timed
     - not routed
     - not routed
     - 17,798 placed
   * - `r04 <r04_read_tags_fix.rst>`_
     - 3f017d6
     - detailed placement
     - +0.263
     - 0
     - not timed
     - not routed
     - not routed
     - 12,833 synthesized
