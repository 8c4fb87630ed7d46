Kaikoura-RXEQ design review
===========================

Before design work the plan was worked through with concrete cases: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding below came with a case that fails. Each was fixed in the
specification (Kaikoura-RXEQ specification and Kaikoura-RXEQ interface), or
the table gives the reason for no change.

Findings are grouped by the kind of failure:

- O, ordinary operation,
- L, limits, errors and mode changes,
- B, budgets,
- R, a second pass over the revised plan.

Each row names what covers it on the final build:

- bench runs by their plusargs (``test=workload``), which the sign-off
  command runs on the RTL in its ``bench`` check and on the synthesized and
  final netlists in its ``gatesim`` check,
- sign-off checks by their name in the sign-off report (``slack``, ``ir``),
- the project's own checks by their make target,
- earlier runs by their name in the run table.

The status column gives the result in the sign-off of release 1.4, which
is part_rel14 for the partition and top_rel14 for the top. A later
change to the architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - O1
     - Latency was counted from the input of the window's last sample, which
       leaves out the centred filter's delay. Filtered sample 499 exists only
       once input sample 507 of that stream arrives, 2,560 cycles later at the
       bench rate, so a bench counting from sample 499's input reads about
       3,440 cycles against the 3,000 limit.
     - high
     - The window closes when the partition receives filtered sample 499. The
       bench counts from the accepted input beat that completes it.
     - ``test=workload``, which prints ``FIGURE burst_latency_cycles``, held
       to 3,000 by the sign-off check ``goals``. ``test=paced`` holds every
       burst of its cases to the limit.
     - passes: 1,361 cycles at 8 lanes, the lagged-carrier case at the
       bench's fastest feed included (row S1)
   * - O2
     - The survivor word is filled by 16 states x 2 bits, so nothing stored
       lets ``rxeq_soft`` form a reliability, and a first half traced back
       comes out in reverse order.
     - high
     - Each bit's reliability is recomputed during traceback from ``z'``, the
       autocorrelation terms and the neighbouring decisions, as the Ungerboeck
       metric change of the best path that differs in that bit. Soft bits are
       written back into the survivor words and read out in time order.
     - ``test=workload`` compares every soft bit of both halves with the
       reference model's packets, ``test=stolen`` does the same for stolen
       bursts and ``test=shift4`` for a case whose path metrics often tie
     - passes
   * - O3, B5
     - The latency table overlapped the combiner's writes with ACS reads on
       the single-port burst buffer, and traceback with ACS on the survivor
       store, so 62 to 100 cycles needed two accesses in one cycle.
     - medium
     - The two carriers of a partition are served one after the other. The
       table restated from the RTL's unit times (row S2) gives 2,352 cycles
       with 16 lanes and 2,572 with 8.
     - ``test=workload`` at 8 lanes, as built, and at 16 lanes in the top
       configuration's extra bench, which runs inside the sign-off checks
       ``coverage`` and ``mutants`` and in ``make bench-lanes16``. The
       wrappers' assertions (at most one client per cycle, no request while
       BIST holds the port) and the merge's bounded-wait assertion are
       checked in every bench run on the RTL. The round-robin arbiter has
       a formal proof (``formal/run.sh``, in ``make ci``).
     - passes: 1,361 cycles at 8 lanes, lagged carriers included; at 16
       lanes the workload passes in sign-off's extra bench run (1,249 cycles
       in top_rel14)
   * - O4
     - A stolen burst carries normal training sequence 2. Correlating only the
       configured sequence gives wrong timing and taps, and the soft bits go
       out as unmarked garbage.
     - medium
     - Both normal training sequences are correlated and the stronger peak is
       taken. The sequence found is reported in the timing word and in
       ``m_sb_tuser``.
     - ``test=stolen``, with stolen bursts on several carriers and a slot
       correlated with sequence 2 alone
     - passes
   * - O5, L2
     - Configuration was held in the ``aclk`` register file and again in each
       partition. ``rst_n`` alone returned the partitions to their defaults
       while AXI still read back the old values, so the host had no reason to
       rewrite them.
     - medium
     - Configuration is held once, in the ``clk`` domain (``rxeq_cfg``,
       mirrored over ``cfg_*``). ``rst_n`` alone resets every copy,
       ``aresetn`` alone keeps them, and reads go through the transfer.
     - ``test=rst_alone`` and ``test=areset_alone`` (configure, reset one
       domain, read back, run traffic), ``test=axi_map``
     - passes
   * - L1
     - Asynchronous assertion of one domain's reset cleared the timed
       transfer registers inside the other side's capture window, which
       could write a wrong value into a live partition. An estimate read
       outstanding when ``rst_n`` asserted was never answered and hung the
       bus.
     - high
     - The transfer's request and ownership registers are cleared
       synchronously, and its access fields (direction, address, data and
       strobe) have no reset. Each side learns the other's reset through a
       two-stage synchronizer, and apart from these synchronizers no
       register that a reset clears asynchronously feeds the other domain.
       A half-done transfer is dropped whole, and an outstanding core
       access is answered SLVERR. Each reset has a minimum length.
     - ``test=xfer_resets,seed=1`` (each reset alone in every cycle of a
       transfer in both directions, with an access in the first cycle after
       release), ``test=reset_random,seed=3`` (both resets at their minimum
       length, alone and together, from a random state)
     - passes
   * - L3
     - The ``mbist`` mode's case analysis on the port stopped at the
       synchronizer, so ``mbist`` timed the same paths as ``func``. Nothing
       kept the functional port idle around changes of ``A_BIST_EN``, as the
       SRAM datasheet requires.
     - medium
     - A select register in each BIST controller forces ``A_MEN`` low from a
       cycle before ``A_BIST_EN`` rises to a cycle after it falls. ``func``
       holds the select at 0 by case analysis, and ``mbist`` leaves the
       select and ``A_BIST_EN`` flops free (R2).
     - sign-off check ``slack`` in mode ``mbist`` at both levels, the
       wrappers' idle-cycle assertions at all 18 SRAMs in every bench run
       on the RTL,
       ``test=mbist_traffic`` (traffic running while ``mbist_en`` changes)
     - passes: ``mbist`` setup slack at the slow corner 0.153 ns in the
       partition and 0.387 ns at the top
   * - L4
     - With 8 lanes a trellis step takes two cycles. Updating metrics in place
       lets second-cycle states read first-cycle results of the same step, at
       least four such reads for any split.
     - medium
     - The first cycle's metrics and decisions wait in a staging bank, and
       all 16 commit at the end of the step.
     - every bench run at 8 lanes compared with the reference model, and
       ``test=workload`` at 16 lanes in the extra bench
     - passes at 8 and 16 lanes
   * - L5
     - A long stall on ``m_sb_tready`` holds the survivor store and burst
       buffer while the ring buffer keeps filling. After about one slot a
       first half reads the next slot's samples and goes out wrong and
       unmarked.
     - medium
     - Before each half the sequencer checks the capture position against the
       half's oldest sample. An overrun burst is dropped with no further
       packet and counted, and the tolerated stall is specified.
     - ``test=stall``, with a stall longer than one slot, and a last phase
       that holds a packet's last six words until the next packet's pass has
       run, which must then follow the ``tlast`` within 16 cycles
     - passes
   * - B1
     - North-south straps of both rails on TopMetal2 alone cannot join their
       tap bars without crossing the other net on one layer. Feeding one rail
       down the three channels instead drops about 29 mV against 9.6 mV.
     - high
     - A supply band along the north edge holds a TopMetal2 VDD bar and a
       TopMetal1 VSS bar. TopMetal2 straps of both nets run north-south over
       the whole die, stitched to the partitions' TopMetal1 straps.
     - sign-off check ``ir`` at both levels at the workload's power,
       ``make check-tm2`` on the top's final GDS
     - passes: 0.12% in the partition and 0.67% at the top against 0.8%,
       closest wide TopMetal2 pair 6.09 um apart
   * - B2
     - The burst buffer and survivor store side by side at mid-height leave
       57 um of width for about 175 north-south signals.
     - high
     - The two 256x32 macros are stacked in one column against the west edge,
       pins into a shared band, which leaves about 460 um beside them.
     - sign-off checks ``routing`` and ``drc`` of the partition, global
       route overflow in the run table, the partition's layout picture in
       runs/
     - passes: 0 overflow, 0 routing violations, 0 DRC markers
   * - B3
     - The locked ``cells`` ceilings (22,000 at the top, 34,000 in a
       partition) are twice the planned sizes of 11,000 and 17,000.
     - none
     - No change. The lock is a ceiling, because synthesis settings alone move
       the count by half. The planned sizes stand in the specification, and
       ``ACS_LANES`` is set to come nearest 17,000 per partition.
     - no test, since nothing fails. The sign-off check ``size`` holds the
       synthesized count to the ceiling, and the first synthesis is in the
       run table (part_abc_min_delay, top_final) and the README.
     - recorded: 36,525 and 9,386 cells at first synthesis, 36,398 and 9,292
       in ``size``
   * - B4
     - Ring buffer 0 flush with the partition's north edge leaves core points
       about 211 um from any row, over the 150 um spare-cell reach.
     - medium
     - Rows of about 65 um lie above ring buffer 0, and the spare reach is
       measured on the placed design.
     - ``make check-shares`` (spare share and reach at each level)
     - passes: 144.7 um in the partition, 146.5 um beside the partitions
       and 145.0 um in the top's strip
   * - R1
     - Packets carried no slot number, so after a dropped burst the sink
       misnumbers every later slot.
     - high
     - ``m_sb_tuser`` carries the slot and the training sequence. Each
       partition pulses ``sb_drop`` per dropped burst, counted in
       ``DROP_COUNT``.
     - ``test=stall`` (dropped bursts and ``DROP_COUNT``). Every bench run
       checks the slot and sequence of each packet.
     - passes
   * - R2
     - The path from the BIST select to ``A_MEN`` was untimed at speed,
       because ``func`` and ``mbist`` both held the select by case analysis.
     - medium
     - ``mbist`` sets no case on the select and ``A_BIST_EN`` flops.
     - sign-off checks ``slack`` and ``sdc`` in mode ``mbist`` at both
       levels
     - passes
   * - R3
     - BIST starting while a soft-bit packet is on its way corrupts the packet
       or hangs it.
     - medium
     - A packet already started finishes at 44 words with zero-reliability
       soft bits from the point where BIST takes the SRAMs, and with
       ``m_sb_tlast``. BIST is not delayed.
     - ``test=mbist_traffic``
     - passes
   * - R4
     - Software could read an estimate set that mixes two bursts.
     - medium
     - The timing word carries an update count, written odd before the other
       words and even after them.
     - ``test=est_seqlock``
     - passes

Release 1.1 changed the burst scheduler so that lagged carriers meet the
latency limit at any rate that the sample stream accepts, with the streams
of each partition fed at one rate. The rule and its worst cases were worked
through in the same way, by a reviewer who had no part in the rule, with the
lagged, overrun, reset and BIST-during-traffic cases run on the RTL bench.
These rows are marked S.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - S1
     - A carrier whose midamble event comes just before the other carrier's
       window closes runs its whole first half, correlation and fit
       included, ahead of the closed second half. At the bench's fastest
       feed the closed burst finished 6,565 cycles after its window closed.
     - high
     - A closed second half goes before first halves and preempts a first
       half that is correlating, fitting or filtering. A correlation is
       held at its next candidate, and a fit or a filter is redone.
     - ``test=workload``, whose lagged-carrier phase runs at the fastest
       feed and counts in ``bench_burst_latency_cycles``; ``test=paced``,
       which preempts in every partition; ``make bench-lag`` at both rates;
       the lag sweep (``make bench-lag-sweep``)
     - passes: 1,361 cycles in the workload run; the sweep's 192 runs at
       most 1,370 cycles at the bench rate and 1,302 at the down-converter's
       rate, none dropped
   * - S2
     - The latency budget gave the filter 232 cycles (2 a symbol), while the
       RTL takes 675 (6 multiply-accumulate operations a symbol). Both
       carriers closing together takes 2,572 cycles with 8 lanes, not 1,686.
     - medium
     - The budget is restated from the RTL's unit times, which a trace of
       the scheduler confirmed. The worst case stays within the limit,
       with 14% margin at 8 lanes.
     - unit times read from a scheduler trace of ``test=paced``; the
       latency checks of every bench run
     - passes
   * - S3
     - A first half preempted during a long ``m_sb_tready`` stall started
       its filter again late in its slot. Its filter reads its oldest
       sample last, after the next slot had overwritten it, and a packet
       with 7 wrong words went out without a drop.
     - high
     - A first half is checked against the next slot whenever its filter
       starts, with 25 samples of margin, and dropped once if overrun.
     - ``test=stall``, whose last phase holds ``m_sb_tready`` low around a
       preemption until carrier 3 reaches sample 470, and in a second
       variant 500. The scheduler before this fix sent a wrong packet in
       both.
     - passes: the burst is dropped once and no packet differs
   * - S4
     - With the first rule, which redid a preempted correlation from the
       start, a first half preempted at the end of its fit finished after
       its own window closed when that carrier alone was fed at the fastest
       rate (lags of 166 to 171 periods), against the specification's rule
       that a first half ends before its window closes.
     - medium
     - The correlation is held and resumed instead of redone, so a
       preempted first half loses at most one filter (675 cycles). The
       restart margin is restated: 126 periods to its window close at the
       fastest feed.
     - the lag sweep, which fails a first half that ends after its own
       window closes
     - passes
   * - S5
     - The specification placed carrier 3's midamble event 15 periods
       before carrier 2's window close at a lag of 217. The event counts
       filtered samples, so it comes 7 periods before.
     - low
     - Text corrected.
     - ``test=paced`` trace
     - passes
   * - S6
     - The mutant draw of release 1.1 left one new survivor in the
       scheduler: the flag that drops a burst whose first half is still
       running at the carrier's next midamble event, cleared every cycle
       for carrier B. Such a burst then ended without being counted in
       ``DROP_COUNT``. No run had carrier B's first half running at that
       event.
     - low
     - A test, not a design change. The stall run's last phase feeds only
       the odd carriers and holds ``m_sb_tready`` so that each carrier B's
       slot-1 first half still waits for the packer at its slot-2
       midamble event, and checks ``DROP_COUNT`` exactly.
     - ``test=stall``; the mutant fails it in all four partitions
     - passes

After release 1.1, cases run against the documents found four faults in the
released design. Each was mended at its cause, with a bench case or check
that fails on release 1.1 and passes since release 1.2. These rows are
marked C.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - One carrier fed alone, antenna 0 running 15 sample periods ahead of
       antenna 1, bursts at b = 35. Antenna 0 entered the next slot before
       antenna 1 captured sample 499, which had already cleared its own
       flag, so the window never closed. The early second half then waited
       for samples until the next midamble event dropped the burst, and
       ``DROP_COUNT`` counted it with no stall. Any lead from about 11
       periods lost the half.
     - high
     - An event fires when the second stream reaches the sample with the
       other in the same slot and past it, or already one slot ahead. The
       slots of the two streams are ordered as row D1 gives. The level of a paced half is the
       count of the stream in the older slot. The supported lead is stated
       (64 periods for antenna 0, 7 for antenna 1) and derived in the
       specification.
     - ``test=paced,skew,stopped,resume_alone,capture_frame,capture_stop_frame,capture_split_start``
       in sign-off's bench, and
       ``make bench-capture`` (antenna 1 ahead by 64 and 7 periods, antenna
       0 ahead by 0, 15 and 64, at burst starts 35 and 4, and in
       ``skew_pair`` antenna 0 ahead by 64 and antenna 1 by 7 on both
       carriers of partition 0, the second waiting behind the first's
       whole first half)
     - passes
   * - C2
     - Antenna 1 of a carrier stopped at sample 400 of slot 1. Its flag from
       slot 1 stayed set, so antenna 0 alone raised a midamble event in
       every later slot. ``DROP_COUNT`` counted three drops with no stall,
       and beside the partition's other carrier a first-half packet for
       slot 2 came out, built from antenna 1's old words.
     - high
     - A stream that falls two slots behind the other takes part in no event
       until its next frame-start marker, and the carrier's level is 0
       meanwhile, so a half that waits for samples cannot read those of a
       later slot when the stream starts again. The documents say that a
       stream may stop and that the burst whose window it leaves open may
       be dropped and counted.
     - ``test=paced,skew,stopped,resume_alone,capture_frame,capture_stop_frame,capture_split_start``
       in sign-off's bench, and
       ``make bench-capture`` (the stop alone and beside the other carrier,
       and the stopped antenna fed again from a slot start that is no frame
       start, with and without the other carrier)
     - passes
   * - C3
     - ``aresetn`` asserted between ``aclk`` edges in the cycle in which
       the ``clk`` side takes a write. ``xfer_write`` was cleared
       asynchronously by the synchronized ``aresetn`` while the ``clk``
       side could still load ``CARRIER_EN`` and the partition mirror from
       it, so the registers could take different values or a value never
       written. Zero-delay simulation shows only the clean outcome.
     - high
     - ``xfer_write`` is loaded with no reset, like the other access
       fields, so no register that a reset clears asynchronously feeds the
       other domain. Row L1 holds again.
     - ``test=xfer_resets,seed=1`` with episodes that assert ``aresetn``
       between edges around the write's take, and in ``make bench-capture``
       a bound check that every field the ``clk`` side reads changes only
       at a rising ``aclk`` edge
     - passes
   * - C4
     - Every mode held ``scan_en`` by case analysis, so the input delays on
       it applied nowhere and no report timed the scan-enable tree against
       the budget that the integration notes give.
     - medium
     - ``shift`` leaves ``scan_en`` free at both levels, so both inputs of
       every scan flop and the scan-enable tree are timed at the scan clock
       against the 20 ns test budget, in sign-off and in the flat check.
       The integration notes give ``scan_en`` a budget in ``shift`` alone.
     - ``slack`` and ``clocks`` in both sign-off runs, mode ``shift``;
       ``make checks`` (``scan_enable_setup`` and ``scan_enable_hold``)
     - passes: from ``scan_en`` in ``shift``, flat setup slack +25.175 ns
       and hold slack +0.688 ns

After release 1.2, cases run against the documents found that the capture
logic still ordered a carrier's two streams by their slot numbers, which a
frame-start marker resets and which count from 0 after ``rst_n``. The
mend, one count of slot-start markers per stream, answers all three rows,
which are marked D. Each case fails on release 1.2 and passes in release
1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - D1
     - One carrier fed alone from the middle of a slot, antenna 0 ahead by
       15, bursts at b = 35. The first slot after ``rst_n`` has no frame
       start and the next one starts a frame. Antenna 0's frame start took
       its slot number to 0 while antenna 1 still had 1, which read as
       antenna 0 in an earlier slot, so the window close was lost and the
       burst dropped with no stall.
     - high
     - The events, the stale rule and the level compare a count of
       slot-start markers per stream that frame starts do not reset
       (Kaikoura-RXEQ specification, Capture).
     - ``test=paced,skew,stopped,resume_alone,capture_frame,capture_stop_frame,capture_split_start``
       in sign-off's bench (``capture_frame``: antenna 0 ahead by 15 and
       64, antenna 1 ahead by 7), and ``make bench-capture``
     - passes
   * - D2
     - Antenna 1 stopped in the slot before the first frame start, at
       sample 400 with the carrier alone and at sample 173 beside the other
       carrier. Antenna 0's frame start made the stopped stream read as one
       slot ahead, so antenna 0 alone raised midamble events: three drops,
       estimates written after the stop, and packets of a later slot built
       from antenna 1's old words.
     - high
     - As D1. The stopped stream is marked stale at the other stream's
       second marker after the stop and takes part in no event until its
       own frame start. A stale stream marks nothing (row E1).
     - ``capture_stop_frame`` in the same run of sign-off's bench, and
       ``make bench-capture``
     - passes
   * - D3
     - The streams of one carrier start on either side of a slot-start
       marker (antenna 1 ahead by 3 with its first beat at sample 1, or
       antenna 0 ahead by 40 with its first beat at sample 20). The two
       streams numbered the same slot differently, so each event came when
       the first stream captured the sample, and second halves had up to 43
       of 44 words wrong.
     - high
     - A stream takes its count from the other stream at its first
       marker: the same count when that one is less than half a slot past
       its own marker, and one more otherwise (also after a stop since row
       E1).
     - ``capture_split_start`` in the same run of sign-off's bench
       (including a run at one beat every 200 cycles), and ``make
       bench-capture``
     - passes

After release 1.3, cases run against the interface's rule that a stream may
stop found that the capture still trusted a stream's order, and the slot it
had left, after a stop. The mend, an order taken from the other stream after
a stop, flags of the slot a stream left, marker counts of its own and a
filter check in every cycle, answers rows E1 to E3. Each of their cases
fails on release 1.3 and passes in release 1.4. Row E4 was found against
the first form of that mend, which judged stops by the alternation of the
two streams' markers. Its case passes on release 1.3 and in release 1.4
(run record Faults after release 1.3: streams that stop and come back).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - E1
     - One carrier fed alone. Antenna 0, ahead by 18, stops at sample 164 of
       slot A and comes back at C's frame start while antenna 1 is at
       sample 492 of B; or both stop (antenna 0 after B's marker, antenna 1
       at A 508) and come back at D's frame start with antenna 1 ahead by
       3. Each stream's order stepped by one from its old value, so the
       orders stood a slot apart and the events came when the first stream
       captured the sample, 18 and 3 periods early, with packets wrong.
     - high
     - A stream that skipped samples before its marker takes its order
       from the other stream (the same when the other is less than half a
       slot past its marker, one more otherwise). A stream that steps its
       order while one slot ahead of the other marks that one stale until
       its frame start, and a stale stream marks nothing and sets no order
       (Kaikoura-RXEQ specification, Capture).
     - ``capture_resume`` in sign-off's twelfth bench run, and ``make
       bench-capture``
     - passes
   * - E2
     - Bursts at b = 28 to 35. Antenna 0, ahead by 12, stops at A 487 and
       comes back at B's frame start with antenna 1 at A 497; or antenna 1,
       ahead by 3, stops at A 482 and comes back with antenna 0 at A 507.
       The stream one slot further on counted as having captured the whole
       of A, so A's window closed, or its early second half read on, with
       3 and 5 words from the slot before A.
     - high
     - An event raised while the other stream is one slot further on needs
       that stream to have reached the sample in the older slot before its
       marker, and the level of the older slot is 0 unless it reached 499
       there. A's burst is dropped and counted.
     - ``capture_skipped_end`` in the same run, and ``make bench-capture``
     - passes
   * - E3
     - Bursts at b = 4 to 12. One antenna (antenna 0 ahead by 54, or
       antenna 1 ahead by 3) stops for good after A 309 and the other runs
       on alone at one beat every 20 cycles. The overrun checks followed
       antenna 0 alone, and the filter-start check allows for the filter at
       both streams' fastest feed, not one stream's, so A's first half came
       out with 6 and 2 wrong words.
     - high
     - Each stream counts its own markers since the midamble event, and the
       checks read the stream further on. A first-half filter is checked in
       every cycle against its oldest sample and stopped, with its burst
       dropped, once that stream comes within 8 samples of it. The
       filter-start check and its margin are unchanged, so the leads, the
       feed bound and the latency stay as they were (Kaikoura-RXEQ
       specification, Scheduling and Stream skew and feed).
     - ``capture_alone_overrun`` in the same run, and ``make
       bench-capture``
     - passes
   * - E4
     - One carrier fed alone, both streams running, the beats of a sample
       period 200 cycles apart. Antenna 1's beat comes first up to the end
       of slot B and antenna 0's from C's marker on, so the markers come
       in the order antenna 1 of B, antenna 0 of B, antenna 0 of C,
       antenna 1 of C. Two markers of antenna 0 in a row marked antenna 1
       stale until E's frame start, and the bursts of C and D were lost
       without a drop count. Also at one beat every 20 cycles, with the
       order changing the other way, and with antenna 1 jittering within a
       sample around antenna 0 on every carrier.
     - high
     - A running stream that captured the whole slot before its marker
       steps its own order, so the order of the markers no longer matters
       (Kaikoura-RXEQ specification, Capture).
     - ``capture_reorder`` and ``capture_jitter`` in the same run, and
       ``make bench-capture``
     - passes
