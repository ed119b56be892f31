r16: mutation score of release 1.0
==================================

The sign-off mutation check of release 1.0 ran twice more at 5e83fe0, whose
RTL and testbench are those of the release. The uncommitted changes in the
tree touched neither, and the commits that followed during the second run
(up to 87715e3) change no RTL, bench or configuration of 1.0. Both runs took
the lock, design, bench, coverage and mutants checks of the sign-off
configuration with 4 cores. The first used the configuration as it is, and
the second a copy with ``patience = 20`` added at the top. Both gave the
figures of r15:

.. code-block:: text

   PASS  lock design bench coverage
   OPEN  mutants      1 of 2 items passed, 311 s (276 s at patience = 20)
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   survivors: 6, 19, 24, 27, 28, and 103 in control logic

The bar is missed by one mutant. The block needs 26 of 30 and has 25, and
the control draw passes with 19 of 20 against 14. The verdict of every
mutant is the same at both settings of patience.

Attempts at the bar
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Caught / drawn
     - Control caught / drawn
     - Outcome
   * - r13, before the attempts
     - 23 / 30
     - 19 / 20
     - survivors include 12, 17, 19 and 21
   * - schedule checks in the SRAM models (r15)
     - 25 / 30
     - 19 / 20
     - catch 12, 17 and 21, not 19
   * - window check bound to the gate cells
     - not counted
     - not counted
     - the design check fails, so it runs outside sign-off
   * - patience = 4
     - 25 / 30
     - 19 / 20
     - no verdict changed
   * - this run, patience 1 and 20
     - 25 / 30
     - 19 / 20
     - no verdict changed, proof limits unchanged

The schedule checks sit in the SRAM models and see only SRAM pins. Gate 3
clocks no SRAM, so survivor 19 is out of their reach. The window check of
gates 3 and 4 needs a ``bind`` to the kit's clock-gate cell, and the design
check refuses every bind in the bench. We ran it once more with the checker
added to a copy of the bench file list:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/inside: 3 places where the bench reaches inside the design:
           tb/gate_windows.sv:362 bind sky130_fd_sc_hd__sdlclkp_4, ...

Survivor 19
-----------

The mutant forces bit 0 of tail_count to 1 in the compare that closes gate 3
(``tail_count != ReassignClose`` in the sequencer). In the RTL, head_count
and tail_count reset to 15 and are parked there between zones. head_count
restarts from 0 at the first pass-2 read and tail_count at the last one.
Gate 3 opens when head_count is 5 and closes when tail_count is 8. With bit
0 forced, the compare sees 9 instead of 8, so gate 3 stays open from the
first pass 2 until the next core reset.

For a mutant that no run catches, the check runs a short combinational
check, a second analysis that looks for changes other than the kinds it sets
aside (RAM pins while idle and the like), limited to 12 s of CPU time, and a
proof against the RTL, limited to 20 s. For survivor 19 both runs gave the
same lines (times from the second run):

.. code-block:: text

   prlimit --cpu=20 --core=0 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   No output failed in 7 frames.  Time =     0.01 sec
   Reached limit on the number of timeframes (8).
   Networks are NOT EQUIVALENT.  Time =    10.05 sec
   Output 0 of miter "proof_proof_miter" was asserted in frame 9.

   prlimit --cpu=12 --core=0 yosys-abc -c '... pdr'
     3 : 0 15 27 31                                    5    63      1.95 sec
     3 : 0 30 53 73                                    7   172      3.88 sec
     4 : 0 37 72 62 67                                20   206      6.40 sec

The log names no signal, only the frame. We read the trace from the RTL. The
proof starts with every register at 0, so both counters begin at 0 instead
of 15 and count without any zone. head_count is 5 after the fifth edge, so
gate 3 opens at the sixth in both copies. tail_count is 8 after the eighth
edge, and the RTL closes gate 3 at the ninth while the mutant keeps it open.
That is exactly the frame 9 of the log. So the start of zeros is what opens
gate 3 in this trace. The trace itself cannot occur after a reset, because
head_count leaves 15 only at a pass-2 read.

The difference that the trace shows does occur after a reset, though. The
same count runs after every zone, and gate 3 stays open from 9 edges after
the last pass-2 read. ``make test-gate-windows`` sees it in all twelve runs
of r15, the earliest at core_clk edge 1508 (cold_start) and at edge 4164 in
the workload run. From reset the proof would need more than 514 edges, since
the first zone waits for the zone spacing after the clearing sweep. The zero
start only shortens the trace, so the proof's verdict is right and survivor
19 is not redundant logic. Only the gate cell's enable shows it, because
outside pass 2 the reassignment registers load zeros and no valid photon
(testbench description, section Mutants), and no SRAM runs on gate 3.

We watched the processes of both runs and took their CPU time when they
ended. The proof of 19 ended on its own at 14.6 and 14.2 s. The second
analysis ran twice for 19 in each run and ended at 11.9 to 12.0 s each time,
which is the 12 s limit. Its log stops at PDR frame 4 without a verdict. In
r15's full and release runs the proof log of 19 ends after the bounded check
without a verdict, which points to the 20 s limit there. A survivor stays a
survivor either way.

Patience
--------

The sign-off manual says that ``patience = N`` multiplies every tool's
time-out. At patience = 20 all 54 proof commands of the run still read
``--cpu=20`` and all 14 commands of the second analysis ``--cpu=12``, as at
patience 1, and the processes stopped at the same CPU times. Patience
therefore does not reach the proofs, and no setting of the configuration
gives them more time.

Other survivors
---------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof (20 s)
     - Second analysis (12 s)
   * - 6, cdm_reassign, ``raw_count == 0``
     - no failure in 8 frames, stopped at 19.8 to 19.9 s
     - stopped at 12 s, twice
   * - 24, cdm_hist_bank, oldest history match
     - no failure in 8 frames, stopped at 20.0 s
     - stopped at 12 s, twice
   * - 27, cdm_sequencer, ``sweep_finished`` in zone_take
     - no failure in 8 frames, stopped at 19.9 to 20.0 s
     - stopped at 12 s, twice
   * - 28, cdm_hist_bank, write_select under quiesce
     - not equivalent in frame 5, ended at 5.6 to 5.8 s
     - a change other than the set-aside kinds, in frame 7
   * - 103 (control), cdm_result_fifo, ``reset_delay[1]``
     - no failure in 8 frames, stopped at 19.9 to 20.0 s
     - stopped at 12 s twice, two shorter runs ended at 1 s

Survivors 6, 24 and 27 are left undecided by the proof, which the fixed
limits keep short. Survivor 28 is decided, from a start of zeros with free
inputs, which need not keep the reset rules of the specification. The
testbench description (section Mutants) gives the reasons why none of the
four changes an output under the inputs that the specification allows.

Diagnosis
---------

The mutation check misses its bar with 25 of 30. Survivor 19 is a real
change, seen only at the enable of the gate-3 cell, which the bench may not
bind to and which no port or SRAM pin reflects. By the reasoning of the
testbench description the other four change no output within the
specification. The proof leaves 6, 24 and 27 undecided in its fixed time,
and it finds 28 different from a start of zeros with free inputs. The check
itself works as its manual says, apart from patience, so the open item is a
missed target rather than a fault of the tool. It stays on the pending list
with these figures, and ``make test-gate-windows`` covers survivor 19
outside sign-off.

Not checked
-----------

The counterexample of the proof is not in its log, so the trace above is
derived from the RTL and the frame count, not read. The second analyses of
6, 19, 24, 27 and 103 never finished, and nothing shows what they would give
with more time. Which inputs the proof of 28 uses is not in its log either.
The reasons for survivors 6, 24, 27 and 28 rest on the testbench description
and were not proved here.
