r31: the sibling's branch joined on the parent's via stack
===========================================================

r30 reached bank 2's write masks with a site on a sibling of a leaf, but
the sign-off command failed routing and DRC at the leaf's input pin, where
the sibling's branch met the parent net. The branch had its own via stack
there, 0.34 um from the parent's. This run fixes the join and signs off
the layout of r30's fourth trial again. Its changes were rebased on the
records of r29 and r30 and later landed with r32, which superseded it as
release 1.2.

The fix
-------

The branch is routed as a net of its own, ``eco2_tap_<leaf>``, in the
first routing session. The parent's shapes at the leaf's pin are left out
of the held wiring there, since they otherwise wall the pin in (r25). In
r30 the router reached the pin by a via stack at (1257.41, 1662.77), beside
the parent's stack at (1257.41, 1663.11):

.. code-block:: text

   branch  met2 ( 1257410 1661580 ) ( * 1662770 )   M1M2_PR and L1M1_PR at 1662770
   parent  met2 ( 1257410 1663110 ) ( * 1663300 )   M1M2_PR and L1M1_PR at 1663110

``scripts/spare_splice.py`` now looks, when it joins a branch to its parent
entry, for a via stack of the branch within 1 um of one of the parent's in
the same column. It drops the branch's stack and runs its met2 on to the
parent's via:

.. code-block:: text

   joined  met2 ( 1257410 1661580 ) ( * 1663110 )   on the parent's M1M2_PR

A stack beside the parent's off its column, more than one such stack, or a
met2 run that does not end at the stack stops the splice, since the script
has no rule for them. No cell and no other net changed, and the routed DEF
of the layout came out the same in the trial build and on the clean clone.

The sign-off run
----------------

``make spares`` and ``make ECO=2 signoff SIGNOFF_ARGS=--record`` ran on a
clean clone at 2bd6812 (a branch of the trial) with an empty build folder,
at 8 threads:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1664 s
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed (cells_added 977, 1,178 with the
                      diodes; nets_rerouted 555)
   SIGNOFF OPEN cdm_engine_spares (not signed off): 29 passed; open: mutants

Setup and hold stayed at +0.634 and +0.094 ns, and the trees at the
figures of r29 (core_clk skew 0.558 ns, host_clk 0.402 ns, ts_clk 0.386 ns
at ss). ``make ECO=2 check-clock-moves`` passed as in r30 (12.9 ps at ss,
5.7 ps at ff, ports within 3.7 ps), and the own checks failed on
check-spares alone:

.. code-block:: text

   FAIL  tree reach gate2   1404 flip-flops, 34 spares, worst 602.2 um of 200,
                            beyond: g_code[0].u_hist_bank.write_mask[0] to [3] and 1 more
   own checks failed: check-spares

39 flip-flops stayed beyond reach: host_clk 21, gate 4 6, ts_clk 6, gate 2 5
(bank 0's write masks and the code table's ``read_valid``) and gate 3 1.
The release run was not made on this layout, since r32 followed at once.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29 (release 1.2)
     - r30, fourth trial
     - r31
   * - flip-flops beyond 200 um of a spare of their tree
     - 43
     - 39
     - 39
   * - cells added, nets routed
     - 1,150, 535
     - 1,178, 555
     - 1,178, 555
   * - sign-off
     - OPEN (mutants)
     - FAIL (routing, drc at one join)
     - OPEN (mutants)
