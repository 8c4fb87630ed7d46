Faults after release 1.2: the slot order of a carrier's two streams
===================================================================

Release 1.2 judged a carrier's midamble event, its window close, the
two-slots-behind rule and the level by each stream's slot number. That
number is set to 0 by a frame-start marker and counts from 0 after
``rst_n``, so the two numbers of a carrier did not always step together.
Three cases run against the documents failed:

- A frame start that reached antenna 0 first (antenna 0 ahead by 15) took
  its number from 1 to 0 while antenna 1, at sample 495, still had 1. The
  difference 0 - 1 read as "antenna 0 in an earlier slot", so no window
  close was raised when antenna 1 captured 499.
- A stream stopped in slot A kept its number while the other stream's frame
  start took that one to 0, which read as one slot ahead. The running
  stream then raised midamble events alone.
- Streams that started on either side of a slot-start marker counted the
  same slot with different numbers, so the events came as soon as one of
  them captured the sample, three samples before the other.

Mend
----

Each stream now keeps a 2-bit count of its slot-start markers (``order``)
that frame starts do not reset, and the events, the behind rule and the
level compare these counts. At its first marker after ``rst_n``, and at the
frame start on which it returns from being two slots behind, a stream takes
the other stream's count when that stream has started and its sample counter
is below 255, and that count plus one otherwise. A stream that is two slots
behind no longer marks the other one behind, since after a long stop its
count can read two above the live stream's. The slot number in
``m_sb_tuser`` and the estimate index is antenna 0's, as before.

Cases
-----

The bench starts each stream from a beat of its own in the generated case
late_start (six slots, frame starts in slots 0 and 4, carrier 0's bursts at
b = 35). Expected packets and estimates carry the slot number that the
hardware counts from ``rst_n``. The runs are ``capture_frame``,
``capture_stop_frame`` and ``capture_split_start``, in ``make bench-capture``
and in sign-off's twelfth bench run. Release 1.2 was run with its
rtl/rxeq_capture.sv (commit 1601486) in a bench built aside. Slot numbers in
the conditions are the case's, those in packet names the hardware's::

    BENCH FAIL [capture_frame/lead 15] cycle 91440: packet carrier 0 slot 1 half 1 sequence 1 never arrived (20000 cycles after the last beat)
    BENCH FAIL [capture_frame/lead 15] cycle 99449: DROP_COUNT reads 00000001 with carrier 0 alone, antenna 0 first fed at slot 2 sample 270, antenna 0 ahead by 15, expected at most 0
    BENCH FAIL [capture_stop_frame/alone] cycle 57149: DROP_COUNT reads 00000003 with carrier 0 alone, antenna 0 first fed at slot 2 sample 255, antennas in step, carrier 0 antenna 1 stopped at slot 3 sample 400, expected at most 1
    BENCH FAIL [capture_stop_frame/with carrier 1] cycle 138993: unexpected packet carrier 0 slot 0 half 0 sequence 1 (none or no more of this kind expected in case late_start)
    BENCH FAIL [capture_split_start/antenna 1 ahead by 3] cycle 41650: packet carrier 0 slot 2 half 1 sequence 1: 14 of 44 words differ, first word 30 got 31f2b3ee expected 32cb03ad (first word accepted at cycle 41544)
    BENCH FAIL [capture_split_start/antenna 1 ahead by 3, paced] cycle 646663: packet carrier 0 slot 2 half 1 sequence 1 ended at cycle 637683, before antenna 0's beat of input sample 507 was accepted at cycle 638052, with carrier 0 alone, antenna 0 first fed at slot 0 sample 508, antenna 1 ahead by 3, one beat every 200 cycles

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - run and condition
     - release 1.2
     - mended RTL
   * - ``capture_frame``, antenna 0 ahead by 15
     - FAIL, slot A's second half lost, one drop
     - PASS, 6 of 6 packets, no drop
   * - ``capture_frame``, antenna 0 ahead by 64
     - FAIL, the same
     - PASS, 6 of 6 packets, no drop
   * - ``capture_frame``, antenna 1 ahead by 7
     - PASS (antenna 1 reaches the frame start first)
     - PASS, 6 of 6 packets, no drop
   * - ``capture_stop_frame``, alone, stop at 400
     - FAIL, DROP_COUNT 3, estimates written after the stop
     - PASS, 1 of 1 packet, no drop
   * - ``capture_stop_frame``, with carrier 1, stop at 173
     - FAIL, two unexpected packets of a later slot
     - PASS, 6 of 6 packets, no drop
   * - ``capture_split_start``, antenna 1 ahead by 3
     - FAIL, 14 and 15 of 44 words wrong in two second halves
     - PASS, 8 of 8 packets, no drop
   * - ``capture_split_start``, antenna 0 ahead by 40, first beat 20 samples into a slot
     - FAIL, 22 and 23 words wrong, and packets before antenna 1's sample 507
     - PASS, 8 of 8 packets, no drop
   * - ``capture_split_start``, antenna 1 ahead by 3, one beat every 200 cycles
     - FAIL, 43 words wrong, packet before antenna 0's sample 507
     - PASS, 2 of 2 packets, no drop

The lead of 7 for antenna 1 passes on release 1.2 as well, because antenna
0 captures 499 before antenna 1's frame start. It stays in as the case in
which the frame start reaches antenna 1 first.

On the mended RTL the older capture runs (``skew``, ``skew_pair``,
``stopped``, ``resume_alone``, ``xfer_resets``) pass, and so does sign-off's
bench with the three new runs in its twelfth run (16 of 16 items). That
run now takes 16.3 s instead of 10.5 s.

Not covered
-----------

- No new run resumes a stopped stream. The return at a frame start is
  run by ``stopped`` and ``resume_alone`` with the streams in step.
- Placing a stream at its first marker or its return needs a skew below
  half a slot. Leads beyond the interface's bound are not run.
- The check that no second half ends before both streams' sample 499
  applies to carrier 0 only, whose bursts start at 35. At the bench's pace
  an event three samples early shows only as wrong words, which is why the
  paced run exists. That run stops after slot 2.
- With the stop at 400 and the carrier fed alone, slot A's early second
  half waits for good and is never dropped, because no later midamble event
  comes. The interface allows that ("may be dropped").
- The reference model still generates every case with the streams in step
  from the first beat. The bench applies the late start and renumbers the
  slots.
