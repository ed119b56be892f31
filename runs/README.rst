Runs
====

Every run that decided something has a record here. Figures are at
ss_100C_1v60 in func, with 5% OCV (10% on the SRAMs), the locked uncertainty
and ideal clocks until the clock tree exists. Area is the standard-cell area
without taps, end caps and fill; the eight macros add 2.09 mm2. From r05 on
the clocks are propagated and hold is given at both corners. The worst slack
then includes two scan_in paths that the func constraints put under a
crossing bound (r05), so the core_clk slack stands beside it.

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
   * - `r05 <r05_clock_trees.rst>`_
     - on b33455f
     - clock trees, repair
     - -5.092 (core_clk +0.564)
     - -10.062
     - +0.188 ss, +0.100 ff
     - not routed
     - not routed
     - 18,082 cells, 0.221 mm2
   * - `r06 <r06_global_route.rst>`_
     - on b33455f
     - global routing, repair, antennas
     - -7.021 (core_clk +0.398)
     - -13.826
     - +0.388 ss, +0.121 ff
     - none short of tracks, 185 edges over the reserve
     - not routed
     - 19,321 cells, 0.234 mm2
   * - `r07 <r07_detailed_route.rst>`_
     - on b33455f
     - detailed routing, fill, GDS
     - -6.856 (core_clk +0.338)
     - -13.673
     - +0.367 ss, +0.119 ff
     - as r06
     - 0 (router and sign-off check)
     - 19,602 cells, 0.235 mm2
   * - `r08 <r08_first_signoff.rst>`_
     - 436b714
     - full sign-off run on r07
     - +0.557 (sign-off)
     - 0
     - +0.116 (sign-off)
     - as r06
     - 0 (DRC deck and router)
     - 12,825 synthesized, 0.235 mm2
   * - `r09 <r09_second_signoff.rst>`_
     - 9cd2d81
     - full sign-off run, SIGNOFF OPEN
     - +0.322 (sign-off)
     - 0
     - +0.089 (sign-off)
     - none
     - 0 (DRC deck and router)
     - 12,825 synthesized, 0.231 mm2
   * - `r10 <r10_clock_clusters.rst>`_
     - on 21bf281 to 192f755
     - clock trees (trials), two of them routed
     - n/a
     - n/a
     - n/a
     - not judged
     - not judged
     - latest cluster 3.39 to 4.6 ns at the tree stage
   * - `r11 <r11_idle_power.rst>`_
     - r09's layout, then a first version of 49da63c
     - idle power on routed layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 29.8% then 14.8% of full load at ss
   * - `r12 <r12_signoff_clusters.rst>`_
     - on 49da63c
     - full sign-off run, SIGNOFF FAIL (electrical)
     - +0.247 (sign-off)
     - 0
     - +0.089 (sign-off)
     - none short of tracks
     - 0 (DRC deck and router)
     - 12,799 synthesized, 0.239 mm2
   * - `r13 <r13_signoff_final.rst>`_
     - 42b26cc
     - make signoff: SIGNOFF OPEN, own checks pass
     - +0.622 (sign-off)
     - 0
     - +0.116 (sign-off)
     - none short of tracks, 222 edges over the reserve
     - 0 (DRC deck and router)
     - 12,769 synthesized, 19,791 routed, 0.240 mm2

   * - `r14 <r14_clock_balance.rst>`_
     - 7c83675
     - cluster balance on global routes, routed (trials)
     - +0.492 (flow, ss)
     - 0
     - +0.116 ff (flow)
     - none short of tracks, 84 edges over the reserve
     - 0 (router)
     - core_clk 2.860 to 3.125 ns at ss
   * - `r15 <r15_signoff_release.rst>`_
     - 2e4bb5c, then 6dd283d
     - make signoff: SIGNOFF OPEN (mutants), own checks pass; release run
     - +0.641 (sign-off)
     - 0
     - +0.111 (sign-off)
     - none short of tracks, 105 edges over the reserve
     - 0 (DRC deck and router)
     - 12,769 synthesized, 20,139 routed, 0.240 mm2
   * - `r16 <r16_mutants_release_1_0.rst>`_
     - 5e83fe0
     - sign-off lock, design, bench, coverage and mutants of 1.0, twice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 25 of 30 and 19 of 20 at patience 1 and 20
   * - `r17 <r17_eco_development.rst>`_
     - 87715e3 to 62067d8
     - release 1.1 ECO on the routed database of r15, routed (trials)
     - +0.632 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a (incremental routing)
     - 0 (router)
     - 13,069 synthesized; 822 cells added, 280 removed, 0 moved
   * - `r18 <r18_signoff_release_1_1.rst>`_
     - acef3fd, then e134f7c
     - make eco, make ECO=1 signoff: SIGNOFF OPEN (mutants), own checks pass; release run
     - +0.631 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a (incremental routing)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 20,699 placed, 0.247 mm2
   * - `r19 <r19_spares_development.rst>`_
     - 39784d9 to 63b5a75
     - release 1.2 spare stages on the routed database of r18 (trials)
     - +0.483 (router's estimate)
     - 0
     - +0.101 (router's estimate)
     - n/a (changed nets only)
     - 0 on routed nets (router)
     - 13,069 synthesized; 983 cells added, 0 moved
   * - `r20 <r20_signoff_release_1_2.rst>`_
     - 7cfc24d (layout 63b5a75), then ade383a
     - make spares, make ECO=2 signoff: SIGNOFF OPEN (mutants), own checks of spare reach and clock moves fail; release run
     - +0.633 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 21,682 placed, 0.256 mm2
   * - `r21 <r21_spares_clock_moves.rst>`_
     - 1db40bf to c4e02a5
     - release 1.2 spare stages with leaf nets kept and a load budget (trials)
     - +0.632 (sign-off, partial run)
     - 0
     - +0.097 (sign-off, partial run)
     - n/a (changed nets only)
     - 0 on routed nets (router)
     - 13,069 synthesized; 1,083 cells added, 0 moved
   * - `r22 <r22_signoff_release_1_2.rst>`_
     - c4e02a5, then 4a60836
     - make spares, make ECO=2 signoff: SIGNOFF OPEN (mutants), own check of spare reach fails, clock moves pass; release run
     - +0.632 (sign-off)
     - 0
     - +0.097 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 0.256 mm2
   * - `r23 <r23_spares_ts_clk.rst>`_
     - 742da53 to b550951
     - release 1.2 spare stages with ts_clk sites (trials); make ECO=2 signoff at 15c9cd8: SIGNOFF FAIL (electrical, one scan net's slew)
     - +0.630 (sign-off)
     - 0
     - +0.096 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized; 1,108 cells added, 0 moved
   * - `r24 <r24_signoff_release_1_2.rst>`_
     - b550951, then e596803
     - make spares, make ECO=2 signoff: SIGNOFF OPEN (mutants), own check of spare reach fails (119 beyond), clock moves pass; release run
     - +0.631 (sign-off)
     - 0
     - +0.096 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 0.256 mm2
   * - `r25 <r25_spares_siblings.rst>`_
     - df4a62e with trial changes, not landed
     - release 1.2 spare stages with siblings on the parent nets (trials): routed clean, clock moves fail (ungated +25.4 ps); dropped
     - n/a
     - n/a
     - n/a
     - n/a (changed nets only)
     - 0 (router, changed nets)
     - n/a
   * - `r26 <r26_spares_arrival.rst>`_
     - 63476a9 to 7cc0fd4, main build
     - release 1.2 spare stages with feeders chosen by the spares' expected arrival and new leaf nets routed first: 47 beyond 200 um (119 before), clock moves pass, core_clk skew 0.559 ns
     - n/a
     - n/a
     - n/a
     - n/a (changed nets only)
     - 0 (router, changed nets)
     - n/a
   * - `r27 <r27_signoff_release_1_2.rst>`_
     - 614df15, then 1465ec9
     - make spares, make ECO=2 signoff: SIGNOFF OPEN (mutants), own check of spare reach fails (47 beyond), clock moves pass; release run
     - +0.635 (sign-off)
     - 0
     - +0.094 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 0.257 mm2
   * - `r28 <r28_spares_crowded.rst>`_
     - d41c629 with trial changes, not landed
     - release 1.2 spare plan with a last round fed from leaves in crowded wiring and from latch and SRAM clock leaves: one more gate 4 site (47 to 43 beyond by the plan's count); the router's rest pass left one short between two new nets; dropped
     - n/a
     - n/a
     - n/a
     - n/a (changed nets only)
     - 5 (router, changed nets)
     - n/a
   * - `r29 <r29_signoff_release_1_2.rst>`_
     - 7c6890e
     - release 1.2 with r28's third round and a repair pass for the two nets that the rest pass left shorted; make spares, make ECO=2 signoff: SIGNOFF OPEN (mutants), own check of spare reach fails (43 beyond), clock moves pass; release run
     - +0.634 (sign-off)
     - 0
     - +0.094 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 0.257 mm2
   * - `r30 <r30_spares_siblings.rst>`_
     - 732965f with trial changes (c7ad590 on a branch), landed later with r31 and r32
     - release 1.2 spare plan with a last round of sites on siblings of leaves, fed from the parent nets: bank 2's write masks reached (39 beyond), clock moves pass; make ECO=2 signoff on a clean clone: SIGNOFF FAIL on routing and DRC at the one place where the sibling's branch joins the parent net (two via stacks 0.34 um apart on the leaf's input pin); fixed in r31
     - +0.634 (sign-off)
     - 0
     - +0.094 (sign-off)
     - n/a (changed nets only)
     - 3 (DRC deck: ct.2, m1.2, m2.2 at one join)
     - 13,069 synthesized, 0.257 mm2
   * - `r31 <r31_spares_sibling_join.rst>`_
     - 2bd6812
     - r30's layout with the sibling's branch joined on the parent's via stack; make spares, make ECO=2 signoff on a clean clone: SIGNOFF OPEN (mutants), own check of spare reach fails (39 beyond), clock moves pass
     - +0.634 (sign-off)
     - 0
     - +0.094 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 0.257 mm2
   * - `r32 <r32_signoff_release_1_2.rst>`_
     - de2c019
     - release 1.2 with r31's join, scan hops through the channels between the macros for the sibling sites and for sites without a chain, and the splice dropping a branch via on the parent's; make spares, make ECO=2 signoff on a clean clone: SIGNOFF OPEN (mutants), own check of spare reach fails (34 beyond), clock moves pass; release run: FAIL on the mutants alone, record 20 of 20. A first clone at 9aa3122 failed the routing check on a duplicated mcon at the bottom join
     - +0.635 (sign-off)
     - 0
     - +0.096 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,069 synthesized, 0.257 mm2
   * - `r33 <r33_fix_development.rst>`_
     - cb1f813 to c16c86c and the work that followed
     - release 1.3 development: the request-and-answer pointer clears and the racing-reset run (fails on 1.2 in both pairs, passes on the repair); the ECO on the layout of 1.2 in seven tries (pin access, kept signal nets, new leaves' branches, crowding round the result FIFO, a released net at a scan pin, a new register on a spare's tied scan enable, slew of a detoured new net)
     - +0.481 (extracted, before the last repair)
     - 0
     - +0.099 (extracted)
     - n/a (changed nets only)
     - 0 (router)
     - 13,139 synthesized
   * - `r34 <r34_signoff_release_1_3.rst>`_
     - 387578d
     - release 1.3: make fix, make ECO=3 signoff on a clean clone: SIGNOFF OPEN (mutants, 24 of 30 in 1.3's own draw), frozen, DRC, LVS and goals pass (196 cells added, 997 nets rerouted); every own check passes; release run: FAIL on the mutants alone, record 20 of 20
     - +0.631 (sign-off)
     - 0
     - +0.097 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,139 synthesized, 0.259 mm2
   * - `r35 <r35_fix_handshake_development.rst>`_
     - b72af8e to d23e6f3
     - release 1.3 again: the stamp FIFO's read side follows and reads empty while the core answers, so a ts reset no longer holds the core in reset; the racing-reset run's third part (fails on r34's patch from D = 0, passes on this one); the ECO from the layout of 1.2 in four tries (a grown signal net routed whole, a released net walled in, a repair pass walled in, repair rounds from old wiring)
     - +0.630 (sign-off slack)
     - 0
     - +0.097 (sign-off slack)
     - n/a (changed nets only)
     - 0 (router)
     - 13,170 synthesized
   * - `r36 <r36_signoff_release_1_3.rst>`_
     - d23e6f3 (layout), 999e942 (sign-off)
     - release 1.3 with the repaired stamp FIFO clear: make fix and make ECO=3 signoff on a clean clone: SIGNOFF OPEN (mutants, 24 of 30 in 1.3's draw), frozen, DRC, LVS and goals pass (289 cells added, 1,321 nets rerouted); every own check passes; release run: FAIL on the mutants alone, record 20 of 20
     - +0.630 (sign-off)
     - 0
     - +0.097 (sign-off)
     - n/a (changed nets only)
     - 0 (DRC deck and router)
     - 13,170 synthesized, 0.259 mm2
