Kaikoura-RXEQ interface
========================

The block has one clock domain for the signal chain (``clk``, 115 MHz) and one
for the register slave (``aclk``, 57.5 MHz, rising on every other ``clk``
edge). Every port is sampled or driven on the rising edge of its clock.

Top ports
---------

================= ===== ====== ====== ==========================================
port              dir   width  clock  function
================= ===== ====== ====== ==========================================
``clk``           in    1             core clock
``aclk``          in    1             register clock, ``clk`` divided by 2
``rst_n``         in    1      async  core reset, active low
``aresetn``       in    1      async  register reset, active low
``s_smp_tvalid``  in    1      clk    sample valid
``s_smp_tready``  out   1      clk    sample ready
``s_smp_tdata``   in    32     clk    ``{Q[15:0], I[15:0]}``
``s_smp_tuser``   in    6      clk    ``{frame_start, slot_start, antenna, carrier[2:0]}``
``m_sb_tvalid``   out   1      clk    soft-bit valid
``m_sb_tready``   in    1      clk    soft-bit ready
``m_sb_tdata``    out   32     clk    five soft bits
``m_sb_tlast``    out   1      clk    last word of a packet
``m_sb_tuser``    out   7      clk    ``{slot[1:0], sequence, half, carrier[2:0]}``
``s_axi_awvalid`` in    1      aclk   write address valid
``s_axi_awready`` out   1      aclk
``s_axi_awaddr``  in    12     aclk   byte address
``s_axi_wvalid``  in    1      aclk
``s_axi_wready``  out   1      aclk
``s_axi_wdata``   in    32     aclk
``s_axi_wstrb``   in    4      aclk   byte strobes
``s_axi_bvalid``  out   1      aclk
``s_axi_bready``  in    1      aclk
``s_axi_bresp``   out   2      aclk   OKAY (0) or SLVERR (2)
``s_axi_arvalid`` in    1      aclk
``s_axi_arready`` out   1      aclk
``s_axi_araddr``  in    12     aclk
``s_axi_rvalid``  out   1      aclk
``s_axi_rready``  in    1      aclk
``s_axi_rdata``   out   32     aclk
``s_axi_rresp``   out   2      aclk
``test_mode``     in    1      static scan test mode
``scan_en``       in    1      clk    scan shift enable
``scan_in``       in    40     clk    chains 0 to 7 at the top, 8+8p to 15+8p in partition p
``scan_out``      out   40     clk
``mbist_en``      in    1      async  starts memory BIST while high
``mbist_done``    out   1      clk    all five controllers finished
``mbist_fail``    out   1      clk    any miscompare
================= ===== ====== ====== ==========================================

Sample stream
~~~~~~~~~~~~~

One beat carries one sample of one stream. ``carrier`` and ``antenna`` name
the stream, ``slot_start`` marks slot sample 0 and ``frame_start`` marks slot
sample 0 of slot 0 (with ``slot_start``). The order of streams is free, and
so are the slot phases of different carriers. The two streams of a carrier
must stay close. Antenna 0 may run at most 64 samples ahead of antenna 1,
and antenna 1 at most 7 samples ahead of antenna 0 (Kaikoura-RXEQ
specification, Stream skew and feed). Within those leads either stream may
be ahead, and which one is can change at any time. A stream may start at any sample of a
slot, and its carrier's events follow it from its first slot-start marker
(specification, Capture).

The latency limit (Kaikoura-RXEQ specification, Latency) holds, and no
burst is dropped without a stall of ``m_sb_tready``, when the streams of
each partition are fed at one rate, each within 16 samples of the others.
Counted from any point, the numbers of samples accepted on the streams of a
partition then differ by at most 16, leaving out a carrier that is not fed
at all. A carrier fed much faster than the other carrier of its partition
can have a burst dropped and counted in ``DROP_COUNT``. A stream may stop,
and may come back at a later slot-start marker. Once the other stream of its
carrier has passed two slot-start markers without it, or when it comes back
later than that, its carrier raises no further midamble event until the
stream's next frame-start marker. A burst whose window the stop leaves open,
or whose samples the stream that runs on overwrites first, may be dropped
and counted in ``DROP_COUNT``. No packet is built from samples that a
stopped stream did not send.

The filter accepts a beat at most every 20 cycles: ``s_smp_tready`` falls
for 19 cycles after each accepted beat. It is low while ``rst_n`` is
asserted, for the 256 cycles after its release in which the filter history
and estimate store are cleared, and from the synchronized rise of
``mbist_en`` until the next ``rst_n``. It first rises on the 259th ``clk`` edge after ``rst_n`` is released
at the pin, or the 260th when the reset synchronizer misses the first edge.
In ``test_mode``, which bypasses the reset synchronizers, it rises on the
257th.

Soft-bit stream
~~~~~~~~~~~~~~~

Each packet is 44 words, one half-burst, with ``m_sb_tlast`` on word 43.
``m_sb_tuser`` is constant over a packet: ``carrier`` (bits 2:0), ``half``
(bit 3, 0 for the first half), ``sequence`` (bit 4, 1 when training sequence
2 was found) and ``slot`` (bits 6:5). Packets of one partition leave in the
order they are made. The merge grants whole packets round-robin over the four
partitions, so a waiting partition is granted before any other is served
twice. ``m_sb_tvalid`` and the payload hold until accepted.

``m_sb_tready`` may stall for any time. A stall longer than about a slot
makes partitions drop bursts (specification, Scheduling); each dropped burst
adds one to its partition's count in ``DROP_COUNT``. A stall loses nothing
if it ends early enough for every waiting half to start before its overrun
point (specification, Scheduling).

The packer frees a partition's survivor store for the next pass once it has
read a packet's last soft bits, whether or not the last words have been
accepted. At most six words of a packet wait after that point, two each in
the packer, the partition's output stage and the merge. If a stall begins
with no more than six words of a packet unaccepted and lasts until 3,000
cycles after the window close of the burst of that partition's next packet,
and no other partition has a packet waiting, the next packet's first word is
presented within 16 ``clk`` cycles after the stalled packet's ``m_sb_tlast``
is accepted.

Test ports
~~~~~~~~~~

``test_mode`` opens every clock gate and bypasses the reset synchronizers.
``scan_en`` selects the scan path of every flip-flop. Scan outputs are tied
low in the RTL and wired when the chains are stitched.

Partition ports
---------------

Every partition port is on the partition's south edge and is registered
inside the partition. The ready inputs drive only the enables of two-entry
output stages.

================ ===== ====== ==============================================
port             dir   width  function
================ ===== ====== ==============================================
``clk``          in    1      core clock
``rst_n``        in    1      synchronized core reset from the top
``part_id``      in    2      strap: which carrier pair
``smp_valid``    in    1      filtered sample
``smp_data``     in    32     ``{Q, I}``
``smp_user``     in    4      ``{frame_start, slot_start, antenna, carrier[0]}``
``cfg_we``       in    1      configuration write
``cfg_addr``     in    4      configuration register
``cfg_data``     in    16
``est_valid``    out   1      estimate word
``est_ready``    in    1
``est_data``     out   32
``est_index``    out   6      ``{carrier[0], slot[1:0], word[2:0]}``
``sb_valid``     out   1      soft-bit word
``sb_ready``     in    1
``sb_data``      out   32
``sb_last``      out   1
``sb_user``      out   5      ``{slot[1:0], sequence, half, carrier[0]}``
``sb_drop``      out   1      one-cycle pulse per dropped burst
``mbist_en``     in    1      BIST request, synchronous to ``clk``
``mbist_done``   out   1
``mbist_fail``   out   4      ring buffer 0, ring buffer 1, burst buffer, survivor store
``test_mode``    in    1
``scan_en``      in    1
``scan_in``      in    8
``scan_out``     out   8
================ ===== ====== ==============================================

The configuration registers are mirrored into each partition over ``cfg_*``
with the register numbers of the map below divided by 4 (``CARRIER_EN`` is 1,
``SOFT_SHIFT`` 2, ``TS_SEL`` 3). After ``rst_n`` both copies hold the
defaults.

Register map
------------

AXI4-Lite, 32-bit data, byte addresses. Address bits 1:0 are ignored.
Accesses to the ``clk`` domain cross through a timed transfer. One access is
handled at a time; a write whose address and data are both present is taken
before a read presented in the same cycle.

=============== ========== ====== ============ ===================================
address         name       access reset        content
=============== ========== ====== ============ ===================================
0x000           ID         RO     0x52584551   block identifier, in the ``aclk`` domain
0x004           CARRIER_EN RW     0x000000FF   bit ``c`` enables carrier ``c``
0x008           SOFT_SHIFT RW     0x00000009   bits 3:0, reliability shift
0x00C           TS_SEL     RW     0x00000003   bit 0 sequence 1, bit 1 sequence 2
0x010           STATUS     RO     0            bit 0 BIST running, bit 1 BIST done (follows ``mbist_done``), bit 2 BIST fail (held until ``rst_n``)
0x014           DROP_COUNT RO     0            byte ``p``: bursts dropped by partition ``p``, saturating at 255
0x018           MBIST_MAP  RO     0            bits 17:0, one per SRAM (below)
0x800 - 0xBFC   EST        RO     0            estimate store word ``(addr - 0x800) / 4``
=============== ========== ====== ============ ===================================

``STATUS`` bit 0 is high from the synchronized rise of ``mbist_en`` until
``mbist_done`` rises, so ``STATUS`` reads 0x2 after a passing test.

Writes use ``s_axi_wstrb`` per byte. Unused bits read 0. An address outside
the map reads 0 and ignores writes, with OKAY. A write to a read-only
register is ignored with OKAY.

``MBIST_MAP`` bits: 4p+0 to 4p+3 are partition ``p``'s ring buffer 0, ring
buffer 1, burst buffer and survivor store; bit 16 is the RRC history and bit
17 the estimate store.

Resets
------

=========== ================================================================
reset       effect
=========== ================================================================
``rst_n``   Clears the ``clk`` domain of the top and of every partition:
            configuration to defaults, counters, pipelines, arbiters and
            BIST controllers. After release the RRC history and the
            estimate store are written with zeros (256 cycles) before the
            first sample is accepted. The partitions' SRAM contents are not
            cleared and are never read before being written. While
            ``rst_n`` is asserted, and until the ``aclk`` side has seen its
            release, AXI accesses to any address but ``ID`` answer SLVERR
            (reads return 0), and an access outstanding when it asserts is
            answered SLVERR. The release counts as seen from the fourth
            ``aclk`` edge after it: an access whose address is taken on
            the first or second edge answers SLVERR, one taken on the
            fourth or a later edge is handled normally.
``aresetn`` Clears the AXI slave and the ``aclk`` side of the transfer.
            The configuration, estimates and the signal chain are kept. A
            transfer in flight is dropped whole: the ``clk`` side either
            completes it or never starts it. All AXI ready and valid outputs
            are low while it is asserted.
=========== ================================================================

Both resets assert asynchronously and release synchronously (two-stage
synchronizers). The minimum assertion is 16 ``clk`` cycles for ``rst_n`` and
8 ``aclk`` cycles for ``aresetn``, so that every synchronizer that a reset reaches takes it in
(Kaikoura-RXEQ specification, Resets). Either
reset may assert at any time, in any cycle of a transfer, and the first
access after release is handled normally.
An access that the ``clk`` side completed before ``rst_n`` asserted may still be answered OKAY at the first ``aclk`` edge after the assertion.

Where requests meet
-------------------

================================== =========================================
case                               outcome
================================== =========================================
AXI write and read of one register A write whose address and data are
in the same cycle                  present is done first; the read returns
                                   the new value.
Estimate read while a partition    The store serves the AXI read before any
writes that word                   partition write waiting in the same
                                   cycle; the read returns the old or the
                                   new word depending on which was first.
                                   The update count in the timing word
                                   lets software detect a mixed set.
Two or more partitions write       Round-robin among partitions, one word
estimates at once                  per cycle; order between partitions is
                                   free, order within one is kept.
Merge contention                   Round-robin per packet; a waiting
                                   partition waits for at most three
                                   other packets.
Configuration written during a     A burst uses the values taken at its
burst                              midamble event. A write lands in every
                                   partition within 4 cycles of the
                                   transfer completing. The event takes
                                   the values on the 41st or 42nd ``clk``
                                   edge after the input beat that
                                   completes sample 283 of the carrier's
                                   later stream, depending on the beat's
                                   phase, so a write that lands on the
                                   41st edge may or may not be used.
Traffic while ``rst_n`` asserts    Samples are refused; packets in flight
                                   are abandoned without ``tlast``.
Traffic while ``aresetn`` asserts  The signal chain continues unchanged.
``mbist_en`` rises                 Sample input stops and no new packet
                                   starts. A packet whose read-out has
                                   begun is finished at its full length with
                                   zero-reliability soft bits (0) from the
                                   point where BIST takes the SRAMs, and
                                   ``tlast``. Bursts in work are abandoned.
EST read while BIST holds the      Answered OKAY with 0.
estimate store
A packet not yet taken by the      It does not start. The merge takes
merge when ``mbist_en`` rises      no packet from the fourth ``clk`` edge
                                   after ``mbist_en`` rises at the pin
                                   (the fifth when the synchronizer
                                   misses the first edge).
``mbist_en`` falls                 BIST results stay readable. The SRAM
                                   contents are undefined, so the signal
                                   chain stays stopped (``s_smp_tready``
                                   low, no packets) until ``rst_n``.
``m_sb_tready`` stall              See Soft-bit stream.
================================== =========================================

Memory BIST
-----------

Each level's controller tests its SRAMs with March C- through their BIST
ports. ``mbist_en`` is synchronized at the top and distributed on ``clk`` to
the partitions. When it rises, each controller raises its select register
(holding every functional port idle, ``A_MEN`` low), raises ``A_BIST_EN`` one
cycle later, and tests its SRAMs one after another. The SRAM datasheet allows
no operation on either port in the cycle before and after ``A_BIST_EN``
changes, so ``A_BIST_MEN`` stays low in the first two and the last two cycles
in which ``A_BIST_EN`` is high. When all have finished, ``A_BIST_EN`` falls,
the select falls one cycle later and ``done`` rises. A release of ``rst_n``
while ``mbist_en`` is high starts the test again.
``mbist_done`` is high when all five controllers are done and stays high
until ``mbist_en`` falls. ``mbist_fail`` is the OR of the per-SRAM failures,
rises at the first miscompare and, with ``MBIST_MAP``, holds until ``rst_n``.
