Faults after release 1.1: capture under antenna skew, a stopped stream, the aresetn write flag and the scan enable
=================================================================================================================

Four faults were found in release 1.1 by cases run against the documents.
Each new bench case was run on release 1.1's RTL (commit f1f05b2, the two
files rtl/rxeq_capture.sv and rtl/rxeq_regs.sv swapped into a bench built
aside) and on the mended RTL. The runs are those of ``make bench-capture``.

Window close lost under antenna skew
------------------------------------

Each stream's flags for samples 275 and 499 were cleared by that stream's
own slot-start marker, and an event needed the other stream's flag. When
antenna 0 ran 15 periods ahead, it entered the next slot before antenna 1
captured sample 499, so the window never closed. ``level``, the smaller of
the two counters, fell to antenna 0's new count, and the early second half
waited for samples that were already in the ring buffer until the next
midamble event dropped the burst::

    BENCH FAIL [skew/carrier 0 lead 15] cycle 216294: packet carrier 0 slot 0 half 1 sequence 1 never arrived
    DROP_COUNT reads 00000002

Each stream now keeps its own slot number, and an event fires when the
second stream reaches the sample while the other is in the same slot and
past it, or already one slot ahead. The level is the count of the stream in
the older slot.

A stopped stream
----------------

The same flags told whether a stream had reached a sample but not in which
slot, and a stopped stream's flag was cleared only by a marker that it never
sent. With antenna 1 stopped at sample 400 of slot 1, antenna 0 alone raised
a midamble event in every later slot. A stream that falls two slots behind
the other now takes part in no event until its next frame-start marker.

The first form of this mend let the level of a carrier follow the count of
a stream two slots behind. The run ``resume_alone`` feeds the stopped
antenna again from its slot-3 slot start, which is no frame start, with the
carrier fed alone. The early second half of the open slot-1 window was
still waiting for samples above 399, and the resumed stream's count let it
read slot 3 into the slot-1 burst::

    packet carrier 0 slot 1 half 1: 44 of 44 words wrong, at cycle 69850,
    before antenna 1's slot-4 frame start at cycle 70218; DROP_COUNT 0

The level is now 0 while either stream is two slots behind. The waiting
half goes on waiting, gives way at the slot-4 midamble event, and its burst
is dropped once. The same resume with the other carrier fed passed with the
first form, because that carrier's first half made the waiting half give
way.

The aresetn write flag
----------------------

``xfer_write`` was the one field of the transfer that the synchronized
``aresetn`` cleared asynchronously, while the ``clk`` side could still load
``CARRIER_EN`` and the partition mirror from it for up to two ``clk`` edges.
Zero-delay simulation shows only the clean outcome, so the bench binds a
check into ``rxeq_cfg_xfer`` that fails when a field the ``clk`` side reads
changes between ``aclk`` edges, and the reset sweep asserts ``aresetn``
between edges around the take of a write::

    BENCH FAIL rxeq_xfer_check: a field read by the clk side changed at 25157.528 ns, 4.348 ns after the last rising aclk edge

On release 1.1 it fired 28 times in ``test=xfer_resets``, 18 of them in the
new episodes, and twice in ``test=reset_random,seed=3``. ``xfer_write`` is
now loaded with no reset, like the other access fields.

Results
-------

=================== ================================================ =============================================
run                 release 1.1 RTL                                  mended RTL
=================== ================================================ =============================================
``skew``            FAIL at leads 15, 40 and 64 (b = 35) and 64       PASS, every packet equal to the model, no
                    (b = 4)                                           drop, worst latency 632 cycles
``stopped``         FAIL, ``DROP_COUNT`` 6 alone; beside carrier 1    PASS, ``DROP_COUNT`` 0 alone; 1 beside
                    an unexpected slot-2 first half                   carrier 1 with the resume (the burst the stop
                                                                      leaves open)
``resume_alone``    not run                                           PASS, 7 packets equal to the model,
                                                                      ``DROP_COUNT`` 1
``xfer_resets``     FAIL, the bound check fires 28 times             PASS, 114 reset episodes
=================== ================================================ =============================================

The release 1.1 column comes from the first form of the runs: skew with
antenna 1 ahead by 8 and antenna 0 ahead by 0, 15, 40 and 64 at burst
starts 35 and 4, and stopped with its stop alone. The mended column comes
from the runs as they stand: skew with antenna 1 ahead by 64 and 7 and
antenna 0 ahead by 0, 15 and 64 on carrier 0 (b = 35), and the leads 64,
7 and 64 on carrier 1 (b = 4). The interface bounds antenna 1's lead at 7
periods with both carriers of a partition fed. Fed alone, a carrier keeps
every packet with antenna 1 ahead by 64, and that run is the one that
reaches the level's branch for antenna 1 one slot ahead.

Mutants
-------

The partition's sign-off run of the first rebuild, whose bench did not
run these cases, caught 23 of its 30 drawn mutants against 26 needed.
Three survivors lay in the new capture logic: ``behind[stream]`` stuck at 0
in the midamble hit, ``reached_end[0]`` stuck at 1 in the window close, and
bit 6 of antenna 0's count stuck at 1 in the level. Sign-off allows twelve
bench runs, so skew, stopped and resume_alone now run after paced in the
twelfth. Each of the three mutants, applied by hand, fails that run: the
first in stopped (a slot-3 first half for carrier 0 after the resume), the
second in skew with antenna 1 ahead by 7 (2 of 44 words differ), the third
in skew with antenna 1 ahead by 64 (5 of 44 words differ).

The scan enable
---------------

Every mode held ``scan_en`` by case analysis, so the input delays on it
applied in no mode and nothing timed its tree. ``shift`` now leaves it
free at both levels. The flat check reports the worst setup and hold from
``scan_en`` in ``shift`` and fails if no path leaves it; its bad input is
the old case on ``scan_en``. On the partition's clock-tree database of the
new build, before routing, the worst paths from ``scan_en`` at the slow
corner had 17.218 ns of setup slack and 0.618 ns of hold slack.

Not covered
-----------

- The model applies the events as release 1.1 did. The skew and stopped
  cases are generated with the streams in step, and the bench applies the
  lead or the stop itself.
- No run leads one antenna with both carriers of a partition fed.
- The bound check runs in ``make bench-capture`` only. Sign-off's bench may
  not bind into the design, so its ``xfer_resets`` run sees only that the
  write lands whole or not at all, which release 1.1 also passed.
- A stream that resumes with a slot start two or more slots behind the
  other's number, but not as far as the next frame start, was run only at
  one point (slot 3 of a stop in slot 1).
