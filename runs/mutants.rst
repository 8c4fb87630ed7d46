Mutants of the RTL against the testbench
========================================

``signoff run signoff/rxeq_top.toml --only lock,design,bench,mutants`` in CI
draws 30 mutants over all modules and 20 more in control logic. The bench
passes all 16 items with no mutant on.

================================ ========== ========== ========
testbench                        all (30)   control    bars
================================ ========== ========== ========
first bench                      24 (80%)   12 (60%)   85%, 70%
sharper checks, shift4 clipping  24 (80%)   13 (65%)   85%, 70%
further checks of the last bench 25 (83%)   13 (65%)   85%, 70%
stream timing run, release edges 28 (93%)   15 (75%)   85%, 70%
================================ ========== ========== ========

The second row adds packet order per carrier, a stolen-burst check with only
sequence 2 enabled, the first ``s_smp_tready`` after reset, and a case
(shift4) whose carrier 7 saturates the filter. The third row catches the
``TS_SEL`` of a parked burst (``rxeq_seq`` line 394).

The last row adds the run ``paced`` and two checks:

- The run feeds case paced with carrier 3 running 29 sample periods ahead of
  the others, a pause of 6,000 cycles once carrier 0's filtered sample 275
  exists, and a single sample of value 1 on both antennas of carrier 4. It
  then feeds carriers 2 and 3 of case workload, carrier 3 on antenna 0 alone
  and carrier 2 running 215 sample periods behind.
- Every burst of the workload and paced runs is held to the 3,000-cycle
  latency limit.
- An AXI access taken on the first or second ``aclk`` edge after the
  ``rst_n`` release must answer SLVERR, and one taken from the fourth edge on
  must answer OKAY. The ``aclk`` side cannot see the release earlier than
  through both synchronizers.

The new kills and the failures that show them:

=================================== ========================= ==================================================
mutant                              run                       failure
=================================== ========================= ==================================================
``rxeq_seq`` line 150, early half   paced                     carrier 3 waits for carrier 2's early half, 5,490
completeness in partition 1                                   cycles after its window closed
``rxeq_reset_sync`` first stage     xfer_resets               read taken on ``aclk`` edge 2 answered OKAY
stuck at 1
``rxeq_corr`` line 148, offset at   paced                     equal energies won by sequence 2 at start 8
the sequence switch                                           instead of sequence 1 at start 6
``rxeq_mfc`` line 87, filter ops    paced                     44 of 44 words wrong in carrier 0's second half
before the window is primed
``rxeq_capture`` line 129, slot     paced                     carrier 3's slot starts drop carrier 2's second
starts of the other carrier                                   half
=================================== ========================= ==================================================

Survivors of the last row, each checked by hand against the RTL:

- ``rxeq_rrc`` line 296, bit 2 of the negative saturation compare stuck at
  1: a 17-bit value lies below -32768 exactly when bits 16 and 15 are 1 and
  0, so setting bit 2 never changes the compare (all 2^17 values tried).
- ``rxeq_corr`` line 118, ``start`` inverted in the logic of ``offset``
  alone: a correlation ends with the offset wrapped from 31 to 0, and the
  mutant clears it in idle cycles, so it is 0 at every start either way.
  Only a BIST abort leaves another value, and no start follows it before
  ``rst_n``.
- ``rxeq_sb_pack`` line 249: when the last word of a set stalls, the skid
  stage writes its old entry again, which is word 0 of the same set with
  the same value.
- ``rxeq_seq`` line 416, back-to-back drop pulses: ``DROP_COUNT`` reaches the
  same value, one cycle sooner.
- ``rxeq_soft`` line 167: ``clear`` is the BIST hold, which stays high until
  ``rst_n``, so the extra pipeline stage never reaches a write.
- ``rxeq_mlse`` line 113: with 8 lanes the traceback starts a cycle early and
  is loaded again on the real last commit, so packets leave one cycle sooner
  with the same contents. No specified timing rules that out.
- ``rxeq_mlse`` line 184: ``trace_write_step`` is loaded with the same value
  in every cycle of the ACS state.

Both bars are met, so the open item for the mutants in signoff/pending no
longer fails and has to go. The run ``paced`` takes 1.5 s, and all 12 runs
take 14.6 s together.
