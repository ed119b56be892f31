r13: full sign-off run and the project's own checks
===================================================

``make signoff SIGNOFF_ARGS=--record`` at 42b26cc rebuilt the flow from
synthesis to GDS with the fixes of r12 (clock pin buffers, a 0.15 ns bound
on the tree builder's skew, mux2_8 clock muxes, a 30% slew margin, repair on
the extracted wires), ran every check of the sign-off command with
--record, and then every own check. The sign-off run took 35 minutes, 29 of
them in the DRC deck.

.. code-block:: text

   PASS  lock size design structure bench coverage crossings equiv antenna placement
   PASS  grid parasitics electrical corners slack constrained clocks exceptions sdc
   PASS  macros gatesim power routing rtl ir lvs drc
   OPEN  mutants      23 of 30 caught (2 others proved equivalent), 19 of 20 in control logic
   figures: synth_cells=12769 cell_area_um2=2.4019e+05 wire_length_um=1.9549e+06
            power_mw=92.361 setup_slack_ns=0.62171 hold_slack_ns=0.1156
   SIGNOFF OPEN cdm_engine (not signed off): 28 passed; open: mutants
   own checks passed: check-clocks test-check-clocks scan-shift test-scan-shift reset-x
     test-reset-x idle-power test-idle-power check-floorplan test-check-floorplan handoff

Clock insertion delay and skew from the clock pin, without OCV derates, on
the extracted layout (``flow/report_clocks.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss insertion (ns)
     - ss skew (ns)
     - ff insertion (ns)
     - ff skew (ns)
     - Limit
   * - core_clk, all regions
     - 2.796 to 3.147
     - 0.351
     - 1.012 to 1.151
     - 0.138
     - 3.5, 0.6
   * - ts_clk
     - 2.136 to 2.376
     - 0.239
     - 0.784 to 0.867
     - 0.082
     - 3.0, 0.5
   * - host_clk
     - 2.129 to 2.187
     - 0.058
     - 0.773 to 0.799
     - 0.026
     - 3.0, 0.5

By region at ss, core_clk reaches gate 1 in 2.80 to 2.97 ns, gate 2 (with
the 12 SRAM clock pins) in 2.88 to 3.15, gate 3 in 2.96 to 3.00, gate 4 in
2.86 to 3.03, the ungated registers in 2.88 to 3.02 and the two storage
gates' registers in 2.81 to 3.02 ns. Every regional gate is one level below
the core_clk mux. The constraints set no slew limit on clock paths; the
slowest clock edge is 0.178 ns at ss.

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - load, ss
     - idle, ss
     - load, ff
     - idle, ff
   * - clock tree
     - 6.168
     - 1.290
     - 8.385
     - 1.733
   * - sequential
     - 7.236
     - 1.014
     - 10.728
     - 1.401
   * - combinational
     - 4.995
     - 0.071
     - 6.304
     - 0.000
   * - total
     - 18.399
     - 2.375
     - 25.417
     - 3.135

Idle is 12.9% of full load at ss and 12.3% at ff, against 15% (r11 gives
the method). The scan shift bench found all eight chains at their lengths
in the chain report (seven of 468, one of 469), and failed, as it must, on
a copy with chain 3 broken. From an all-X start with every reset held for
440 ns, stamp_ready and result_valid were 0 throughout the reset and known
in all 800 cycles after it; stamp_ready rose 523 core_clk cycles after the
release, once the clearing sweep had ended.

Global routing left 232 tracks over the reserve on 222 edges and no edge
short of tracks. The repair on extracted wires found 37 slew misses after
detailed routing and cleared them in one round; the router reports no
violations. 19,791 logic cells are placed beside the eight SRAMs.

A second ``make signoff`` on a clean clone at eb8751f, from synthesis on,
gave the same figures to the last digit: the record check, which compares
them with the ones that r13 recorded, passed 20 of 20 (SIGNOFF OPEN with 29
checks passed), and every own check passed with the same clock and power
figures.

Not checked: SRAM timing and power rest on their typical views alone and
are estimates. The mutation score stays open (the testbench description,
section Mutants, gives each survivor). The gate-level benches run without timing; the insertion and
power figures come from the flow's own extraction, not the sign-off
command's.
