Kaikoura-RXEQ specification
============================

Kaikoura-RXEQ equalizes the uplink of eight TETRA carriers, each received on two
diversity antennas. It takes baseband samples from the digital
down-converter, finds each burst's timing and channel from its training
sequence, runs a 16-state sequence estimator over both halves of the burst and
sends 6-bit soft bits on one AXI4-Stream port. Channel estimates are readable
over AXI4-Lite. The block is built in IHP SG13G2 at 115 MHz as two levels:

============ ============= ====== ============== =====================
level        module        copies cell estimate  SRAMs
============ ============= ====== ============== =====================
top          ``rxeq_top``  1      11,000         2 x 256x32
partition    ``rxeq_part`` 4      17,000         2 x 512x64, 2 x 256x32
============ ============= ====== ============== =====================

The partition is hardened once and placed four times (``u_part0`` to
``u_part3``). Partition ``p`` serves carriers ``2p`` (local carrier A) and
``2p+1`` (local carrier B). Its identity comes from the strap port
``part_id[1:0]``, since the top does not override the partition's parameters.

This document defines the function exactly enough to build a bit-accurate
model from it. Ports, packet and register formats are in the interface notes
(Kaikoura-RXEQ interface).

Signal chain
------------

Streams and slots
~~~~~~~~~~~~~~~~~

There are 16 sample streams, one for each carrier ``c`` (0 to 7) and antenna
``a`` (0 or 1). Each stream carries complex samples at two samples per symbol
(36 ksample/s), 16-bit signed I and Q. A slot lasts 255 symbols, so it holds
510 samples of each stream, numbered 0 to 509 from the sample that carries the
slot-start marker. The frame-start marker comes with slot-start on sample 0 of
slot 0, and slots are numbered 0 to 3 within the frame.

The slot number of a carrier is counted on its antenna 0 stream:
frame-start sets it to 0, and a slot-start without frame-start adds 1 modulo
4. It is 0 after reset. The two streams of a carrier are ordered by a count
of their slot-start markers that frame-start does not reset (Capture), so a
frame start that reaches one stream before the other does not reorder them.

Burst layout
~~~~~~~~~~~~

A burst has 231 symbols, numbered ``k`` = 0 to 230. Symbol ``k`` of a burst
that starts at sample offset ``b`` lies at slot sample ``b + 2k``.

=========== ============== ============================================
symbols     content        use
=========== ============== ============================================
0 to 109    first half     110 dibits, backward pass
110 to 120  training       11 training dibits (22 bits)
121 to 230  second half    110 dibits, forward pass
=========== ============== ============================================

The burst start ``b`` is searched over the 32 offsets 4 to 35. The correlator
needs slot samples up to 275 (the midamble point) and the second half needs
samples up to 499 (the window end). Sample 499 is the last sample of the
burst's window.

Modulation
~~~~~~~~~~

The carriers use pi/4-DQPSK. Dibit ``m_k`` turns the carrier phase by
``pi/4 + m_k*pi/2``, with the Gray mapping below (first bit on the left).

===== ====== =========
bits  m      phase step
===== ====== =========
00    0      +pi/4
01    1      +3pi/4
11    2      -3pi/4
10    3      -pi/4
===== ====== =========

The top removes the pi/4 turn per symbol by turning slot sample ``n`` by
``-n*pi/8`` after the matched filter. Symbols are then QPSK points
``c_k = j^q_k`` (``q_k`` in 0 to 3) up to a constant phase, which the channel
estimate absorbs, and ``m_k = (q_k - q_{k-1}) mod 4``.

Training sequences
~~~~~~~~~~~~~~~~~~

The correlator searches for two 22-bit sequences: sequence 1 marks a normal
burst and sequence 2 a burst whose first half is stolen. Their 11 dibits are
``m_110`` to ``m_120``. We fix ``q_110 = 0``, so ``q_109 = -m_110 mod 4`` and
``q_k = q_{k-1} + m_k`` for ``k`` = 111 to 120. Symbols 109 to 120 are then
known.

========= ============================ ========================================
sequence  bits                         ``q_109`` to ``q_120``
========= ============================ ========================================
1         1101000011101001110100       2 0 1 1 1 3 2 1 2 0 1 1
2         0111101000010111101000       3 0 2 1 0 0 1 2 0 3 2 2
========= ============================ ========================================

Fixed-point arithmetic rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``>>>`` is an arithmetic right shift (rounds towards minus infinity).
- ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s``.
- ``sat16(x)`` clamps ``x`` to -32768 to 32767.
- Complex values are pairs (I, Q). A product of complex numbers is formed
  exactly in wide integers and rounded once, after the sum.
- Multiplying by ``j^q`` is exact: ``q`` = 1 maps (I, Q) to (-Q, I), 2 to
  (-I, -Q), 3 to (Q, -I). ``conj(j^q) = j^(-q)``.

Matched filter and derotation (``rxeq_rrc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stream is filtered by a 17-tap symmetric root-raised-cosine filter
(roll-off 0.35) with unity DC gain in Q15. With ``x[n]`` the stream's input
samples, the filter output centred on sample ``n`` is

``f[n] = sat16(rnd(sum_{i=0..16} h[i] * x[n+8-i], 15))``

for I and Q separately, with

==== ====== ====== ====== ====== ====== ====== ====== ======
h0   h1     h2     h3     h4     h5     h6     h7     h8
==== ====== ====== ====== ====== ====== ====== ====== ======
33   156    -415   418    932    -2204  -1381  9912   17866
==== ====== ====== ====== ====== ====== ====== ====== ======

and ``h[16-i] = h[i]``. The sum of the taps is 32768. The output for sample
``n`` exists once input sample ``n+8`` of the same stream is accepted, and it
carries the markers of input sample ``n``. The 16 older samples of each stream
are kept in the history SRAM. After ``rst_n`` the history is cleared to zero,
so the first outputs of each stream see zero samples before the first input.
The first eight inputs of a stream after ``rst_n`` give no output.

The output is then turned by ``-n*pi/8``, with ``n`` the slot sample number
of the output (its position after the last slot-start marker of that stream,
modulo 16; 0 before the first marker):

``y_I = sat16(rnd(f_I*C[p] + f_Q*S[p], 14))``,
``y_Q = sat16(rnd(f_Q*C[p] - f_I*S[p], 14))``, with ``p = n mod 16``,

``C[p] = round(16384*cos(p*pi/8))`` and ``S[p] = round(16384*sin(p*pi/8))``:

== ====== ===== == ====== ======
p  C      S     p  C      S
== ====== ===== == ====== ======
0  16384  0     8  -16384 0
1  15137  6270  9  -15137 -6270
2  11585  11585 10 -11585 -11585
3  6270   15137 11 -6270  -15137
4  0      16384 12 0      -16384
5  -6270  15137 13 6270   -15137
6  -11585 11585 14 11585  -11585
7  -15137 6270  15 15137  -6270
== ====== ===== == ====== ======

Capture (``rxeq_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition writes slot sample ``n`` of local carrier ``l`` into word ``n``
of ring buffer ``l``: antenna 0 into bits 31:0 and antenna 1 into bits 63:32
(written as halves with the bit mask), each as ``{Q[15:0], I[15:0]}``. Each
stream has its own sample counter, cleared by its slot-start marker and
counting modulo 512. Below, ``y_a(s)`` is the sample of antenna ``a`` at slot
sample ``s`` and ``y_a[k] = y_a(b + 2k)`` the one of burst symbol ``k``.

Each stream counts its slot-start markers modulo 4, frame starts included,
and this *order* tells which slot each stream of a carrier is in. A running
stream whose sample counter stands at 509 at its slot-start marker has
captured the whole slot before it, and its order steps by one. Within the
allowed leads (Stream skew and feed) the two streams of a carrier meet each
other's markers in either order, and the order can change from one slot to
the next, so the rule never asks which marker came first.

A stream takes its order from the other stream of the carrier instead when
it has not started, is stale (below), or skipped samples before the marker
(its counter below 509, because it stopped and came back). It does the same
when the order so taken is two more than its own, because it then stopped at
a slot's end and missed a whole slot. The order taken is the other stream's
when that one's sample counter is below 255 (less than half a slot past its
own marker), and one more otherwise. With the other stream not started or
stale, the order steps by one. The streams may start anywhere in a slot,
stop, and come back, and within the allowed leads the rules put both in the
same slot whatever markers each has seen.

A stream that steps its order while it is already one slot ahead of the
other stream has passed two markers that the other has not. The other
stream has then stopped, and it is *stale* from that marker until its own
next frame-start marker. A stale stream takes its order from the other
stream at each of its markers and marks nothing. The marker that a stream
sent last before a stop is still in the filter (Matched filter and
derotation) and reaches the capture only when the stream comes back, just
ahead of its next marker. That next marker finds the counter below 509, so
the pair never steps the stream twice.

A carrier's *midamble event* marks that both its streams have captured
sample 275 of a slot, and its *window close* that both have captured sample
499. Each is raised when one stream captures that sample while the other
stream of the carrier is either in the same slot by order and has already
captured it, or is one slot further on and had captured it before its
marker. Neither is raised while the other stream is still in an earlier
slot. The event then comes when that stream captures the sample, so each
event comes once per slot for any skew between the antennas below half a
slot. A stream that stopped in a slot and came back at its next marker has
not captured the rest of that slot, so a window that the stop left open
does not close.

A stream takes part in no event before its first slot-start marker after
reset, and while it is stale.

The *level* of a carrier, which a second half that starts before its window
closes reads up to (Scheduling), is the sample counter of the stream in the
older slot by order. That is the smaller counter when both streams are in
one slot, and the counter of the stream one slot behind when the stream
further on had captured sample 499 of that slot before its marker. The level
is 0 otherwise, and while either stream has not started or is stale. A
stale stream may start again in a later slot, and its counter would then let
a waiting half read that slot's samples. The waiting half instead gives way
at the carrier's next midamble event, which drops its burst.

Each stream also counts its own slot-start markers since the carrier's last
midamble event, up to 2. The stream that raises the event starts at 0, and
the other at 1 if it is already one slot further on. The overrun checks
(Scheduling) read the count and sample counter of the stream that is
further on, the one with more markers or, with as many, the higher counter,
since each stream overwrites its own half of the ring buffer words.

Correlation (``rxeq_corr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each candidate offset ``t`` = 4 to 35 and each enabled sequence ``j``
(configuration ``TS_SEL``), with ``c_k = j^q_k`` the sequence's known
symbols:

``A_a(t, j) = sum_{k=109..120} conj(c_k) * y_a(t + 2k)``  (exact, 21 bits)

``M(t, j) = sum_a ((Re A_a)^2 + (Im A_a)^2)``  (exact, 43 bits)

Offsets are visited in increasing order, sequence 1 before sequence 2 at each
offset. The first candidate visited starts as the best, and a later one
replaces the best so far only if its ``M`` is strictly larger. The winner
gives the burst start ``b``, the sequence ``s`` (0 for sequence 1, 1 for
sequence 2) and the peak ``min(M >> 18, 65535)``.
``TS_SEL = 0`` behaves as 1.

Least-squares fit (``rxeq_lsfit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel has three symbol-spaced taps per antenna, ``y_a[k] = sum_l
h_{a,l} c_{k-l}``. Symbols 111 to 120 depend only on known symbols, which
gives ten equations for each antenna. With ``A[k][l] = c_{k-l}`` the constant
pseudo-inverse ``P = (A^H A)^-1 A^H`` of each sequence is stored as
``Pq = round(16384*P)`` (real and imaginary parts separately; table
``rxeq_pkg::PINV_*``, generated by model/tables.py):

``h_{a,l} = sat16(rnd(sum_{k=111..120} Pq[l][k-111] * y_a[k], 14))``

The fit also gives the signal and noise power of the burst:

``e_{a,k} = y_a[k] - sum_l h_{a,l} * c_{k-l}`` (exact)

``signal = min(65535, (sum_{a,l} (h_I^2 + h_Q^2)) >> 12)``

``noise = min(65535, (sum_{a, k=111..120} (e_I^2 + e_Q^2)) >> 12)``

Channel-matched filter and combiner (``rxeq_mfc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each symbol ``k`` that a pass decides, both antennas are combined:

``z_k = sat16(rnd(sum_a sum_{l=0..2} conj(h_{a,l}) * y_a[k+l], 12))``

and once per burst the channel autocorrelation terms are

``rho_m = sat16(rnd(sum_a sum_{l=0..2-m} conj(h_{a,l}) * h_{a,l+m}, 12))``, for ``m`` = 1, 2.

The filter writes ``z`` into the burst buffer in the pass's processing order
(below): word ``{l, n}`` holds ``z'_n`` of local carrier ``l`` as
``{Q[15:0], I[15:0]}``.

Passes
~~~~~~

The sequence estimator runs twice per burst, outward from the training
sequence. Step ``n`` (0 to 109) of a pass decides symbol ``x_n``:

============ ================= ================== ================= =========================================
pass         ``x_n``           ``x_-1, x_-2``     ``rho'_m``        dibit of step n
============ ================= ================== ================= =========================================
first half   ``c_{108-n}``     ``c_109, c_110``   ``conj(rho_m)``   ``m_{109-n} = (x_{n-1} - x_n) mod 4``
second half  ``c_{121+n}``     ``c_120, c_119``   ``rho_m``         ``m_{121+n} = (x_n - x_{n-1}) mod 4``
============ ================= ================== ================= =========================================

``z'_n`` is ``z`` of the symbol ``x_n``. The first half is the backward pass
and the second half the forward pass.

Sequence estimator (``rxeq_mlse``, ``rxeq_acs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state before step ``n`` is ``(x_{n-1}, x_{n-2})``, numbered
``4*x_{n-1} + x_{n-2}``. In state numbers and dibits ``x_n`` is the index ``q``
of the symbol, and in products it stands for the point ``j^q``. The branch metric of step ``n`` from state
``4*u + p`` to state ``4*v + u`` is the Ungerboeck metric

``w(u, p) = z'_n - rho'_1 * j^u - rho'_2 * j^p``  (exact, 18 bits)

``BM(v, u, p) = Re(conj(j^v) * w(u, p)) >>> 3``

where ``Re(conj(j^v) * w)`` is ``w_I``, ``w_Q``, ``-w_I`` and ``-w_Q`` for
``v`` = 0 to 3. Path metrics are 18-bit and wrap modulo ``2^18``; metric
``a`` is larger than ``b`` when ``(a - b) mod 2^18`` lies in 1 to
``2^17 - 1``. The candidates of one state never lie ``2^17`` or more apart
(at most about 82,000), so this orders them totally. The add-compare-select of new state ``s' = 4*v + u`` is

``M'(s') = max over p of M(4*u + p) + BM(v, u, p)``,

and its decision ``d(s')`` is the maximizing ``p``, the lowest ``p`` on a
tie. Before step 0 the known state ``4*x_-1 + x_-2`` has metric 0 and every
other state ``-2^15``. Decisions of step ``n`` are stored in survivor word
``{l, n}``, bits ``2s'+1:2s'`` for state ``s'``.

With ``ACS_LANES`` = 16 a step takes one cycle. With 8 lanes it takes two,
and the eight metrics and decisions of the first cycle wait in a staging bank
so that all 16 commit together at the end of the step. The result is the same.

After step 109 the state with the largest metric (lowest number on a tie) is
the end state. Traceback reads the decisions of steps 109 down to 2 and
recovers ``x_0`` to ``x_109``.

Soft bits (``rxeq_tb``, ``rxeq_soft``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During traceback each step's symbol is given a reliability from the combined
symbol and its neighbours on the traced path. In ``u_n`` a symbol ``x_k``
stands for the point ``j^(x_k)``, the terms of ``x_110`` and ``x_111``
(beyond the burst) are left out, and ``conj(rho')`` is the conjugate of
``rho'``:

``u_n = z'_n - rho'_1 x_{n-1} - rho'_2 x_{n-2} - conj(rho'_1) x_{n+1} - conj(rho'_2) x_{n+2}``  (exact)

``lambda(v) = Re(conj(j^v) * u_n)`` for ``v`` = 0 to 3

This is the part of the Ungerboeck path metric that changes when symbol
``x_n`` alone is replaced by ``v``. For the dibit of step ``n`` with hard
value ``m`` and bits ``(g1, g2)`` (Gray mapping above), and each bit ``i``:

``r_i = lambda(x_n) - max{lambda(v) : bit i of the dibit formed with v differs from g_i}``

where the dibit formed with ``v`` uses the pass's dibit rule with ``v`` in
place of ``x_n``. The soft bit is

``mag_i = min(31, max(0, r_i) >> SOFT_SHIFT)``, ``soft_i = g_i ? -mag_i : mag_i``

as a 6-bit two's complement value. The two soft bits of step ``n`` are written
back into survivor word ``{l, n}``: ``soft_1`` in bits 5:0 and ``soft_2`` in
bits 11:6, bits 31:12 zero.

Packets (``rxeq_sb_pack``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half-burst gives one packet of 44 words. Its 220 soft bits are in time
order (dibits ``m_0`` to ``m_109`` for the first half, ``m_121`` to ``m_230``
for the second, each dibit's first bit first). Word ``w`` holds soft bits
``5w`` to ``5w+4``, soft bit ``5w+i`` in bits ``6i+5:6i``, bits 31:30 zero.
The user field names carrier, half, sequence and slot (Kaikoura-RXEQ
interface, Soft-bit stream).

Estimates (``rxeq_est_store``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each burst's fit writes eight words for its carrier and slot into the
estimate store, index ``{c[2:0], slot[1:0], word[2:0]}``:

====== ==========================================================
word   content
====== ==========================================================
0 - 2  ``h_{0,0}``, ``h_{0,1}``, ``h_{0,2}`` as ``{Q, I}``
3 - 5  ``h_{1,0}``, ``h_{1,1}``, ``h_{1,2}``
6      timing: ``{count[7:0], s, 2'b0, (b - 4)[4:0], peak[15:0]}``
7      power: ``{noise[15:0], signal[15:0]}``
====== ==========================================================

``count`` is an update count kept for each carrier, 0 after ``rst_n``. A
burst writes the timing word with ``count + 1`` (odd) first, then words 0 to
5 and 7, then the timing word again with ``count + 2`` (even), and keeps
``count + 2``. Software that reads the timing word before and after the other
words, and gets the same even value both times, has a consistent set.

Scheduling (``rxeq_seq``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The burst buffer and survivor store are single-port, so the partition serves
its two carriers one half-burst at a time. A burst's work starts at its
midamble event if the carrier is enabled (``CARRIER_EN``; ``TS_SEL`` and
``SOFT_SHIFT`` are also taken then and used for the whole burst). Before the
window closes it does the whole first half: correlation, fit, estimate write,
filter and combine, backward pass, traceback and soft bits, and its packet.
After the window close only the second half remains: filter and combine,
forward pass, traceback, packet.

When several halves wait, a second half whose window has closed goes first,
then a first half, and carrier A before carrier B among halves of the same
kind.

A closed second half also preempts the other carrier's first half while that
half correlates, fits or filters. A correlation is held once the candidate in
work has been compared, and later goes on from the next candidate. A fit or a
filter is stopped and later done again from the start of that step. The
preempted half goes on once the second half has finished its passes. It
reads the same samples from the ring buffer, so its results do not change,
and its estimates are written once. A first half that is writing its
estimates, or has reached its passes, is never preempted.

When no half waits, a second half may start before its window closes, and
its filter then reads each sample only after both antennas have captured it.
While its filter runs and its window is still open, it gives way at a
midamble event, and when the other carrier's half waits while samples of its
own are still missing. It then starts again later. A burst that starts early
in the search range then often finishes before its window closes. Its
latency is then negative, and the figure is the worst over all bursts.

Whether a second half starts before its window closes, and whether a first
half is preempted, is free. Either choice moves packets in time and may swap
a packet with one of the other carrier, but it changes no packet's contents,
the order of one carrier's packets or the estimates. The drop count changes
only under a stall of ``m_sb_tready``, after a stream stops (Capture), or
when the streams of a partition are not fed at one rate (Stream skew and
feed). Under a stall the preempting half's passes wait for the packer, and a
preempted first half that can go on only late in its slot is dropped by the
checks below, where it might have finished without the preemption. The
latency budget below does not rely on an early start.

Before each half starts, and again when a preempted first half goes on,
it checks the capture position. Counting the slot-start markers of the
carrier's stream that is further on (Capture) since the burst's midamble
event, a half is overrun if two or more have passed, or one has and that
stream's sample counter plus 8 has reached the half's oldest sample (sample
2 for the first half, which lies below every burst's first sample
``b - 2``, and ``b + 242`` for the second). A first half reads its oldest
sample last, at the end of its filter, so it is also checked whenever its
filter starts. It is then overrun if a slot-start marker has passed, or if
the counter plus 25 has reached 512, which allows 8 samples of margin and
the 17 sample periods that the filter lasts when one carrier alone is fed at
the fastest rate. One stream fed alone at that rate, as after the other
stream stops, makes the filter last 34 sample periods. While a first half's
filter runs, it is therefore checked in every cycle against its oldest
sample ``b - 2``: the filter is stopped as overrun once two markers have
passed, or one has and the counter plus 8 has reached ``b - 2``. This check
never stops a filter that passed its start check while both streams of the
carrier are fed, so it moves no figure below. An overrun burst is
dropped: it sends no further packet, and the partition pulses ``sb_drop``
once. A midamble event for a carrier whose previous burst has not finished
drops that burst in the same way, once a running half has finished or has
been preempted. A burst whose second half is running loses no packet and is
not counted. A long stall of ``m_sb_tready`` is the usual cause, since a
half's survivor words must be read from the survivor store before the next
pass can start.

Latency
~~~~~~~

The window closes when the partition receives filtered sample 499 of the
carrier's last stream. That sample exists once input sample 507 of that
stream is accepted at ``s_smp_*``. The bench measures ``burst_latency_cycles``
from that input beat to the accepted last word of the burst's second-half
packet. The limit is 3,000 cycles. It holds at any rate that the sample
stream accepts, provided the streams of each partition are fed at one rate
(Stream skew and feed).


Latency budget
--------------

The table counts cycles at 115 MHz from the input beat that completes a
window to the last accepted word of the burst's second-half packet. The unit
figures are those of the RTL: the filter takes six multiply-accumulate
operations a symbol, and the forward and backward passes take one or two
cycles a step depending on the lane count.

.. list-table:: Unit times
   :header-rows: 1
   :widths: 40 10 10 40

   * - step
     - 16 lanes
     - 8 lanes
     - made up of
   * - correlation
     - 4,108
     - 4,108
     - 32 offsets and both sequences over both antennas
   * - fit
     - 538
     - 538
     - taps, autocorrelation and powers
   * - estimate write
     - 12
     - 12
     - 9 words, more while other partitions write
   * - filter and combine
     - 675
     - 675
     - 110 symbols at 6 operations, 15 to fill
   * - ACS
     - 124
     - 234
     - 110 steps at 1 or 2 cycles, 14 to fill
   * - traceback and soft bits
     - 232
     - 232
     - 110 steps at 2 survivor accesses, 12 to fill
   * - packet read-out
     - 250
     - 250
     - 132 waiting at the merge, 110 survivor reads, 8 to fill

The worst case is both carriers of a partition closing together, with no
first half left and neither second half started early. The two second halves
then run one after the other.

.. list-table:: Both windows close together
   :header-rows: 1
   :widths: 50 15 15

   * - step
     - 16 lanes
     - 8 lanes
   * - filter output of the window's last sample
     - 40
     - 40
   * - filter and combine A
     - 675
     - 675
   * - ACS, traceback and soft bits of A
     - 356
     - 466
   * - filter and combine B, while A's packet is read out
     - 675
     - 675
   * - ACS, traceback and soft bits of B
     - 356
     - 466
   * - read-out of B
     - 250
     - 250
   * - total
     - 2,352
     - 2,572

A packet waits behind at most three others at the merge (3 x 44 = 132
cycles), because a waiting partition is granted before any other is served
twice. A's packet is read out within B's filter, so B's passes find the
survivor store free. The totals leave 22% and 14% of the 3,000-cycle limit.

A closed second half behind the other carrier's first half waits longest
when that half has just reached its passes, since these are not preempted.
A correlation in work holds within one candidate, both antennas of one
sequence at one offset (about 70 cycles).

.. list-table:: Closed second half behind a first half
   :header-rows: 1
   :widths: 50 15 15

   * - step
     - 16 lanes
     - 8 lanes
   * - filter output of the window's last sample
     - 40
     - 40
   * - ACS, traceback and soft bits of the first half
     - 356
     - 466
   * - filter and combine, while the first half's packet is read out
     - 675
     - 675
   * - ACS, traceback and soft bits
     - 356
     - 466
   * - read-out
     - 250
     - 250
   * - total
     - 1,677
     - 1,897

A first half that is writing its estimates at the close costs less: the
write, a cycle to start its filter and one to preempt it, then the second
half alone (about 1,370 cycles with 16 lanes and 1,480 with 8, with 50
cycles for a write that waits behind other partitions). The first
half's passes never wait for the packer here, because the packet before it
is read out within its own filter.

Restart margin
--------------

A preempted first half must still finish before its own window closes, and
must start again before its oldest sample is overwritten. Both hold with
room at the fastest feed, one beat every 20 cycles, which gives 80 cycles a
sample period while both carriers of the partition are fed.

A first half starts at its midamble event, sample 275, or a few cycles later
when an early second half gives way. It can be preempted only once, by the
other carrier's single window close in that slot. A held correlation loses
no work, a stopped fit loses at most 538 cycles and a stopped filter at most
675, so the latest finish follows from a preemption at the end of the
filter, after 4,108 + 538 + 12 + 675 = 5,333 cycles. The closed second half
then takes at most 675 + 466 = 1,141 cycles before the first half starts
its filter again. A first half that waits at its event behind the other
carrier's whole first half is not preempted, because the other window then
closes over 224 periods after the other event.

.. list-table:: Preempted first half, 8 lanes, fastest feed
   :header-rows: 1
   :widths: 50 15 15

   * - point
     - cycles after the event
     - sample
   * - preempted at the end of its filter
     - 5,333
     - 341
   * - starts again from its filter
     - 6,476
     - 355
   * - first-half packet read out
     - 7,867
     - 373
   * - own window closes
     - 17,920
     - 499
   * - next slot start, oldest sample overwritten
     - 18,800
     - 510

The restart comes 155 sample periods before the oldest sample is
overwritten, and the first half finishes 126 periods before its window
closes. If only this carrier is fed after the other closes, a period lasts
40 cycles and the window closes 8,960 cycles after the event, still 1,093
cycles after the first half finishes.

Stream skew and feed
~~~~~~~~~~~~~~~~~~~~

The overrun checks follow the stream of a carrier that is further on, its
slot-start markers and its sample counter, while the events follow whichever
stream is later. This bounds how far the two streams of a carrier may run
apart, and how unevenly the streams of a partition may be fed
(Kaikoura-RXEQ interface, Sample stream). Leads are counted in samples,
across slot boundaries. The stream further on overwrites its half of each
ring buffer word first, and the checks read its counter, so a half passes no
check with a stream already past the check's sample.

A lead ``L`` of either antenna moves the counter that the checks read ahead
of the later stream, which sets the events:

- At the midamble event antenna 0 must still be in the burst's slot, since
  the event takes its slot number. With antenna 0 ahead this needs
  275 + ``L`` < 510.
- A preempted first half starts its filter again by sample 355 at the
  fastest feed (table above), and its filter-start check drops it once
  the counter plus 25 reaches 512. This needs ``L`` <= 131.
- A first half that waits at its event behind the other carrier's whole
  first half starts its filter latest. The other first half takes about
  5,800 cycles to its packet, and this half's correlation, fit and estimate
  write take 4,658 cycles, up to 4,700 when the write waits behind other
  partitions. The filter then starts at most 10,530 cycles after the other
  carrier's event, 132 periods at the fastest feed of the partition's four
  streams (80 cycles a period). This carrier's later stream had not captured
  sample 275 at that event, so it stands at sample 406 at most, and the
  earlier one at 406 + ``L``. The check drops the half once the earlier
  stream reaches sample 487, so this needs ``L`` <= 80.

We allow antenna 0 a lead of 64, which leaves 16 samples of the last case's
margin for the feed. Antenna 1's lead stays at the 7 samples that the
interface gives, well inside the same bounds. Either antenna may be ahead,
and which one is may change from one slot to the next (Capture). The case
then holds while the waiting carrier's streams gain
at most 16 samples on the other carrier's. The latency limit holds, and no
burst is dropped without a stall of ``m_sb_tready`` or a stopped stream,
when the streams of a partition are fed at one rate, each within 16 samples
of the others. A carrier fed much faster than the other carrier of its
partition can lose a burst this way. If carrier B's slot phase is a few
samples behind carrier A's and only B's streams are fed after B's midamble
event, one beat every 20 cycles (40 cycles a period), B's first half waits
behind A's (about 5,800 cycles) and then correlates and fits (about 4,650).
B's earlier stream is then at sample 509, and the filter-start check drops the
burst and counts it in ``DROP_COUNT``. One correlator per partition cannot
serve two first halves in the 8,960 cycles that B's window then lasts. At
the down-converter's 36 ksample/s on every stream this cannot happen.

Lagged carriers
~~~~~~~~~~~~~~~

A carrier whose midamble event comes shortly before the other carrier's window
closes is the case that preemption serves. Without it, the closed second half
waited behind the whole first half of the lagging carrier, with its
correlation and fit, and at the bench's fastest feed took 6,565 cycles.

The bench's workload run ends with a lagged-carrier phase. It feeds carriers
2 and 3 of case workload with carrier 3 running 217 sample periods behind,
so that its slot-1 midamble event falls 7 periods before carrier 2's slot-1
window closes, one beat every 20 cycles. This is the fastest feed that the
sample stream accepts, and a sample period of the four fed streams lasts 80
cycles. The run's figure ``burst_latency_cycles`` is the worst over the
whole run, this phase included. It prints ``workload_end_ns`` where the
workload's main part ends, which bounds the activity that gives the power
figure.

The paced run feeds each partition in turn with one carrier lagging the
other, so that a preemption happens in every partition, in both directions,
and in a correlation, a fit and a filter. The stall run holds
``m_sb_tready`` low around a preemption until the preempted first half can
go on only late in its slot. The burst must then arrive equal to the model
or be dropped once, and no packet may differ from the model. Its last phase
feeds only carrier B of each partition and holds the sink until carrier B's
first half is still waiting for the packer at its next midamble event, so
that the older burst must be dropped once when that half ends.

``make bench-lag`` runs the phase alone (``+lag_only``) at two rates. The
plusarg ``beat_gap`` sets the cycles from one accepted beat to the next. The
down-converter sends 36 ksample/s per stream, which is 3,194 cycles per
sample period at 115 MHz. A gap of 798 cycles gives 3,192 cycles per period,
which stands for the down-converter's rate while both carriers are fed.
``+lag_carrier`` and ``+lag_periods`` choose the lagging carrier and its lag.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - feed
     - cycles per period
     - worst latency, 8 lanes
     - worst latency, 16 lanes
   * - bench rate (``beat_gap`` 20)
     - 80
     - 1,363
     - 1,252
   * - down-converter's rate (``beat_gap`` 798)
     - 3,192
     - 1,295
     - 1,182

At the bench rate carrier 3's first half is preempted in its correlation
when carrier 2's window closes, and its correlation goes on once carrier 2's
second half has finished its passes.

``make bench-lag`` prints each run's verdict and worst latency, and fails
if either run fails. The lag sweep (``make bench-lag-sweep``) runs both
rates with carrier 3 running 170 to 242 and 315 to 336 periods behind, and
with carrier 2 running 195 periods behind. Every burst of the sweep must
finish within the limit, none may be dropped, and every first half must
finish before its own window closes. Its table is in the run record of the
lag sweep.

Why the first half runs early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first half has ample time before the close. Between the midamble event
(sample 275) and the close (sample 499) every stream delivers 224 more
samples. At the bench's fastest rate, one beat every 20 cycles shared by 16
streams, that is about 72,000 cycles, and at the real rate about ten times
more. A first half takes about 5,700 cycles with 16 lanes and 5,800 with 8
before its packet.

If the first halves waited for the close, the partition would have four halves
to run after it instead of two, with the correlation and fit of both
carriers. Two first halves add 2 x (4,108 + 538 + 12 + 675 + 466) = 11,598
cycles with 8 lanes to the 2,572 above, far over the limit.

Memories
--------

Every SRAM is the kit's single-port macro with a BIST port
(``RM_IHPSG13_1P_512x64_c2_bm_bist`` or ``RM_IHPSG13_1P_256x32_c2_bm_bist``)
behind a wrapper (``rxeq_sram_512x64``, ``rxeq_sram_256x32``). Each partition
holds four and the top two, 18 in all.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 20 24 12

   * - instance
     - level
     - macro
     - size (um)
     - written by
     - read by
     - ``MBIST_MAP`` bit
   * - ``u_ring0``
     - partition
     - 512x64
     - 784.5 x 191.3
     - ``rxeq_capture``
     - ``rxeq_corr``, ``rxeq_lsfit``, ``rxeq_mfc``
     - 4p
   * - ``u_ring1``
     - partition
     - 512x64
     - 784.5 x 191.3
     - ``rxeq_capture``
     - ``rxeq_corr``, ``rxeq_lsfit``, ``rxeq_mfc``
     - 4p+1
   * - ``u_burst``
     - partition
     - 256x32
     - 416.6 x 118.8
     - ``rxeq_mfc``
     - ``rxeq_mlse``, ``rxeq_soft``
     - 4p+2
   * - ``u_surv``
     - partition
     - 256x32
     - 416.6 x 118.8
     - ``rxeq_mlse`` (decisions), ``rxeq_soft`` (soft bits)
     - ``rxeq_tb`` (decisions), ``rxeq_sb_pack`` (soft bits)
     - 4p+3
   * - ``u_hist``
     - top
     - 256x32
     - 416.6 x 118.8
     - ``rxeq_rrc``, zeros after ``rst_n``
     - ``rxeq_rrc``
     - 16
   * - ``u_est``
     - top
     - 256x32
     - 416.6 x 118.8
     - partitions over ``est_*``, zeros after ``rst_n``
     - AXI4-Lite (``EST``)
     - 17

Ring buffer 0 belongs to local carrier A and ring buffer 1 to local carrier B.
The words are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - word
     - address
     - content
   * - ring buffer
     - slot sample ``n``
     - antenna 1 in bits 63:32 and antenna 0 in bits 31:0, each
       ``{Q[15:0], I[15:0]}``, written as halves through the bit mask
   * - burst buffer
     - ``{l, n}``, step ``n`` of local carrier ``l``
     - ``z'_n`` as ``{Q[15:0], I[15:0]}``
   * - survivor decisions
     - ``{l, n}``
     - ``d(s)`` of state ``s`` in bits ``2s+1:2s``
   * - survivor soft bits
     - ``{l, n}``
     - ``soft_1`` in bits 5:0, ``soft_2`` in bits 11:6, bits 31:12 zero
   * - filter history
     - ``{carrier[2:0], antenna, position[3:0]}``
     - one input sample as ``{Q[15:0], I[15:0]}``
   * - estimate
     - ``{c[2:0], slot[1:0], word[2:0]}``
     - as in Estimates

The history position of a stream counts its accepted samples modulo 16. The
word at the new sample's position holds the oldest of the 16 and is replaced
by the new sample once the output is formed.

Traceback writes the soft bits of step ``n`` into the word that held the
decisions of step ``n``. This works in place because reading those decisions
yields ``x_{n-2}``, the last symbol that the reliability of ``x_n`` needs, and
the decisions are not read again.

Access rules:

- A wrapper takes at most one client request per cycle. The sequencer keeps
  the clients apart, and the wrapper asserts it in simulation.
- A read requested in cycle ``t`` returns its word from the wrapper's register
  in cycle ``t+2``. The macro's output goes straight into that register, which
  is placed at the macro's pins. At the slow corner ``A_DOUT`` settles 6.4 to
  6.7 ns after ``A_CLK`` on the 512x64 and 5.1 to 5.4 ns on the 256x32 (the
  kit's Liberty models), up to 7.1 ns with the 5% late derate. Of the
  8.435 ns left after setup uncertainty that leaves about 1.4 ns, so no logic
  may sit between ``A_DOUT`` and the register.
- ``A_DLY`` is tied high, as the datasheet requires. ``A_CLK`` and
  ``A_BIST_CLK`` both take ``clk``. ``VDD!`` and ``VDDARRAY!`` both connect to
  VDD.
- Macros are placed in orientation N or FS only. Their signal pins lie on
  Metal2 along the bottom edge, so they face south in N and north in FS, and
  always face the logic that uses them.

BIST select rule
~~~~~~~~~~~~~~~~

The datasheet allows no read or write on either port in the cycle before and
the cycle after a change of ``A_BIST_EN``. Each level's BIST controller drives
``A_BIST_EN`` and a select from flops of its own and keeps this order:

- The select rises one cycle before ``A_BIST_EN`` rises and falls one cycle
  after ``A_BIST_EN`` falls. While the select is high every wrapper of the
  level holds ``A_MEN`` low.
- ``A_BIST_MEN`` is low in the first two and the last two cycles in which
  ``A_BIST_EN`` is high.
- From the first cycle of the synchronized ``mbist_en`` no client makes a new
  request, so no request meets a high select.

Every wrapper asserts the ``A_MEN`` side of the rule in simulation.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 10 44

   * - clock
     - port
     - ``func`` and ``mbist``
     - ``shift``
     - domain
   * - ``clk``
     - ``clk``
     - 8.695 ns (115 MHz)
     - 50 ns
     - partitions, filter, estimate store, merge, BIST
   * - ``aclk``
     - ``aclk``
     - 17.391 ns, ``clk`` divided by 2
     - 50 ns
     - AXI4-Lite slave, ``aclk`` side of the transfer

Both clocks come from the chip's clock unit at the southwest corner. ``aclk``
is declared as a clock generated from ``clk`` and divided by 2, so every
``aclk`` rising edge falls on a ``clk`` rising edge. The transfer between the
domains (``rxeq_cfg_xfer``) is timed on that common edge, at one ``clk``
period in both directions, with no multicycle or false path. In ``shift`` both
pins carry the 20 MHz scan clock in phase.

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in every mode.
On-chip variation is 5% on cell and net delays (0.95 early, 1.05 late). Setup
and hold are checked at the slow corner (1.08 V, 125 C) and hold also at the
fast corner (1.32 V, -40 C). The kit characterizes its fast SRAM models at
-55 C, and we use them for the fast corner as they are.

.. list-table::
   :header-rows: 1
   :widths: 44 14 12 30

   * - ports
     - edge
     - clock
     - external delay
   * - ``s_smp_*``
     - west
     - ``clk``
     - 3.5 ns
   * - ``m_sb_*``
     - east
     - ``clk``
     - 4.3 ns
   * - ``s_axi_*``
     - south
     - ``aclk``
     - 8.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_done``, ``mbist_fail``
     - south
     - ``clk``
     - 50% of the period, 40% in ``shift``
   * - ``test_mode``
     - south
     - static
     - none, held by case analysis in every mode
   * - ``rst_n``, ``aresetn``, ``mbist_en``
     - southwest corner, south
     - none
     - one ``clk`` period to the first flop

Every partition port is registered within 150 um of its pin. The partition's
constraints give the top 60% of the period on each side of a partition port,
and the flat timing across both levels is the real check.

Modes
~~~~~

The three modes are set by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 32 24

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - BIST select and ``A_BIST_EN`` flops
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - select held at 0
     - 115 MHz and 57.5 MHz
   * - ``mbist``
     - 0
     - 0
     - 1
     - no case
     - 115 MHz and 57.5 MHz
   * - ``shift``
     - 1
     - no case
     - no case
     - no case
     - 20 MHz on both pins

``shift`` leaves ``scan_en`` free, so both inputs of every scan flop and the
scan-enable tree are timed at the scan clock. A case on ``mbist_en`` stops
at its synchronizer, so ``func`` also holds the select flops at 0 to time
every functional port as in use.

In ``mbist`` the select and ``A_BIST_EN`` flops carry no case. A constant has
no transition, so a case there would leave the paths from these flops to
``A_MEN`` and to the BIST inputs untimed, as they are in ``func``, and
``shift`` times them only at 50 ns. The idle-cycle rule relies on ``A_MEN``
falling within one cycle of the select rising, so these paths must be timed
at 8.695 ns in one mode, and ``mbist`` is that mode.

Resets
~~~~~~

Both resets assert asynchronously and release through two-stage synchronizers
(``rxeq_reset_sync``), one per level and domain. The partition's ``rst_n``
comes from the top's synchronized reset and passes the partition's own second
synchronizer. Each domain learns of the other's reset through a two-stage
synchronizer (``rxeq_sync``). In ``test_mode`` the reset synchronizers are
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 10 36 20 34

   * - reset
     - clears
     - keeps
     - seen from the other domain
   * - ``rst_n``
     - The ``clk`` domain of the top and every partition, which is the
       configuration, counters, pipelines, arbiters and BIST controllers.
       After release ``u_hist`` and ``u_est`` are written with zeros for 256
       cycles before the first sample is accepted.
     - Partition SRAM contents, which are never read before being written.
     - AXI accesses to any register but ``ID`` answer SLVERR (reads return 0)
       while it is asserted and until the ``aclk`` side has seen its release.
       An access outstanding when it asserts is answered SLVERR.
   * - ``aresetn``
     - The AXI slave and the ``aclk`` side of the transfer. AXI ready and
       valid outputs are low while it is asserted.
     - Configuration, estimates and the signal chain.
     - A transfer in flight is dropped whole, so the ``clk`` side either
       completes it or never starts it. Traffic goes on unchanged.

A reset must last until every synchronizer that it reaches has taken it in,
or a register could see a release without the assertion before it. We add the
chains as if each began where the one before it ends, which bounds any order
in which they see the reset. A two-stage synchronizer counts two edges of its
own clock.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 10 20

   * - reset
     - synchronizer
     - clock
     - edges
     - ``clk`` cycles
   * - ``rst_n``
     - top's ``rst_n`` synchronizer
     - ``clk``
     - 2
     - 2
   * -
     - partition's second synchronizer
     - ``clk``
     - 2
     - 2
   * -
     - ``aclk``-side synchronizer of ``rst_n``
     - ``aclk``
     - 2
     - 4
   * -
     - sum
     -
     -
     - 8
   * - ``aresetn``
     - ``aclk`` side's reset synchronizer
     - ``aclk``
     - 2
     - 4
   * -
     - ``clk``-side synchronizer of ``aresetn``
     - ``clk``
     - 2
     - 2
   * -
     - sum
     -
     -
     - 6

An asserting reset reaches every synchronizer at once, so the chains take it
in parallel. The need is the longest chain plus the edge on which the
synchronously cleared transfer registers take the reset, and one more edge
for an input that changes just before an edge and misses it. For ``rst_n``
the longest chain is the ``aclk``-side view: two ``aclk`` edges (at most 5
``clk`` cycles) plus the clearing edge, about 7 ``clk`` cycles, and 16 leaves
twice that. For ``aresetn`` the ``aclk`` side's own view plus its clearing
edge is 3 ``aclk`` cycles and the ``clk``-side view 3 ``clk`` cycles, so 8
``aclk`` cycles leave more than twice the need. Both resets then have the
same minimum of 139 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - reset
     - minimum assertion
     - time
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 139 ns
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - 139 ns

The testbench applies each reset at exactly this length, alone and together,
from a random start state and in every cycle of a transfer in both
directions, with an access in the first cycle after release.

``mbist_en`` is asynchronous as well. The top synchronizes it in two stages
and sends it to the partitions on ``clk``.

Floorplan
---------

The numbers below are first numbers, to be recomputed from the first
synthesis.

Partition
~~~~~~~~~

A partition holds about 17,000 cells at about 20 um2 each (0.34 mm2) and four
SRAMs (2 x 784.5 x 191.3 um plus 2 x 416.6 x 118.8 um, 0.40 mm2). At 54%
utilization, counting cells and macros over the core, the core is
(0.34 + 0.40) / 0.54 = 1.37 mm2. Its width is set by a ring buffer, its 20 um
halo and a corridor of about 90 um east of it, about 895 um. The height is
then about 1,530 um, and the same width also gives the die its 2:1 outline.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - band, north to south
     - height (um)
     - contents
   * - north rows
     - 65
     - cells and spare groups that reach over ring buffer 0
   * - ``u_ring0``
     - 191.3
     - N, pins facing south, flush west
   * - access band
     - 120
     - capture and the ring buffers' read and write logic, reached by both
       ring buffers' pins
   * - ``u_ring1``
     - 191.3
     - FS, pins facing north into the access band, flush west
   * - logic
     - about 960
     - correlator, fit, filter and combiner, ACS array, traceback, with
       ``u_burst`` and ``u_surv`` at the west edge
   * - south rows
     - within the logic
     - output logic and port registers along the south edge

The ring buffers sit flush west, so the east corridor of about 90 um carries
the access band's traffic past them. ``u_burst`` (N, pins south) and
``u_surv`` (FS, pins north) are stacked in one column against the west edge
with a shared band of about 80 um between their pins. The column is
118.8 + 80 + 118.8 = 318 um high and leaves 895 - 416.6 - 20 = about 460 um
of width beside it for the north-south traffic.

Every SRAM has a 20 um halo, and narrow gaps between macros and edges get
soft blockages. The partition's 167 pins are all on its south edge. From
west to east they are ``smp_*``, ``part_id`` and ``cfg_*``, then ``clk`` and
``rst_n`` at the middle, then ``est_*``, the test ports and ``sb_*``. That
is one pin per 5.4 um of edge.

Die
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - band, north to south
     - height (um)
     - contents
   * - supply band
     - about 60
     - supply taps and bars
   * - partitions
     - about 1,530
     - ``u_part0`` to ``u_part3`` from west to east, 30 um channels between
       them
   * - top strip
     - about 240
     - the top's logic and SRAMs

The width is 4 x 895 + 3 x 30 = 3,670 um and the height 1,830 um, about
3,700 x 1,860 um with the edge margins, which is 2:1. Every partition touches
the top strip with its south edge, so no partition signal crosses another
partition or runs in a channel. The channels, at 30 um under the 40 um limit,
carry only supply and a few buffers.

The top strip holds, from west to east:

- ``rxeq_smp_in`` and ``rxeq_rrc`` with ``u_hist`` at the west end, by the
  ``s_smp_*`` pins,
- the ``smp_*`` fan-out, ``u_est`` with ``rxeq_est_store``, ``rxeq_cfg``,
  ``rxeq_cfg_xfer``, ``rxeq_regs``, the top's BIST and the centre of the clock
  trunk in the middle, above the AXI4-Lite pins,
- ``rxeq_merge`` at the east end, by the ``m_sb_*`` pins.

``u_hist`` and ``u_est`` sit flush with the south edge in FS, pins facing
north. Each takes 118.8 um and its halo of the 240 um, which leaves about
100 um of rows above it. The strip's rows outside the SRAMs come to about
0.76 mm2 against 0.22 mm2 of top cells, about 29%. The rest is room for the
668 partition pins' wiring, the ``smp_*`` fan-out and the H-tree.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - edge
     - pins
     - count
   * - north
     - supply taps on TopMetal2
     - 5 VDD, 5 VSS
   * - west
     - ``s_smp_*``
     - 40
   * - east
     - ``m_sb_*``
     - 42
   * - south, middle
     - ``s_axi_*``
     - 106
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - 85
   * - southwest corner
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - 4

Sizes after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL changed the numbers above:

- The partition has 36,525 cells with 8 add-compare-select lanes (about
  34,300 with 16), so 8 lanes come nearest the planned 17,000 and are built.
  The estimator alone is about 11,600 cells at 8 lanes and 17,400 at 16.
  The corrected planned size of the partition is 36,500 cells, which is
  above the locked ceiling of 34,000 but within the 1.5 times that the
  synthesized netlist may hold.
- Utilization counts cells and macros over the core after routing. The
  tree, ties, spares and the repairs add about 24% to the synthesized cell
  area (Partition cell growth and wire parasitics), so the core is sized for the synthesized
  cells with that allowance and the macros at 54%. In the layout of
  release 1.4 this gives a partition core of 1,033.92 x 1,859.76 um and a
  die of 1,050 x 1,874.88 um. Its width follows the top's 2:1 outline,
  which leaves an east corridor of about 226 um beside the ring buffers.
- The top has about 9,400 cells against 11,000 planned. With 30 um
  channels its die is 4,365.6 x 2,182.8 um, exactly 2 to 1, and the supply
  band above the partitions is 62.2 um high.

Clock tree
----------

Most registers sit in the partitions, far from the clock corner, so the tree
is built to reach the four partition clock pins at one delay. ``clk`` runs
from the southwest pin along the top strip to the die's centre, about
1,850 um, and then as an H-tree (placed buffers, double width and spacing) to
the partition clock pins at the middle of each partition's south edge. The
H-tree splits 925 um each way and then 462 um each way, so every partition
pin is about 3,240 um of trunk from the clock pin.

The top's own registers hang from a tap delayed by the partition's internal
insertion, read from the partition's timing view at each corner, so that
paths between the top and a partition see the same arrival at both ends.
``aclk`` has its own tree from the same corner, balanced to the same leaf
arrival, because ``aclk``-to-``clk`` paths are timed. Leaf clusters hold at
most 8 sinks, the kit's fanout limit.

Inside a partition the tree builder makes one tree for the registers and
another for the SRAMs and the three clock gates, and balances them on
placement estimates. Routed, the gated branches come out later. The
partition's ECO therefore delays the register tree at its root, after the
first round's reroute, until the registers' clock arrivals spread by at
most 0.6 ns at the slow corner. That leaves 0.1 ns of the flat skew limit
for the top's input slew and the offsets between partitions.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - slow corner
     - budget
     - limit
   * - trunk, clock pin to partition pin
     - 2.3 ns
     -
   * - partition tree
     - 2.0 ns
     -
   * - insertion
     - under 4.3 ns
     - 5.1 ns
   * - skew, flat across both levels
     - under 0.7 ns
     - 0.7 ns

The trunk budget is about 0.7 ns per mm of buffered wire, and the insertion
stays 0.8 ns (16%) below its limit.

Power grid and IR
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - level
     - layer
     - direction
     - use
   * - partition
     - Metal1
     - east-west
     - rails along the rows
   * - partition
     - Metal5
     - east-west
     - straps crossing the SRAMs' upright Metal4 supply pins
   * - partition
     - TopMetal1
     - north-south
     - straps, which are the partition's supply pins
   * - top
     - TopMetal1
     - both
     - grid in the strip, the channels and the supply band, VSS bar
   * - top
     - TopMetal2
     - north-south
     - straps of both nets over the whole die, VDD bar, tap stubs

All current enters at the north edge, so the top's straps run north-south on
TopMetal2, the thickest layer, against its preferred direction. Each lies
over a partition TopMetal1 strap of its net and is stitched to it along its
length. In the top's own analysis the partitions' straps are inside macros,
so the TopMetal2 straps must carry the current to every partition connection
by themselves. Strap positions are fixed from the partition's west edge, so
the pattern repeats every 925 um and is wider across a channel.

The supply band joins the taps to the straps with no crossing of the other
net on one layer:

- The VSS bar runs on TopMetal1 along the north edge, and the VSS taps drop
  onto it.
- The VDD bar runs on TopMetal2 south of it. The VDD taps run south on
  TopMetal2 over the VSS bar and join it.
- VDD straps run north into the VDD bar on TopMetal2.
- VSS straps step down to TopMetal1 just south of the VDD bar, pass under it
  and join the VSS bar.

Where a partition blocks a strip strap, the grid generator moves it into
the margin or channel beside it, off the pattern. Such a strap gets a
2.5 um TopMetal2 line along its middle, stitched to it and carried into the
supply band, because fed from its south end alone it dropped 1.2% in the
west margin.

Every TopMetal2 line over 5 um wide keeps 5 um from any TopMetal2 line that
runs beside it for over 50 um (the kit's rule TM2.bR), in straps and bars
alike. The straps are 10 um wide with VDD and VSS alternating every 30 um, so
20 um lies between neighbours.

IR budget
~~~~~~~~~

The drops of the two levels add, so the 24 mV per rail (2% of 1.2 V) is
shared evenly between them.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - limit
     - mV
     - % of 1.2 V
   * - per rail, at 1.25 x peak power
     - 24
     - 2
   * - per level, at 1.25 x peak power
     - 12
     - 1
   * - per level, at the workload's power
     - 9.6
     - 0.8

Static drop is linear in load, so each level's limit at the workload's power
is 1% / 1.25 = 0.8%. The workload is a slot with bursts on all eight
carriers, and its power window is the processing after the windows close.

We check the top's straps with the kit's sheet resistance of TopMetal2,
0.0145 ohm per square, and of TopMetal1, 0.021 ohm per square (technology
LEF, layers TopMetal2 and TopMetal1). At a first estimate of 100 mW the block
draws 83 mA at 1.2 V.

- A 10 um strap over the die's 1,860 um height is 186 squares, 2.7 ohm.
  About 60 straps per net share the current, 1.4 mA each.
- Fed from the north with the load spread along it, a strap drops
  I x R / 2 = 1.9 mV. With the top strip's share of the cells (14%) at the far
  end it drops about 2.1 mV.
- The five taps are 740 um apart, so each feeds 370 um of bar in both
  directions with 8.3 mA each way. A 25 um bar drops 0.9 mV on TopMetal2 (VDD)
  and 1.3 mV on TopMetal1 (VSS).

The top's share is then about 3.4 mV of its 9.6 mV, which leaves about 6 mV
for the vias, the stitching and the strip's own grid. The straps cover 33% of
TopMetal2 everywhere, inside the layer's density window of 25% to 70%, and
1.4 mA is far below the layer's DC limit of 16 mA per um of width. The
estimate is replaced by the workload's power once the first routed run gives
it.

Test
----

Scan
~~~~

Every flop is a mux-D scan flop. Chains hold at most 600 flops, and we plan
at most 450, which leaves a third more room for flops that synthesis or an ECO
adds. A chain holds flops of one clock domain only, so the top's ``aclk``
flops take chains of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 12 26 42

   * - level
     - chains
     - ``scan_in``, ``scan_out`` bits
     - capacity at 450, at 600
   * - top
     - 8
     - 0 to 7
     - 3,600, 4,800 flops
   * - partition ``p``
     - 8
     - ``8+8p`` to ``15+8p``
     - 3,600, 4,800 flops

Chains are stitched by location after placement. In ``test_mode`` the clock
gates (``sg13g2_slgcp_1`` behind ``rxeq_clkgate``) are open and the reset
synchronizers are bypassed. No chain ends on a synchronizer's first stage.
The scan outputs are tied low in the RTL and wired when the chains are
stitched. A load of 450 flops at 20 MHz takes 22.5 us. A shift simulation of
the final netlists runs every chain.

Memory BIST
~~~~~~~~~~~

Five controllers, one in each partition and one at the top, test their SRAMs
one after another with March C-, which takes 10 operations per word. The
synchronized ``mbist_en`` starts all of them. The partition controllers finish
last, after 10 x (2 x 512 + 2 x 256) = 15,360 operation cycles and a few
cycles to enter and leave. ``mbist_done`` rises on the 15,374th ``clk`` edge
after ``mbist_en`` rises at the pin, or the 15,375th when the synchronizer
misses the first edge. The top controller needs 5,120.

``mbist_done`` rises when all five have finished, and ``mbist_fail`` reports
any miscompare. ``STATUS`` shows running, done and fail, and ``MBIST_MAP``
holds one fail bit per SRAM (Kaikoura-RXEQ interface, Register map). A
simulation of the final netlist runs the full BIST and must pass. A second
run forces a fault into one SRAM model and must fail, with the matching
``MBIST_MAP`` bit set.

Decap and spares
----------------

Decap
~~~~~

At each level at least half of the row area that placement leaves empty is
filled with decap cells (``sg13g2_decap_4``, ``sg13g2_decap_8``) and the rest
with fillers. Decap goes in before detailed routing. In a partition about
0.86 mm2 of rows lies outside the macros and halos, and about 0.5 mm2 of it
stays empty, so at least about 0.25 mm2 is decap.

Spare cells
~~~~~~~~~~~

Spare-cell groups take at least 1.5% of each level's cell area, about
5,100 um2 in a partition and 3,300 um2 at the top. No core point may be over
150 um from a group.

- A square grid of at most 200 um leaves every point within 141 um of a node.
- Over a ring buffer the macro's midline is 95.7 + 20 = 116 um from the rows
  on either side. Groups in those rows must therefore be at most
  2 x sqrt(150^2 - 116^2) = 190 um apart.
- Over a top SRAM, flush with the south edge, the far edge is 139 um from the
  rows above, so groups along those rows must be at most 114 um apart.
- The partition's outer groups sit within about 90 um of its east and west
  edges and in its north rows.

At the top level the check covers the strip with the top's own groups. Points
over a partition, in a channel or in the supply band are measured against the
groups of the nearest partition, because no top logic sits there apart from
supply and clock buffers. With the outer groups placed as above, those points
are within 150 um.

A partition then has about 40 groups of about 130 um2 each. A script measures
the reach on the placed design at each level.
