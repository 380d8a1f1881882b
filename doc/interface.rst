Qeshm-MIMODET interface
=======================

The detector takes resource elements (REs) on an AXI4-Stream input in the ingress clock and returns
max-log LLRs on an AXI4-Stream output in the core clock. Configuration travels in band on the input.
Field positions given here are also constants of ``mimodet_pkg``.

Clocks and resets
-----------------

=================  =============  ========================================================
port               frequency      notes
=================  =============  ========================================================
``clk_core``       860.16 MHz     seven times the 122.88 MHz sample clock; 100 MHz in scan
``clk_ingress``    491.52 MHz     asynchronous to ``clk_core``; 100 MHz in scan
``rst_core_n``     \-             active low, asynchronous, any pulse length
``rst_ingress_n``  \-             active low, asynchronous, any pulse length
=================  =============  ========================================================

Outside reset the core clock runs continuously, and the ingress clock may stop while no beat is offered.
Either reset input may change at any time. Each reset is synchronised into its own clock and into the
other clock, and both its assertion and its release act at edges of the receiving clock, so every output
port changes only at an edge of its own clock. The edge counts are given under Resets.

Top-level ports
---------------

=========================  =====  ======  ==============  ==================================================
port                       dir    width   clock           function
=========================  =====  ======  ==============  ==================================================
``s_axis_re_tdata``        in     128     clk_ingress     RE beat or configuration packet
``s_axis_re_tvalid``       in     1       clk_ingress
``s_axis_re_tready``       out    1       clk_ingress     register, low while either domain is in reset
``s_axis_re_tlast``        in     1       clk_ingress     high on beat 3 of an RE and on a packet
``s_axis_re_tuser``        in     1       clk_ingress     high on a configuration packet
``m_axis_llr_tdata``       out    64      clk_core        ten packed 6-bit LLRs
``m_axis_llr_tvalid``      out    1       clk_core        register, low while the core is in reset
``m_axis_llr_tready``      in     1       clk_core
``m_axis_llr_tlast``       out    1       clk_core        last beat of one layer of one block
``m_axis_llr_tuser``       out    2       clk_core        layer of the beat
``scan_en``                in     1       both            shift enable
``test_mode``              in     1       both            bypasses the reset synchronisers
``scan_in``                in     76      both            chain inputs (``SCAN_CHAINS``)
``scan_out``               out    76      both            chain outputs
=========================  =====  ======  ==============  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

RE packet
---------

An RE is four beats. Beat 0 is sent first, tlast is high on beat 3 and tuser is low on every beat.
The four beats form one 512-bit word, beat *n* in bits ``[128n+127:128n]``.

==============  ============  =============================================================
bits            field         format
==============  ============  =============================================================
``[383:0]``     H             16 complex entries of 24 bits; entry ``4*rx + layer``
``[479:384]``   y             4 complex entries of 24 bits, entry ``rx``
``[491:480]``   sigma^2       12-bit unsigned, LSB 2^-11
``[511:492]``   reserved      ignored on input; the top writes the tag here
==============  ============  =============================================================

A complex entry holds the real part in its low 12 bits and the imaginary part in its high 12 bits.
Each part is two's complement with 11 fraction bits, so it spans [-1, 1).

An RE whose tlast comes before its fourth beat is dropped, and the next beat starts a new RE.
If the fourth beat has tlast low, that RE is dropped together with every beat up to and including the
next RE beat with tlast high. A configuration packet received during such a drop is taken, and its
tlast does not end the drop.

Configuration packet
--------------------

A configuration packet is one beat with tuser high. It is taken whether or not tlast is high, and it
does not count as an RE beat, so a packet sent between two beats of an RE leaves that RE intact.

==============  ===============  =======================================================
bits            field            values
==============  ===============  =======================================================
``[7:0]``       modulation       2 bits a layer, layer 0 lowest: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
``[15:8]``      LLR scale        unsigned; LLRs are multiplied by scale / 16
``[24:16]``     block length     REs in a regroup block, 1 to 256
``[127:25]``    reserved         ignored
==============  ===============  =======================================================

A packet with a block length of 0 or above 256 is ignored whole. After reset the configuration is
QPSK on every layer, LLR scale 16 and block length 1.

Each regroup block takes the configuration that was received last before the block's first RE, and
keeps it for all of its REs. An RE counts as received at its beat 3, so a packet sent between the beats
of a block's first RE applies to that block. A packet received between the last RE of one block and the first RE of
the next one therefore applies to the next block. Several packets received within one block leave
only the last one in effect.

Scaling
-------

The top computes a shift *s* for each RE from its received vector. With *S* the sum of the eight
absolute values of the real and imaginary parts of y, in LSBs, *s* is the largest value from 0 to 7
for which ``S * 2^s < 2^14``, and *s* is 0 when *S* is 0 or at least ``2^13``. The mean magnitude
``S / 8`` then lands in [0.5, 1) unless the shift is capped. The absolute value of -2048 is 2048.

The lane applies the shift: H and y are multiplied by ``2^s``, and sigma^2 by ``2^(2s)``.

Tag
---

The top writes a 20-bit tag into the reserved bits of every RE before dealing it to a lane. The lane
returns it unchanged with the RE's LLRs.

==============  =============  =====================================================
tag bits        field          meaning
==============  =============  =====================================================
``[2:0]``       shift          *s* from the scaling above
``[10:3]``      modulation     the block's modulation, 2 bits a layer
``[11]``        block end      set on the last RE of a regroup block
``[19:12]``     LLR scale      the block's LLR scale
==============  =============  =====================================================

LLR word
--------

The lane produces 192 bits for each RE: 4 layers of 8 LLRs of 6 bits, two's complement, saturated to
[-31, 31]. LLR *b* of layer *l* sits in bits ``[6(8l+b)+5 : 6(8l+b)]``. LLR *b* belongs to bit
*b* of the layer's symbol in the bit order of 3GPP TS 38.211, section 5.1, and is positive when that bit
is more likely 0. A layer with *m* bits a symbol (2, 4, 6 or 8 for QPSK to 256-QAM) uses LLRs 0 to
*m*-1, and the others are 0.

LLR output and readout order
----------------------------

A closed regroup block is sent layer by layer, layer 0 first. For each layer the LLRs of every RE of
the block, in RE order, are concatenated and packed ten to a beat: LLR *i* of a beat sits in
``tdata[6i+5:6i]``, and ``tdata[63:60]`` is 0. The last beat of a layer holds the remaining LLRs in
its lowest slots and zeros above them, and has tlast high. ``tuser`` gives the layer on every beat.

When the readout is idle and ``m_axis_llr_tready`` is high, the first beat of a block is valid exactly
``READOUT_DELAY`` = 4 core cycles after the edge at which the block's last RE is written into the
regroup buffer. The readout reads one RE of one layer a cycle, so a beat may wait for up to five reads
(QPSK) and a block's beats can be separated by idle cycles. With tready high from one beat to the
next, two beats of one block are never more than five idle cycles apart, and with tready high from
its first beat to its last, the last beat of a block of N REs leaves at most 4N + 8 cycles after its
first beat. That is well within the input rate of one RE in 14 cycles.

Regroup buffer
--------------

The buffer holds two halves of 256 REs. A half fills with one block while the other half is read out. A
block closes when its RE with the block-end bit is written. Readout of that half starts as soon as the
previous readout has finished, and with tready high its first beat follows the previous block's last
beat after at most three idle cycles. While both halves are closed, the collector accepts no LLRs from
the lanes, so backpressure reaches ``s_axis_re_tready`` through the lane queues.

REs are dealt to lanes 0, 1, 2, 3, 0, ... and the collector takes LLRs from the lanes in the same
order, so the output order always equals the input order.

Latency
-------

Latency is counted in core cycles from the last beat of an RE on the input to the regroup write of
that RE. It equals the time from that beat to the first LLR beat of a one-RE block, less
``READOUT_DELAY``. For an RE that finds its lane idle (every earlier RE of that lane already written
into the regroup buffer) it is at most 3T + 20, where T is the lane interval. In steady traffic (REs
reaching each lane at least T cycles apart, and the output taking every beat) it is at most 4T + 19.

=====================  =====  =====  =====
LANE_MULTIPLIERS       8      10     12
=====================  =====  =====  =====
lane interval T        72     56     48
idle-lane latency      236    188    164
loaded latency         307    243    211
=====================  =====  =====  =====

Resets
------

Each reset input is caught at once by the first stages of its synchronisers, without a clock edge, and
then acts in each clock domain at that clock's edges. The table numbers the rising edges of the named
clock from the first one after the reset input changes. Each count can be one edge later when the
change falls inside the setup or recovery window of that first edge.

==============================================================================  ===========  ======
event                                                                           clock        edge
==============================================================================  ===========  ======
either reset asserts, ``s_axis_re_tready`` falls                                clk_ingress  3
``rst_core_n`` asserts, ``m_axis_llr_tvalid`` falls                             clk_core     3
later release of the two, ``s_axis_re_tready`` rises (unless the FIFO is full)  clk_ingress  7
==============================================================================  ===========  ======

A port that falls at edge 3 can still complete a transfer at edges 1 to 3, and each beat that is sent
there is a normal beat. The input register and the FIFO are held from the edge after
``s_axis_re_tready`` falls, so a beat is never taken by logic that is held. After the release
``s_axis_re_tready`` is also low while the FIFO is full, and ``m_axis_llr_tvalid`` stays low until a
block closes.

A reset pulse of any length is caught while both clocks run. The FIFO releases its two sides by cycle
counts of both clocks, so a reset asserted while a clock is stopped must be held until that clock has
run five rising edges. Release the resets only while both clocks run. At power-up the two ports are
unknown until their clock has run three edges with the resets asserted.

Ingress reset alone
~~~~~~~~~~~~~~~~~~~

* Every beat taken at or after the first rising ``clk_ingress`` edge after the assertion is lost, and
  so is every RE that such a beat belongs to.
* Of the beats taken before the assertion, the top loses those that had not yet been framed: the beats
  between the input pins and the RE assembler, and the RE being assembled. These are always the last
  ones taken, so the REs that come out are the REs taken before the assertion up to some RE, in order,
  and none after it. After an idle input, and with the lanes' queues not full, an RE is framed within
  8 core cycles after the edge that takes its beat 3.
* An RE or packet followed by at least 12 beats taken before the assertion (RE beats and packets
  alike, counted after its last beat) is never lost, so at most three complete REs are lost. The 12
  beats are those that fit into the input register, the eight FIFO entries, the FIFO's output register
  and the two-entry spine buffer. Up to three more beats of the RE being assembled wait in the
  assembler.
* REs that were framed finish and are sent, and the LLR output goes on without a break. The
  configuration registers and the block count are kept. A packet lost with the FIFO has no effect, so a source that sends a packet shortly before an
  ingress reset should send it again after the release.

If the reset leaves a regroup block open, that is, with some of its REs framed and its last RE not,
the top closes the block with one pad RE before any RE taken after the reset. The pad RE is 512 zero
bits with the tag below, and it is dealt to the next lane in turn like any other RE.

==============  ==================================================
tag field       value
==============  ==================================================
shift           0, the shift of an all-zero y
modulation      the block's modulation
block end       1
LLR scale       0
==============  ==================================================

Every LLR of the pad RE is 0, because its LLR scale is 0, so a decoder reads the bits of the RE that
the reset lost as erasures. The block that is read out therefore holds its REs that were not
lost, in order, followed by the pad RE, which makes from 2 REs up to the block length. The next block
starts with the first RE framed after the reset and takes the configuration in effect then.

Core reset alone
~~~~~~~~~~~~~~~~

* ``m_axis_llr_tvalid`` falls at ``clk_core`` edge 3. A block being read out ends there without
  tlast, and no later LLR of an RE taken before the reset is sent.
* ``s_axis_re_tready`` falls at ``clk_ingress`` edge 3. Every RE and packet taken before that is lost,
  together with every RE and LLR in the core domain.
* The configuration returns to its reset values and the block count to zero, so the first block after
  the reset starts with the first RE taken after ``s_axis_re_tready`` rises again.

Both resets together act as a core reset.

After either reset
~~~~~~~~~~~~~~~~~~

The first beat taken after either reset is the start of an RE or a packet. Only the rest of an RE that
the reset cut is dropped, and the RE packet rule drops it, since a source that finishes the cut RE sends
fewer than four beats before its tlast. A packet or a complete RE that the source sends first after the
reset is taken.

Lane ports
----------

The lane ``mimodet_lane`` has its pins on its south edge, facing the spine.

=================  =====  =====  ==================================================================
port               dir    width  function
=================  =====  =====  ==================================================================
``clk_core``       in     1
``rst_core_n``     in     1      synchronous, active low, from the top's synchroniser
``re_valid``       in     1
``re_ready``       out    1
``re_data``        in     128    RE beat as on the input, with the tag in bits [127:108] of beat 3
``re_last``        in     1      high on beat 3. REs are framed and dropped by the RE packet rule
``llr_valid``      out    1
``llr_ready``      in     1
``llr_data``       out    64     LLR word bits ``[64n+63:64n]`` on beat *n*
``llr_last``       out    1      high on beat 2
``llr_tag``        out    20     the RE's tag, on all three beats
``scan_en``        in     1
``test_mode``      in     1
``scan_in``        in     16     ``LANE_SCAN_CHAINS``
``scan_out``       out    16
=================  =====  =====  ==================================================================

A lane returns its REs in the order it received them. ``re_ready`` and every ``llr_*`` output come
straight from registers, and ``llr_ready`` acts in the cycle it is seen. Since ``rst_core_n`` is
synchronous at the lane, ``re_ready`` and ``llr_valid`` fall at the first clock edge with the reset
low. A lane accepts 129 REs ahead of its engine: 128 in the queue and one in the prefetch buffer.

On an idle lane, the engine takes an RE 5 cycles after its beat 3 crosses the lane pins, and the first
LLR beat leaves 1 cycle after the engine's result.
