Mutants of the RTL against the testbench
========================================

``signoff run signoff/rxeq_top.toml --only lock,design,bench,mutants`` in CI
draws 30 mutants over all modules and 20 more in control logic. The bench
passes all 15 items with no mutant on.

================================ ========== ========== ========
testbench                        all (30)   control    bars
================================ ========== ========== ========
first bench                      24 (80%)   12 (60%)   85%, 70%
sharper checks, shift4 clipping  24 (80%)   13 (65%)   85%, 70%
further checks of the last bench 25 (83%)   13 (65%)   85%, 70%
================================ ========== ========== ========

The second row adds packet order per carrier, a stolen-burst check with only
sequence 2 enabled, the first ``s_smp_tready`` after reset, and a case
(shift4) whose carrier 7 saturates the filter. The survivors of the second row's run (the last row catches one more):

- ``rxeq_rrc`` line 296, a bit of the negative saturation compare stuck at 1:
  no case reaches that exact boundary on the negative side.
- ``rxeq_reset_sync`` first stage stuck at 1: the reset releases a cycle
  early, which no run measures to the cycle.
- ``rxeq_seq`` line 394 (TS_SEL of a parked burst) and line 150 (early
  second-half completeness), ``rxeq_corr`` lines 118 and 148 (start and
  offset stepping), in one partition each.
- ``rxeq_seq`` line 416, the spacing of drop pulses: the top counts high
  cycles, so back-to-back pulses give the same count. This one may change no
  output at all; it was not proved.
- ``rxeq_sb_pack`` line 249, ``rxeq_mfc`` line 87, ``rxeq_soft`` line 167,
  ``rxeq_capture`` line 129, ``rxeq_mlse`` lines 113 and 184: control paths
  of one partition that the runs reach without a visible difference.

The bars stay open in signoff/pending. Each survivor needs a run that makes
its difference visible at the ports; the design is not changed to remove one.
