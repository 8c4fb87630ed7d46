Faults after release 1.3: streams that stop and come back
=========================================================

Release 1.3 ordered a carrier's two streams by their slot-start markers,
but a stream took its place from the other stream only at its first marker
after ``rst_n`` and on its return from two slots behind. Its events, its
level and the overrun checks also took for granted that a stream one slot
further on had captured the whole of the older slot, and the overrun checks
followed antenna 0 alone. Cases run against the interface's rule that a
stream may stop failed in three ways:

- After a stop that missed one marker, or a stop of both streams, the two
  orders stood one slot apart. Events then came as soon as one stream
  captured the sample, 18 and 3 sample periods early, and packets were
  built from samples not yet captured.
- A stream that stopped near a slot's end and came back at the next marker
  counted as having captured the rest of the slot. The window close was
  raised and the second half read ring buffer words that still held the
  slot before.
- With one stream stopped after the midamble event and the other fed
  alone, the first half's samples were overwritten before it read them:
  the overrun checks followed antenna 0's markers only, and the filter-start
  check allows for the filter at both streams' fastest feed (17 sample
  periods), not one stream's (34).

First mend
----------

At every slot-start marker a stream now takes its order from the other
stream, once that one has started and is not stale: the same order when the
other is less than half a slot past its marker, one more otherwise. The
markers of the two streams alternate, so a stream that meets two of the
other's markers since its own last has stopped or come back a slot late.
It is stale until its next frame-start marker, takes part in no event,
marks nothing and sets nobody's order. The last marker a stream sends
before a stop waits in the matched filter and reaches the capture only when
the stream comes back, one sample ahead of its next marker. A first trial
that let that pair mark the other stream lost slot D's burst in the
both-streams case, which is why a stale stream marks nothing.

Each stream keeps two flags of the slot it left: sample 275 and sample 499
reached there while the other stream was in that slot. An event raised
while the other stream is one slot further on needs the matching flag, and
the level of the older slot is 0 unless the stream further on reached 499
there. Each stream counts its own markers since the carrier's midamble
event (the one further on at the event starts at 1), and the overrun checks
read the count and counter of the stream further on. A first-half filter is
stopped and its burst dropped once that stream, past one marker, comes
within 8 samples of the filter's oldest sample ``b - 2``, or past two.

A first version kept a 9-bit count of each stream at its marker. In a
stand-alone synthesis of the capture it added about 6,600 um2 (10,330 to
16,914 um2), and the partition's core came out 1,037.76 um wide, past the
1,034.64 um that a 1,050 um partition allows, so the four copies no longer
fitted the top's fixed die of 4,365.6 um. With the flags the capture takes
13,032 um2, but at a utilization of 0.54 the partition was 1,871.10 um
high, which leaves the top's supply band 58 um against its 60. The
partition's utilization therefore went from 0.54 to 0.55, which gives a
core of 1,023.36 x 1,837.08 um in a 1,050 x 1,852.20 um partition.

Cases
-----

The runs are ``capture_resume``, ``capture_skipped_end`` and
``capture_alone_overrun``, with the generated cases resume, skipped_end and
alone_overrun, in ``make bench-capture`` and sign-off's twelfth bench run.
Release 1.3 was run with its RTL (commit e1e9f36) in a bench built aside::

    BENCH FAIL [capture_resume/antenna 0 back at C] cycle 143426: packet carrier 0 slot 0 half 0 sequence 1: 44 of 44 words differ, first word 0 got 33e314f7 expected 32bef432 (first word accepted at cycle 143320)
    BENCH FAIL [capture_resume/antenna 0 back at C] cycle 443687: packet carrier 0 slot 0 half 0 sequence 1 ended at cycle 143426, before antenna 1's beat of input sample 283 was accepted at cycle 144876, ...
    BENCH FAIL [capture_resume/both back at D] cycle 489991: packet carrier 0 slot 0 half 1 sequence 1: 15 of 44 words differ, first word 29 got 2fc50c4f expected 2fbd0c4f (first word accepted at cycle 489885)
    BENCH FAIL [capture_skipped_end/antenna 0] cycle 21688: unexpected packet carrier 0 slot 1 half 1 sequence 1 (none or no more of this kind expected in case skipped_end), 3 of 44 words differ from the model's, first word 41
    BENCH FAIL [capture_skipped_end/antenna 1] cycle 75651: unexpected packet carrier 0 slot 1 half 1 sequence 1 (none or no more of this kind expected in case skipped_end), 5 of 44 words differ from the model's, first word 39
    BENCH FAIL [capture_alone_overrun/antenna 1 alone] cycle 18746: packet carrier 0 slot 0 half 0 sequence 1: 6 of 44 words differ, first word 0 got 3dd3613c expected 2fc4d3d1 (first word accepted at cycle 18640)
    BENCH FAIL [capture_alone_overrun/antenna 0 alone] cycle 68089: packet carrier 0 slot 0 half 0 sequence 1: 2 of 44 words differ, first word 0 got 00f0636f expected 2fc4d3d1 (first word accepted at cycle 67983)

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - run and condition
     - release 1.3
     - mended RTL
   * - ``capture_resume``, antenna 0 (ahead by 18) stops at A 164, back at C's frame start with antenna 1 at B 492
     - FAIL, C's and D's four packets wrong (44 of 44 words), events 18 periods early
     - PASS, 4 of 4 packets, no drop
   * - ``capture_resume``, both stop (antenna 0 at B 0, antenna 1 at A 508), back at D's frame start with antenna 1 ahead by 3
     - FAIL, D's second half 15 words wrong
     - PASS, 4 of 4 packets, no drop
   * - ``capture_skipped_end``, antenna 0 (ahead by 12) stops at A 487, back at B's frame start with antenna 1 at A 497
     - FAIL, A's second half comes with 3 stale words
     - PASS, A's burst dropped (DROP_COUNT 1), 3 of 3 packets
   * - ``capture_skipped_end``, antenna 1 (ahead by 3) stops at A 482, back at B's frame start with antenna 0 at A 507
     - FAIL, A's early second half comes with 5 stale words
     - PASS, A's burst dropped (DROP_COUNT 1), 3 of 3 packets
   * - ``capture_alone_overrun``, antenna 0 (ahead by 54) stops after A 309, antenna 1 alone
     - FAIL, A's first half 6 words wrong
     - PASS, A's first half dropped (DROP_COUNT 1)
   * - ``capture_alone_overrun``, antenna 1 (ahead by 3) stops after A 309, antenna 0 alone
     - FAIL, A's first half 2 words wrong
     - PASS, A's first half dropped (DROP_COUNT 1)

On the mended RTL the older capture runs (``skew``, ``skew_pair``,
``stopped``, ``resume_alone``, ``xfer_resets``, ``capture_frame``,
``capture_stop_frame``, ``capture_split_start``) pass, and so do the
workload, paced and stall runs with the same latencies as before (1,361
cycles worst in the workload run).

Markers in either order
-----------------------

The mend above took two markers of one stream in a row as a stop of the
other stream. Within the allowed leads that premise is false: when two
running streams are within a sample or so of each other, the order of their
beats within a sample period, and so of their markers, can change from one
slot to the next. With one carrier fed alone at 400 cycles a period,
antenna 1's beat first up to the end of slot B and antenna 0's from C's
marker on, antenna 0 passed the markers of B and C in a row, marked
antenna 1 stale until E's frame start, and the bursts of C and D were lost
without a drop count. Release 1.3 delivers both. The same happened at the
fastest feed, with the order turning the other way, and in runs of a dozen
slots with every carrier fed and antenna 1 jittering around antenna 0.

The order now rests on whole slots. A running stream whose counter stands
at 509 at its marker has captured the whole slot before it and steps its
own order. It takes the order from the other stream, by the rule above,
when it has not started, is stale, skipped samples before the marker, or
when the order so taken is two above its own. A stream that steps while
already one slot ahead of the other has passed two markers that the other
has not, and marks the other stale. The run count and the rule for a
stream that comes back late are gone (commit 06b2333). The other capture
runs, the workload, paced, stall, stolen, reset and BIST runs pass as
before, with 1,361 cycles the worst latency in the workload run.

The runs are ``capture_reorder`` (three phases: antenna 1 first at 400
cycles a period, the same at one beat every 20 cycles, and antenna 0 first)
and ``capture_jitter`` (carriers 0 and 1 for twelve slots, antenna 1 moved
at random up to seven eighths of a sample to either side of antenna 0 at
every marker and once within each slot), with the generated cases reorder
and jitter. On the RTL of commit 97d1fee::

    capture_reorder: 6 of 10 packets matched ... DROP_COUNT 00000000, FAIL (in each phase)
    packet carrier 0 slot 2 half 0 sequence 1 never arrived
    burst 16 (carrier 0 slot ordinal 2) has no latency
    BENCH FAIL capture_reorder: 39 errors
    capture_jitter (seed 1): 22 of 48 packets matched
    BENCH FAIL capture_jitter: 46 errors

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - run and condition
     - RTL of 97d1fee
     - RTL of 06b2333
   * - ``capture_reorder``, antenna 1 first to the end of B, 400 cycles a period
     - FAIL, C's and D's packets never arrive
     - PASS, 10 of 10 packets, no drop
   * - ``capture_reorder``, the same at one beat every 20 cycles
     - FAIL, as above
     - PASS, 10 of 10 packets, no drop
   * - ``capture_reorder``, antenna 0 first to the end of B
     - FAIL, as above
     - PASS, 10 of 10 packets, no drop
   * - ``capture_jitter``, seeds 1 to 9
     - FAIL, 34 to 58 errors
     - PASS (seed 1: 48 of 48 packets, marker order turned at 12 of 22 slot starts)

The first mend's flags and marker counts cost the partition area, and at
the specification's 54% it came out 1,050 x 1,871.10 um, which left the
top's fixed die of 4,365.6 x 2,176.8 um a supply band of 58 um against its
60. The utilization had been raised to 0.55 for that. It is 0.54 again, and
the top's die is 2,182.8 um high instead, exactly half its width.

Not covered
-----------

- In the both-streams case an event 3 periods early shows only in the
  packets' contents, since a first half takes about 5,800 cycles. The
  bench holds packets only after the beats that complete their events, and
  second halves only after input sample 507 in ``capture_resume``.
- ``capture_skipped_end`` allows DROP_COUNT up to 1, as the interface
  words it. Scheduling implies exactly 1 there.
- Where A's first half is dropped, A's estimates are not checked, and in
  the first ``capture_resume`` case C's estimates are checked only through
  its packets, because D's overwrite them.
- A stream that stops behind the other and comes back at a plain slot-start
  marker one slot late, but ahead of the other, takes the right order from
  the other stream, so no packet is wrong, but it is not held stale until
  its frame start. No run covers it.
- A stream that stops exactly at a slot's end and comes back one slot late
  takes its order from the other by the two-above rule. No run covers it.
- The runs of markers in either order keep antenna 1 within seven eighths
  of a sample of antenna 0. A lead that turns round near the limits
  (antenna 0 ahead by 64, then antenna 1 ahead by 7) is not run, and
  carriers 0 and 1 keep one slot phase in ``capture_jitter``.
- A and E of case reorder both carry slot number 0, and the bench tells
  their packets apart by arrival order, so the fault shows as C's and D's
  packets missing.
- The model still generates every case with the streams in step. The bench
  applies the stops and returns.
