Kaikoura-RXEQ specification
============================

Kaikoura-RXEQ equalizes the uplink of eight TETRA carriers, each received on two
diversity antennas. It takes filtered-down baseband samples from the digital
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

The slot number of a carrier is counted from the markers of its antenna 0
stream: frame-start sets it to 0, and a slot-start without frame-start adds 1
modulo 4. It is 0 after reset.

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

The output is then turned by ``-n*pi/8``, with ``n`` the slot sample number
of the output (its position after the last slot-start marker of that stream,
modulo 16; 0 before the first marker):

``y_I = sat16(rnd(f_I*C[p] + f_Q*S[p], 14))``,
``y_Q = sat16(rnd(f_Q*C[p] - f_I*S[p], 14))``, with ``p = n mod 16``,

``C[p] = round(16384*cos(p*pi/8))`` and ``S[p] = round(16384*sin(p*pi/8))``:

== ===== ===== == ====== ======
p  C     S     p  C      S
== ===== ===== == ====== ======
0  16384 0     8  -16384 0
1  15137 6270  9  -15137 -6270
2  11585 11585 10 -11585 -11585
3  6270  15137 11 -6270  -15137
4  0     16384 12 0      -16384
5  -6270 15137 13 6270   -15137
6  -11585 11585 14 11585 -11585
7  -15137 6270 15 15137  -6270
== ===== ===== == ====== ======

Capture (``rxeq_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition writes slot sample ``n`` of local carrier ``l`` into word ``n``
of ring buffer ``l``: antenna 0 into bits 31:0 and antenna 1 into bits 63:32
(written as halves with the bit mask), each as ``{Q[15:0], I[15:0]}``. Each
stream has its own sample counter, cleared by its slot-start marker and
counting modulo 512. Below, ``y_a(s)`` is the sample of antenna ``a`` at slot
sample ``s`` and ``y_a[k] = y_a(b + 2k)`` the one of burst symbol ``k``.

A carrier's *midamble event* is the first time in a slot that both its
streams have captured sample 275, and its *window close* the first time that
both have captured sample 499. A stream that has not yet seen a slot-start
marker since reset raises neither.

Correlation (``rxeq_corr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each candidate offset ``t`` = 4 to 35 and each enabled sequence ``j``
(configuration ``TS_SEL``), with ``c_k = j^q_k`` the sequence's known
symbols:

``A_a(t, j) = sum_{k=109..120} conj(c_k) * y_a(t + 2k)``  (exact, 21 bits)

``M(t, j) = sum_a (|Re A_a| + |Im A_a|)``

Offsets are visited in increasing order, sequence 1 before sequence 2 at each
offset, and a candidate replaces the best so far only if its ``M`` is
strictly larger. The winner gives the burst start ``b``, the sequence ``s``
(0 for sequence 1, 1 for sequence 2) and the peak ``min(M >> 6, 65535)``.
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

============ ================= ============== ===================== =========
pass         ``x_n``           ``x_-1, x_-2`` ``rho'_m``            dibit of step n
============ ================= ============== ===================== =========
first half   ``c_{108-n}``     ``c_109, c_110`` ``conj(rho_m)``     ``m_{109-n} = (x_{n-1} - x_n) mod 4``
second half  ``c_{121+n}``     ``c_120, c_119`` ``rho_m``           ``m_{121+n} = (x_n - x_{n-1}) mod 4``
============ ================= ============== ===================== =========

``z'_n`` is ``z`` of the symbol ``x_n``. The first half is the backward pass
and the second half the forward pass.

Sequence estimator (``rxeq_mlse``, ``rxeq_acs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state before step ``n`` is ``(x_{n-1}, x_{n-2})``, numbered
``4*x_{n-1} + x_{n-2}``. The branch metric of step ``n`` from state
``4*u + p`` to state ``4*v + u`` is the Ungerboeck metric

``w(u, p) = z'_n - rho'_1 * j^u - rho'_2 * j^p``  (exact, 18 bits)

``BM(v, u, p) = Re(conj(j^v) * w(u, p)) >>> 3``

where ``Re(conj(j^v) * w)`` is ``w_I``, ``w_Q``, ``-w_I`` and ``-w_Q`` for
``v`` = 0 to 3. Path metrics are 18-bit and wrap modulo ``2^18``; metric
``a`` is larger than ``b`` when ``(a - b) mod 2^18`` lies in 1 to
``2^17 - 1``. The add-compare-select of new state ``s' = 4*v + u`` is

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
symbol and its neighbours on the traced path. With ``x_110 = x_111 = 0``
standing for symbols beyond the burst (a zero contribution) and
``conj(rho')`` the conjugate of ``rho'``:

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
its two carriers one after the other, carrier A before B when both wait. A
burst's work starts at its midamble event if the carrier is enabled
(``CARRIER_EN``; ``TS_SEL`` and ``SOFT_SHIFT`` are also taken then and used
for the whole burst). Before the window closes it does the whole first half:
correlation, fit, estimate write, filter and combine, backward pass, traceback
and soft bits, and its packet. After the window close only the second half
remains: filter and combine, forward pass, traceback, packet.

Before each half it checks the capture position. Counting slot-start markers
of antenna 0 since the burst's slot began, a half is overrun if two or more
have passed, or one has and the carrier's capture counter plus 8 has reached
the half's oldest sample (sample 2 for the first half, ``b + 242`` for the
second). An overrun burst is dropped: it sends no further packet, and the
partition pulses ``sb_drop`` once. A midamble event for a carrier whose
previous burst has not finished drops that burst in the same way, after any
half of it that is running. A long stall of ``m_sb_tready`` is the usual
cause, since a half's survivor words must be read out before the next pass
on that carrier's half can start.

Latency
~~~~~~~

The window closes when the partition receives filtered sample 499 of the
carrier's last stream. That sample exists once input sample 507 of that
stream is accepted at ``s_smp_*``. The bench measures ``burst_latency_cycles``
from that input beat to the accepted last word of the burst's second-half
packet. The limit is 3,000 cycles.

