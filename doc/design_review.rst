cdm_engine design review
========================

The plan of the block was reviewed before design work started, for ordinary
operation, for limits, errors and mode changes, and against the budgets.
Twelve findings came out of it (1 to 12), and each was fixed in the plan.
Row 19 came from the first idle power measurement on the routed layout and
changed the clock structure, so it went through the same review. Rows 20 to
24 came from a reading of the landed layout, its records and the mutation
survivors; row 22 changed the flow, and none changed the RTL. Rows 25 and
26 came from the review of the PEAK_MIN change of release 1.1 and its
layout, and both changed the ECO's RTL patch. Row 33 came from a reading
of release 1.3 against the interface description of 1.2 and changed the
RTL patch of 1.3.
The fixes are in the cdm_engine specification, except where a row says
otherwise. A second reading of the plan
found six further cases (13 to 18). The specification already answers each
of them, in several cases with a different mechanism than the one first
suggested, and the rows give the answer that holds.

Sections are those of the cdm_engine specification unless another document
is named. The status column says what has run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 22 6

   * - No.
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
     - Status
   * - 1
     - A reset from another domain acted on running logic at any instant. A
       host reset just before a core edge cleared the FIFO full flag inside
       the readout's setup window, and a word was skipped or the state
       machine hung. A core reset dropped stamp_ready unaligned to ts_clk.
     - high
     - Every reset reaches each domain through two of its own flip-flops,
       for assertion and release, and a host reset makes the readout resend
       its packet from the header. Clocks, modes and resets, Resets, and
       Units and pipeline, Result FIFO and confirmation.
     - Testbench runs test=resets (each reset alone, together, in a zone,
       inside a packet, with result_ready low) and test=reset_sweep (resets
       stepped over the phases of both crossings). Clock-domain crossing
       check on the final netlist (r13).
     - passes (r13)
   * - 2
     - In the stream Z0 E0 Z1 E1 W, the code-table write was applied in the
       idle cycle between the two zones, so zone 1, closed before W, was
       scored with the new table.
     - medium
     - A code-table write waits in the parser, and the stream behind it,
       until no closed zone is queued or in a pass. Function, Code table.
     - Testbench run test=ordering, code-table and register writes right
       after end markers while zones are queued.
     - passes
   * - 3
     - Nothing realigned the stream after a reset. A core reset after photon
       200 of a zone flushed the FIFO, and the remaining 311 photons with
       the end marker were reported as a normal zone.
     - medium
     - Zones open with a start marker, and after a core or ts reset the
       parser drops photons until the next one. Function, Zones, and
       Clocks, modes and resets, Resets.
     - Testbench runs test=resets and test=reset_sweep: every packet must
       equal one of a whole zone's packets.
     - passes
   * - 4
     - The background h_c / 512 is 0 or 1 as an integer. Hit counts (512,
       470, 430, 400) gave backgrounds (1, 0, 0, 0) instead of about (1.0,
       0.92, 0.84, 0.78), and the true code lost a third of its weight.
     - high
     - Counts are kept at 512 times scale, n_c = max(512 raw_c - h_c, 0) in
       19 bits and S in 21 bits. Function, Reassignment (pass 2).
     - Reference model unit test of the worked example. Testbench run
       test=edges with a background-only zone and one return per code.
     - passes
   * - 5
     - scan_en was held by case analysis in both modes, so it was never
       timed, and sign-off rejects an inserted enable that is constant in
       every mode. In shift the functional outputs had no output delay, and
       in func the stitched scan_out had none.
     - medium
     - scan_en is an input timed on scan_clk in shift, with the budget of
       scan_in, and every port is constrained or a commented false path in
       each mode. Clocks, modes and resets, Modes, and cdm_engine
       interface, Ports.
     - Early sign-off run on the placed layout (run r03). Full sign-off run
       r08: sdc, constrained, exceptions and slack pass in func and shift
       at ss and ff.
     - passes (r08, r13)
   * - 6
     - Pass 2 wrote about 10 cycles after its photon read, against the limit
       of 7 that holds for both passes. With a registered front end the bank
       data came at edge 5, and one cycle could not hold the sum,
       reciprocal, multiply and add.
     - medium
     - The photon buffer's read data drive the code-table address directly
       (a half-cycle path), so bank data come at edge 4, pass 1 writes at
       edge 5 and pass 2 at edge 7. Units and pipeline, Front end.
     - Placed timing of the half-cycle path (+2.40 ns, run r02). Read-to-
       write latency assertions in cdm_hist_bank, active in every bench
       run. Sign-off slack in every mode and corner (r08).
     - passes (r08, r13)
   * - 7
     - A same-edge read and write of one bin returns an undefined word.
       Forwarding only the weighted half left the raw half, which feeds n_c
       and S, corrupt. With 100 photons in one bin about one in five
       collides, and a behavioural SRAM model hides it.
     - medium
     - Each bank keeps its last four writes as whole words and forwards the
       newest match. Units and pipeline, Front end.
     - Testbench run test=collide with the SRAM model that returns X on a
       same-edge collision.
     - passes
   * - 8
     - Seven of the nine read-address pins of a 512 x 32 bank sit on its end
       edge, 320 to 416 um from the read-data edge that faces the trunk.
     - low
     - The read address is routed through the channel beside the bank and
       counted in its tracks and in the address timing. Physical design,
       Floorplan sets the channels (at least 60 um) but does not yet name
       this route.
     - Global-route congestion (r06): no edge short of tracks, 185 edges
       one track over the reserve east of the trunk's middle. Detailed
       routing clean (r07, r08).
     - routes clean; the crowded block is open
   * - 9
     - The gates cannot see the clock at 0.3 ns. The pin is 537 um from the
       mux, which costs 0.46 ns, so they see it at about 0.8 ns. The
       farthest sink is 1.95 mm away, and clkbuf_16 stages at 650 um give
       3.36 ns derated (4.03 ns at 325 um) against 3.5 ns.
     - medium
     - A stage-by-stage insertion budget of 3.2 ns of 3.5 ns, with the
       gates one level below the mux and seeing the clock at 0.8 ns.
       Physical design, Clock structure.
     - Per-region insertion and skew check at ss and ff on the extracted
       layout, ``make check-clocks`` (r05 to r08, r10, r13). Region-wide
       trees reached 3.86 ns; trees built by cluster below drivers beside
       each gate reach 2.80 to 3.15 ns with 0.35 ns of skew (r13).
     - passes (r13)
   * - 10
     - A register write between zones stalled the stream behind it. One
       write per zone with the stamp port saturated gave about 2,080 cycles
       per zone against 1,600.
     - medium
     - Register writes never stall, and each zone copies the registers when
       it closes. Function, Registers.
     - Testbench run test=workload with one register write per zone: six
       intervals of 1,549 cycles, and a check that stamp_ready never falls
       for a register write.
     - passes
   * - 11
     - The SRAM read budget was taken as 4.7 ns, but uncertainty, skew,
       clock OCV and scan flip-flop setup leave about 3.9 ns. A read-data
       pin allows 27.6 fF (about 115 um of met3), so an unbuffered wire
       across the trunk breaks its limit.
     - low
     - A 3.9 ns budget, and a buffer or the capture register within 100 um
       of every read-data pin. Physical design, Timing budgets.
     - Placed timing of the SRAM read paths (code table +2.90 ns, bank read
       +4.10 ns, run r02). Sign-off slack and electrical checks (r08, r09).
     - passes (r09, r13)
   * - 12
     - The code table was left ungated, although only intake and
       configuration may stay ungated. Its two macros' clocks cost about
       4.6 mW at idle.
     - low
     - The code table sits under gate 2, which also opens for code-table
       writes. Clocks, modes and resets, Clock gating.
     - The code-table wrapper is clocked by gate 2 in the RTL. Sign-off
       power of the workload (92.4 mW, r13). Idle power check on the
       workload's idle stretch, ``make idle-power`` (r11, r13).
     - passes (r13)
   * - 13
     - After one zone both result FIFO pointers are 9 and gate 4 is closed.
       A host reset alone cleared the read pointer while the write pointer,
       without a clock edge, kept 9, and the nine old words came out again
       behind a valid header.
     - high
     - Neither pointer is cleared by one side's reset alone. A host reset
       flushes the read side up to the write pointer, so no old word comes
       out. Clocks, modes and resets, Resets (Host reset alone, Resets
       together).
     - Testbench run test=resets with a host reset between packets, when
       gate 4 is closed: no word may come out.
     - passes
   * - 14
     - A ts reset cleared the stamp FIFO write pointer at once, and for one
       core cycle the FIFO looked non-empty. The parser took a stale word
       from 16 writes back, such as the previous end marker, and closed a
       cut zone. Equal synchronizer delays in simulation hide it.
     - medium
     - A ts reset alone clears no pointer and the FIFO keeps its words. The
       first word after the reset carries a restart flag, and the parser
       abandons the open zone before it handles that word. Clocks, modes
       and resets, Resets (ts reset alone).
     - Testbench run test=reset_sweep with ts resets stepped over seven
       ts_clk cycles around an end marker: the cut zone gives no packet.
     - passes
   * - 15
     - A core reset during a code-table write cleared the address, select
       and write flip-flops asynchronously at slightly different times, so
       the macro could write shot 256 instead of 300, and gate 2 could pass
       a short pulse. RTL simulation and static timing both miss it.
     - high
     - The core reset clears the SRAM selects and gate enables synchronously
       and asserts the internal reset one cycle later, with the gated clocks
       stopped. Clocks, modes and resets, Resets (Core reset alone).
     - Testbench run test=resets with a core reset at twelve points of a
       burst of code-table rewrites; every later packet must match the
       model. A deliberately broken copy of the RTL was seen to fail it.
     - passes
   * - 16
     - A packet takes 107 ns to write and at least 180 ns to read. A host
       reset after word 5 had been read flushed words 6 to 9, and the
       readout, already done with the packet, sent nothing again. With
       result_ready low a whole packet could be lost.
     - medium
     - The readout holds each packet until it sees the FIFO read empty with
       the host side active throughout, and only then starts the next
       sweep. After a host reset it writes the packet again from its
       header. Units and pipeline, Result FIFO and confirmation.
     - Testbench run test=resets with host resets inside a packet and with
       result_ready low: every packet arrives whole at least once.
     - passes
   * - 17
     - With the stamp port saturated, a core reset cleared the parser and
       the FIFO read side at once, while stamp_ready stayed high for two or
       three ts_clk cycles and the port took words that the flush then
       dropped.
     - medium
     - The core reset first drops stamp_ready through two ts_clk flip-flops
       and waits to see that state in the core before it resets anything.
       Words taken before it fell can still be flushed, so the host repeats
       recent configuration (cdm_engine interface, Resets). Clocks, modes
       and resets, Resets (Core reset alone).
     - Testbench checks in every run that no stamp word is accepted later
       than three ts_clk edges after core_rst_n falls and until the
       clearing sweep ends.
     - passes
   * - 18
     - At REASSIGN_CYCLES = 2 with two multipliers for four codes, codes 2
       and 3 would multiply in cycle 7 and write at edge 8, beyond the limit
       of 7 cycles.
     - low
     - The setting keeps all four multipliers and reads a photon every
       second cycle, so every code still writes at edge 7. A 512-photon
       zone then takes 2,060 cycles, above 1,600. Units and pipeline, Zone
       schedule.
     - Synthesis at both settings (run r01). The sign-off bench keeps the
       default parameter, so ``make test-reassign2`` runs all twelve bench
       runs against a copy of the RTL with the default set to 2, where the
       bench expects 3n + 524 cycles and at most 2,150.
     - passes (2,061 cycles a zone)
   * - 19
     - The routed layout of run r09 took 29.8% of full-load standard-cell
       power at idle at ss and 30.4% at ff, against at most 15%. Nearly all
       of it was the clock of registers that never stop: the 528 stamp FIFO
       flip-flops on ts_clk, 631 ungated core flip-flops, and their trees.
     - medium
     - Three storage gates of the regional gates' cell stop the clock of the
       stamp FIFO words, of the configuration registers and zone records,
       and of the parser's write fields, each open exactly in the cycles
       in which those registers load. They stand one level below their mux
       like the regional gates. Clocks, modes and resets, Clock gating.
     - Idle power check on the routed layout (``make idle-power``) at ss
       and ff: 12.9% and 12.3% (r13); all testbench runs, equivalence and
       the clock check (r13).
     - passes (r13)
   * - 20
     - The records said of static IR drop only that it passes, so the drop
       that the block spends of the 3% per rail, and the power that it rests
       on, could not be read.
     - low
     - No design change. Every ``make signoff`` now writes the worst static
       drop of each rail and the power of the analysis with the worst paths
       (``scripts/path_excerpt.py``). The analysis takes each SRAM's typical
       Liberty power plus the 5 mW a macro that the specification sets,
       which is an estimate. Physical design, Power grid.
     - Sign-off run r15: VPWR 0.816 mV (0.05%) and VGND 0.747 mV (0.04%)
       at 92.0 mW, of which the eight SRAMs take 67.9 mW.
     - passes (r15)
   * - 21
     - The final record gave the setup and hold slack but no path, so the
       reader could not see where the margin sits or what limits it.
     - low
     - No design change. The run record gives the worst setup and hold path
       of each mode at ss and ff, with the launching and capturing clock,
       the data delay and the largest stage. The worst setup path at ss is
       the weight multiply-add of cycle 6 (reassignment) into a histogram
       bank, about 10.2 ns of data, led by the full-adder stages of the
       multipliers (up to 1.14 ns each).
     - Sign-off run r15, the worst paths in its record.
     - passes (r15)
   * - 22
     - The cluster balance aimed 0.15 ns short of the latest cluster, an
       offset fitted against extraction on the r10 layout. Placement
       estimates scatter from extraction by cluster (up to 0.13 ns late for
       the far gate-1 clusters), so a derivative or an ECO could miss the
       3.5 ns insertion without warning.
     - medium
     - The balance runs again on the final global routes, which track
       extraction within about 0.02 ns from cluster to cluster, and never
       pushes a cluster past the latest one's own arrival. No offset is
       left. Clocks, modes and resets, Clock structure.
     - Run r14 (measurement and trials), run r15 and ``make check-clocks``:
       core_clk 2.860 to 3.125 ns at ss, skew 0.265 ns.
     - passes (r15)
   * - 23
     - The two SRAM models of the testbench repeated one body, so a fix in
       one could miss the other.
     - low
     - One body serves both (testbench description, SRAM models).
     - Sign-off bench, gate simulation and mutants in run r15.
     - passes (r15)
   * - 24
     - Several mutation survivors change behaviour that the specification
       fixes, though not at the ports: gate 3 open from the first pass 2
       until the next core reset, both photon-buffer halves read at edges
       that the schedule does not call for, and a stray histogram write at
       the first gate-2 edges after a core reset. The bench did not check
       these rules, so 23 of 30 mutants were caught against 26.
     - medium
     - No design change. The specification states each SRAM port's
       accesses by phase, the edges that each regional gate may run around
       its use, and the capture state in test mode (Clock gating, SRAM
       access, Test mode). Checkers in the SRAM models hold the bench to
       them, and the cold_start run ends with a zone on scan_clk. Gates 3
       and 4 have no SRAM, and sign-off refuses a bind to the gate cell, so
       their windows are checked by ``make gate-windows`` outside it.
     - Sign-off mutants: 25 of 30 and 19 of 20 (r15), catching 12, 17 and
       21. ``make test-gate-windows`` catches 19 (r15).
     - open: 25 of 30 against 26 (testbench description, Mutants)
   * - 25
     - Release 1.1: PEAK_MIN is written after a zone's end marker while
       that zone waits behind two queued zones. A readout that took the
       threshold from the live register at sweep start would apply the later
       write to the earlier zone, so a peak of 4,700 with PEAK_MIN raised to
       4,701 after the end marker would be reported as bin 0. The same holds
       for a core reset between the write and the zone. A strict compare
       (greater than) would also drop a peak of weighted count 0 at PEAK_MIN
       = 0, and so change packets of release 1.0.
     - medium
     - The zone record takes PEAK_MIN at the end marker with the other three
       registers, and the active and sweep copies carry it to the readout.
       A peak is reported when its weighted count is at or above PEAK_MIN
       (Registers, Readout; interface description, Registers).
     - Testbench case peak_min of release 1.1 (writes after end markers,
       behind two queued zones, a core reset, thresholds one below, equal to
       and one above each peak); the runs of 1.0 unchanged at PEAK_MIN = 0.
       Faults planted by hand in a copy of the patched RTL (live register,
       strict compare, no reset, weight word only) each failed at least two
       runs; they are not kept in the repository.
     - passes (r18)
   * - 26
     - Release 1.1 layout: the 16-bit compare of a code's best weighted
       count with PEAK_MIN ran through 16 gates along the 570 um column of
       that code's count registers, and missed setup by 2.0 ns after
       routing (run r17).
     - medium
     - The compare is registered in two byte halves, each with a cycle of
       its own, and the flags are combined in front of the packet words.
       The counts settle at least two edges before a burst's first peak
       word (Releases).
     - Sign-off timing of the ECO layout in both modes at both corners.
     - passes (r18)
   * - 27
     - Release 1.2: a spare flip-flop hung on a clkbuf_4 leaf 100 um away
       adds about 20 fF and moves every sink of that leaf by about 75 ps at
       ss; r17 saw 193 and 248 ps of clock slew on new registers 416 um from
       their leaf.
     - high
     - A leaf net that gains pins keeps its wiring and gains a stub, and
       takes only the load that its buffer's slow delay table turns into
       14 ps or less. A site stands within 20 um of its leaf buffer; where
       no leaf can take it, a new leaf buffer (clkbuf_4, clkbuf_8 past
       100 um, or up to 200 um in ts_clk and host_clk) beside a leaf and
       fed from its net takes the site, only where the spares' expected
       arrival stays 20 ps inside the skew limit and the new net's expected
       routed length within 400 um, and the new leaf nets are routed ahead
       of the other new nets. Fed from the parent net, new leaves
       had the upper clock nets laid anew, or with those nets held, moved
       the sinks below them by twice the parent's own change, and a second
       buffer level put ts_clk and host_clk past their skew limit (Spare
       cells; runs r19, r21, r23, r25 and r26). A last round takes such
       siblings only within every leaf's budget on the parent net, with
       the parent's wiring held and the branch joined on the parent's via
       stack (runs r30 to r32).
     - Clock comparison by region against 1.1 at ss and ff, every sink of
       1.1 within 20 ps (check-clock-moves); spare check, leaf distance;
       the stage's own check that every old shape of those nets stays.
     - met: every sink of 1.1 within 13.0 ps at ss and 5.7 ps at ff (r32)
   * - 28
     - Release 1.2: the router moves unchanged neighbours and clock trunks.
       r18 routed 2,332 unchanged nets again, and host_clk's latest sink
       moved 26 ps with no host_clk sink added.
     - high
     - Every net whose connections do not change is held as special wiring
       in the routing sessions, and only the changed nets' wiring is
       spliced into the placed layout. Spares stand only where their met1
       and pin access keep clear of the held wiring, and 2 um clear of the
       port paths, which with the clock trunks keep new wires 0.8 um off;
       the port paths on every layer and 16 buffer levels deep, as far as
       the scan-enable tree's worst path (r23). Nets that the last session
       leaves in violation are routed again in a session of their own, with
       the held wiring not widened (r29).
     - Frozen figures (nets rerouted equal to the changed nets); clock
       arrival comparison; port slack within 5 ps of 1.1, the scan ports in
       shift mode.
     - met: 586 nets routed, exactly the changed ones, the others byte for
       byte; port slack within 3.9 ps (r32)
   * - 29
     - Release 1.2: balancing the chains to within one flip-flop would move
       flip-flops of 1.1 between chains, with long scan hops, new lockup
       crossings and new shift hold paths at ff.
     - medium
     - The stitching of 1.1 stays. Each site goes ahead of the nearest
       flip-flop of its clock in a chain that stays no longer than 508, on
       a scan hop of its own, buffered where no such chain lies within
       320 um; host_clk's spares enter a core_clk chain as one run behind
       one lockup latch. No spare follows a synchroniser's first stage.
       ts_clk's spares take a storage register's scan hop, which is also a
       logic net, behind a delay cell against hold at ff (r23).
     - Scan-shift simulation of every chain on the 1.2 netlist; shift hold
       at ff in sign-off; spare check, chain order and longest chain.
     - passes: order of 1.1 kept, chains 472 to 508, scan shift (r32)
   * - 30
     - Release 1.2: two spare flip-flops per cluster cannot cover seven
       clock trees. A later state bit of ungated readout control would take
       a gate-4 spare, which freezes while gate 4 is closed, or a host_clk
       spare, which adds an unsynchronized crossing.
     - medium
     - Flip-flop sites per tree (ungated, gates 1 to 4, ts_clk, host_clk),
       on free-running leaves, so that every flip-flop has a spare of its
       own tree within 200 um; the free-running ones count in the idle
       budget.
     - Spare check, reach per tree; idle power on the 1.2 layout.
     - not met: 34 flip-flops beyond 200 um (r29: 43, r24: 119, r22:
       638), the host_clk result registers, gate 4 and gate 3 registers
       beside them and ts_clk's status synchroniser; idle power 13.8%
       at ss (r32). The result FIFO's free rows lie under held wiring (r28,
       r32). Siblings on parent nets and scan hops through the channels
       reached the hist banks' write masks (r30 to r32).
   * - 31
     - Release 1.2: a later metal-only change cannot repair an antenna on a
       long wire to a spare input, because a diode is a base-layer cell.
     - medium
     - Three unconnected diodes in each gate cluster.
     - Spare check, cluster cells and free diodes.
     - passes: 201 free diodes in 67 clusters (r32)
   * - 32
     - Release 1.2: racing resets clear one side of a FIFO behind the other.
       A host reset that ends one core_clk cycle after a core reset begins
       lets the core clear the result FIFO's write pointer on an old view
       of the host side, which has already stopped following it, and the
       host receives seven old words without a header. A ts reset that
       begins 1.5 cycles before a core reset ends clears the stamp FIFO's
       write pointer after the core has stopped flushing, and a dropped
       zone's packet arrives rebuilt from old words.
     - high
     - A write pointer is cleared only after the read side has answered a
       clear request during its own flush; the read side follows the
       pointer until a cycle after the request has gone (host side
       inactive, stamp FIFO read as empty while the core runs). Requests
       rise 16 core_clk or eight ts_clk cycles into a reset, so an old
       answer is never taken for a new one. Release 1.3, an ECO on the
       layout of 1.2.
     - Testbench run reset_race, each pair stepped in half cycles with
       words in the FIFOs; four-state reset check of the 1.3 netlist.
     - passes on 1.3 (fails on the RTL of 1.2 in both pairs, r33;
       sign-off bench and reset check, r36)
   * - 33
     - Release 1.3: a ts reset that meets a core reset holds the core in
       reset until the ts reset ends, because the core held its internal
       reset while it answered the stamp FIFO's clear request. With
       core_rst_n low for 400 ns, and ts_rst_n falling 100 ns after it and
       rising 2,000 core_clk cycles after core_rst_n, stamp_ready rose 2,528
       cycles after core_rst_n, where 1.2 gave 2,005.
     - medium
     - The read side follows the write pointer, and the parser sees the FIFO
       empty, while the core answers; the internal reset and the clearing
       sweep no longer wait. stamp_ready rises at the later of 523 cycles
       after core_rst_n and 7 to 13 after ts_rst_n. Resets together.
     - Testbench run reset_race, third part: ts_rst_n rising from 20 cycles
       before to 2,000 after core_rst_n, stamp_ready's rise timed against
       both releases.
     - passes on 1.3 (fails on the earlier patch of 1.3 from 0 cycles on,
       r35; sign-off bench, r36)

The reviews also checked and found sound the pass-1 forwarding depth, the
drain between the passes, the bin range of -255 to 511, saturation of the
weighted count, an empty zone and a zero weight sum, the lockup latch
polarity, the gate-enable budget, the port budgets at the pins, scan shift
timing, the core size, the pin counts per edge, the channel track counts and
static IR drop fed from met5.
