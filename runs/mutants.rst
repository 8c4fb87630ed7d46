Mutants of the RTL against the testbench
========================================

``signoff run signoff/rxeq_top.toml --only lock,design,bench,mutants`` in CI
draws 30 mutants over all modules and 20 more in control logic. The
partition's own configuration (``signoff/rxeq_part.toml``) draws its 30 and
20 over the partition's modules alone, and the bench tests them through the
four partitions inside the top. The bench passes every item of both
configurations with no mutant on.

================================ ========== ========== ========== ========== ========
testbench                        top, all   top,       partition, partition, bars
                                 (30)       control    all (30)   control
================================ ========== ========== ========== ========== ========
first bench                      24 (80%)   12 (60%)   not run    not run    85%, 70%
sharper checks, shift4 clipping  24 (80%)   13 (65%)   not run    not run    85%, 70%
further checks of the last bench 25 (83%)   13 (65%)   not run    not run    85%, 70%
stream timing run, release edges 28 (93%)   15 (75%)   24 (80%)   15 (75%)   85%, 70%
last symbol, BIST reset, faint   28 (93%)   15 (75%)   25 (83%)   17 (85%)   85%, 70%
stall on the last words          28 (93%)   15 (75%)   26 (87%)   17 (85%)   85%, 70%
================================ ========== ========== ========== ========== ========

The second row adds packet order per carrier, a stolen-burst check with only
sequence 2 enabled, the first ``s_smp_tready`` after reset, and a case
(shift4) whose carrier 7 saturates the filter. The third row catches the
``TS_SEL`` of a parked burst (``rxeq_seq`` line 394).

The fourth row adds the run ``paced`` and two checks:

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

Survivors of the top draw in the fourth row, each checked by hand against the RTL:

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

Both bars of the top draw are met, so the top's open item for the mutants in
signoff/pending no longer fails and has to go. The run ``paced`` takes 1.5 s,
and all 12 runs take 14.6 s together.

Partition draw
--------------

``signoff run signoff/rxeq_part.toml --only mutants`` on the fourth row's
bench left six survivors over all modules and five in control logic. For the
fifth row we strengthened three runs and kept the count at 12:

- ``paced`` gains a third phase. Only carriers 2 and 3 of case paced are
  fed, carrier 2 running 17 sample periods behind carrier 3. When carrier
  3's window closes, carrier 2's early second half has combined 109 of its
  110 symbols and waits for its last sample (483), so it gives way with one
  symbol left. Both second halves must still match the model and meet the
  latency limit.
- ``mbist_traffic`` starts a second BIST once the first has finished and
  asserts ``rst_n`` 3,000 cycles into it, while the controllers test the
  first ring buffer. ``mbist_en`` falls during the reset. ``STATUS``,
  ``MBIST_MAP``, ``mbist_done`` and ``mbist_fail`` must then read 0, and case
  short must give its packets and estimates. Before, ``rst_n`` came only
  after a finished BIST, when every controller was idle.
- ``shift4`` goes on to a new case, faint, after a reset. Its carriers 0 and
  1 arrive at a level of 256 and 0 dB SNR with ``SOFT_SHIFT`` 2, so path
  metrics often tie or lie one apart and the rounding of the negated branch
  metrics decides the traced path. The model's case generator writes it with
  the other cases.

The new kills and the failures that show them:

=================================== ============= ==================================================
mutant                              run           failure
=================================== ============= ==================================================
``rxeq_mfc`` line 101, ``z_valid``  paced         44 of 44 words wrong in the second halves of
set by an abort                                   carriers 3 and 2. The abort writes a 110th word and
                                                  raises done, which the scheduler takes as the end
                                                  of carrier 3's filter, so its pass reads
                                                  burst-buffer words not yet written
``rxeq_mbist`` line 128, ``state``  mbist_traffic 20 and 18 of 44 words wrong in the first halves of
not reset                                         carriers 0 and 5 of case short. The partition's
                                                  controllers test on after the release and hold
                                                  the ring buffers, so the first samples are never
                                                  written
``rxeq_mlse`` line 321, ``exact``   shift4        4 and 13 of 44 words wrong in carrier 1's packets
loaded outside the branch load                    of case faint. One exact flag keeps a stale value
                                                  for the whole pass
=================================== ============= ==================================================

::

  BENCH FAIL [paced/last symbol] cycle 288249: packet carrier 3 slot 0 half 1 sequence 1: 44 of 44 words differ
  BENCH FAIL [short after BIST/short] cycle 86142: packet carrier 0 slot 0 half 0 sequence 1: 20 of 44 words differ
  BENCH FAIL [faint/faint] cycle 213766: packet carrier 1 slot 0 half 1 sequence 1: 13 of 44 words differ

Each change was first tried on a copy of the RTL with the mutation made by
hand. There the wrapper assertions fire before any packet is checked (two
clients in one cycle at ``u_part1.u_burst``, and a request lost to BIST at
``u_est``, because that copy changed the top's controller as well). The
drawn mutants run without assertions and fail on the packets as above.

Survivors of the partition draw, each checked against the RTL. All 12 runs
pass with each of them:

- ``rxeq_mlse`` line 258, bit 29 of a soft-bit word stuck at 1: the packer
  reads only bits 11:0 of the survivor store, and the traceback reads only
  decision words written earlier in the same pass, so bits 31:12 of a
  soft-bit word are never read. Decision words are written from
  ``acs_decision`` and are not affected.
- ``rxeq_sram_512x64`` line 55, ``A_WEN`` of ``u_ring1`` stuck at 1: a read
  then becomes a write-through with the readers' bit mask, which is tied to
  zero, so the word keeps its value and is returned as read. In idle cycles
  ``A_MEN`` is low.
- ``rxeq_mfc`` line 87, ``op_phase`` not reset: it is read only while
  ``op_active`` is high, and ``op_active``, which is reset, rises only when
  ``op_phase`` is loaded with 0.
- ``rxeq_seq`` line 161, ``start_equal`` not reset: it is loaded from the
  burst starts in every cycle and read only when both carriers wait for an
  early second half, thousands of cycles after any reset.
- ``rxeq_seq`` line 138 (control), no early second halves: the
  specification lets a second half start before its window closes but does
  not require it, and the latency budget counts both second halves after
  the close. Every run still meets the 3,000-cycle limit without it.
- ``rxeq_mfc`` line 237 (control), ``result_valid`` set by an abort: after a
  give-way the pulse falls in the cycle in which no job runs. The filter has
  already cleared ``busy``, and the correlator and the fit read
  ``result_valid`` only in their own states. Under the BIST hold all three
  stay idle until ``rst_n``.
- ``rxeq_lsfit`` line 406 (control), ``noise_power`` loaded in every cycle:
  the noise sum stays fixed from the end of a fit to the first square of the
  next, and ``noise_power`` is read only by the estimate write, which follows
  its fit before any other fit can start.

The top draw keeps 28 of 30 and 15 of 20, with the seven survivors of the
fourth row, and coverage stays at 99.1% of lines and 98.5% of branches. In
the partition draw the control bar is met with 17 of 20. Over all modules it
missed its bar by one mutant (25 of 30): four survivors cannot change an
output, and the fifth (``rxeq_sb_pack`` line 76) changed only timing that the
specification then left open. The open item in signoff/pending stayed with
that figure. The run ``paced`` now takes 1.7 s (294,359 cycles), ``shift4``
1.3 s and ``mbist_traffic`` 0.6 s, and all 12 runs take 15.0 s together.

Stall on the last words
-----------------------

The fifth row's last survivor, ``rxeq_sb_pack`` line 76, holds
``pkt_reading`` high for the whole packet, so the next pass waits until the
packer has formed the last word instead of until its last survivor read. The
two differ only while those last words wait for ``m_sb_tready``. The
Kaikoura-RXEQ interface (Soft-bit stream) now settles this as the design is
built: the survivor store is free once the packer has read the last soft
bits, and the merge, the partition's output stage and the packer hold the
last six words (two each). After a stall that begins with at most six words
unaccepted and lasts until 3,000 cycles after the window close of the
partition's next packet, that packet must be presented within 16 cycles of
the stalled ``tlast`` when no other partition sends.

The run ``stall`` gains a last phase for this rule, and the count stays at 12.
After a reset only carrier 0 of case short is fed. Once 38 words of its first
half are accepted, ``m_sb_tready`` falls and stays low until 3,000 cycles
after the window close (6,025 cycles in all). The second half must then be
presented within 16 cycles of the first half's ``tlast``, both halves must
match the model, and ``DROP_COUNT`` must read 0.

The design presents the second half 9 cycles after the ``tlast`` (cycle T).
The packer emits word 43 in T-2, ``pkt_start`` follows in T and ``busy`` in
T+1. Three survivor reads from T+1 return by T+5, the first word is emitted
in T+6, and the partition's output register, the merge grant and the port
register add one cycle each. The mutant waits for the whole pass of the
second half (ACS and traceback, 466 cycles with 8 lanes) and presents it
after 467 cycles:

::

  BENCH FAIL [last words] cycle 687648: packet carrier 0 slot 0 half 1 sequence 1 presented 467 cycles after the m_sb_tlast of stalled packet carrier 0 slot 0 half 0 sequence 1, over the limit of 16

The line came first from a copy of the RTL with ``pkt_reading`` set to
``busy`` by hand, on which the other 11 runs pass, and again from the drawn
mutant. We also moved the start of the stall on both. With 3 or 4 words left
the packer has finished and both give 2 cycles, with 5 or 6 the design gives
9 and the mutant 467, and with 7 or 8 the last survivor reads wait as well
and both give 466 or 467.

=================================== ============= ==================================================
draw                                before        after
=================================== ============= ==================================================
partition, all modules              25 of 30      26 of 30 (87%), line 76 caught by ``stall``
partition, control                  17 of 20      17 of 20 (85%)
top, all modules                    28 of 30      28 of 30 (93%)
top, control                        15 of 20      15 of 20 (75%)
=================================== ============= ==================================================

The survivors are the seven listed under the partition draw and, at the top,
the seven of the fourth row. Both draws meet both bars. The partition's
mutant check now fails only on its pending row (``nothing fails under the
pending row rxeq_part:mutants: remove the row``), so that open item in
signoff/pending has to go. The run ``stall`` grows from 662,879 to 687,507
cycles within its watchdog of 800,000 and takes 3.9 s, and all 12 runs take
15.3 s together. Coverage was not run again.

Early second halves
-------------------

The partition draw's control survivor ``rxeq_seq`` line 138 clears
``early``, so that no second half starts before its window closes. The
specification left open whether it may. The Kaikoura-RXEQ specification
(Scheduling) now says that the choice is free, and we list the mutant as
equivalent under the specification. The sign-off command still counts it as
a survivor, because it is not proved equivalent, and it is not: packets
leave at other times.

We decided for a free order rather than a rule with a bound for these
reasons:

- The requirement bounds latency only from the window close, at 3,000
  cycles, and the latency budget counts both second halves after the close
  (1,686 cycles with 8 lanes). Nothing in it rests on the early start.
- The early start is not always sooner. In the last phase of ``paced``,
  where carrier 2's early half gives way with one symbol left, the design
  takes 1,671 cycles and the mutant 1,293.
- A bound tight enough to catch the mutant would fix the sequencer's
  present timing for the user, who is promised only the limit.

With the mutant on (``+signoff_mutant=96`` on the partition draw's bench)
all 12 runs pass. Every packet, estimate and ``DROP_COUNT`` matches, and
only the latencies move:

=================================== ========== ==========
worst latency (cycles)              design     mutant
=================================== ========== ==========
``workload``                        312        1,376
``paced``, first phase              1,294      1,387
``paced``, last symbol              1,671      1,293
=================================== ========== ==========

The workload's figure of 312 cycles therefore rests on the early start and
is not a promise of the specification. ``signoff run signoff/rxeq_part.toml
--only mutants`` gives the same counts as before, 26 of 30 over all modules
and 17 of 20 in control logic, with the same seven survivors. The top's
draw does not contain the mutant. The bench is unchanged.

Capture by whole slots (release 1.4)
------------------------------------

Release 1.4 changes ``rxeq_capture`` and ``rxeq_seq`` (run record Faults
after release 1.3: streams that stop and come back), so both draws change
with the RTL. The bench gains ``capture_resume``, ``capture_skipped_end``,
``capture_alone_overrun``, ``capture_reorder`` and ``capture_jitter`` in its
twelfth run.

=================================== ============= ==================================================
draw                                release 1.3   release 1.4
=================================== ============= ==================================================
partition, all modules              26 of 30      26 of 30 (87%)
partition, control                  17 of 20      17 of 20 (85%)
top, all modules                    29 of 30      28 of 30 (93%)
top, control                        15 of 20      14 of 20 (70%)
=================================== ============= ==================================================

The partition draw keeps the seven survivors listed above, at the lines of
the present RTL. The top draw's survivors are these:

- ``rxeq_capture`` line 162, the write enable of stream 2's stale flag in
  partition 1 stuck at 1. The flag then copies the stale flag of whichever
  stream writes a marker. It differs only while a stream of partition 1 is
  stale, and no run stops a stream outside partition 0.
- ``rxeq_rrc`` line 296, a bit of the clipping compare.
- Control: ``rxeq_sb_pack`` line 249, ``rxeq_seq`` line 530 (the drop
  pulse), ``rxeq_soft`` line 167, ``rxeq_mlse`` lines 113 and 184, and
  ``rxeq_mfc`` line 83 (the pace check of a second half that starts
  before its window closes).

The control figure of the top draw stands exactly at its bar of 70%. The
capture survivor is not argued equivalent: a stop run on a carrier of
partition 1 would kill it, and none was added in this release.

BIST length at the ports
------------------------

A fault of one line in the BIST controller passed every test in CI:
``rxeq_mbist`` line 79 with ``last_element`` at element 6 instead of 5.
The controller then runs a seventh element (up r0, w0) on every SRAM, so
BIST takes 12 operations per word, and with fault-free memories nothing
fails; only ``mbist_done`` rises later. ``mbist_traffic`` printed the edge
on which it rose but did not check it.

The run now fails unless ``mbist_done`` rises on the 15,374th ``clk`` edge
after ``mbist_en`` rises, the figure of the Kaikoura-RXEQ specification
(Test, Memory BIST). The bench changes ``mbist_en`` half a period before an
edge, so the synchronizer takes it at the first edge. The design gives
15,374; the fault gives 18,446:

::

  NOTE BIST finished 18446 cycles after mbist_en rose
  BENCH FAIL [BIST] cycle 48591: mbist_done rose on clk edge 18446 after mbist_en rose, the specification gives 15374

``make bench-cases``, which ``make ci`` runs, builds the bench on a copy of
the RTL with that fault (tests/cases/bench/mbist_last_element.patch) and
requires that line. The gate-level BIST simulation of the final netlists
counts the operations at every SRAM's BIST port against 10 per word, so it
would also fail on a netlist with the fault; it runs in ``make signoff``,
not in CI.

Sign-off's function checks on the changed bench at commit 36e112b,
``signoff run --only lock,design,bench,mutants,coverage``: the top's from
the clean-clone CI run (``-j 8``), the partition's from a run of its own
(``-j 8``) beside it:

=================================== ========================= =========================
check                               top                       partition
=================================== ========================= =========================
bench                               16 of 16 items, runs      15 of 15 items, runs
                                    101 s in all              114 s in all
mutants, all                        28 of 30 (93.3%)          26 of 30 (86.7%)
mutants, control                    14 of 20 (70.0%)          17 of 20 (85.0%)
coverage, own bench                 99.1% lines, 97.9%        PASS (bars met; the run
                                    branches                  prints no percentages)
=================================== ========================= =========================

The survivors of both draws are those listed under Capture by whole slots
(release 1.4); neither draw contains the BIST controller's line 79. The
top's figures are the design's own bench alone; the 98.2% of branches in
top_rel14 includes sign-off's extra 16-lane run, which the function run
does not make.
