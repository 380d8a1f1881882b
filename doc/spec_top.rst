Top units
---------

The top carries REs from the ingress pins across the clock boundary, frames and tags them, deals them
to the four lanes and collects their LLRs into the regroup buffer, from which closed blocks are read
out layer by layer. Every unit except the FIFO write side and the input register runs in clk_core.

=====================  ==================  ===========================  ===========  ====================
unit                   module              instance                     clock        placement
=====================  ==================  ===========================  ===========  ====================
reset synchronisers    top_reset           u_reset                      both         clock pins
AXI input register     top_ingress         u_ingress                    clk_ingress  north edge
FIFO write side        top_fifo_write      u_fifo_write                 clk_ingress  north edge
FIFO read side         top_fifo_read       u_fifo_read                  clk_core     north, by the storage
spine buffer           top_pin_fifo        u_spine_buffer               clk_core     spine
RE assembler           top_assembler       u_assembler                  clk_core     spine
scaler                 top_scaler          u_scaler                     clk_core     spine
dealer                 top_dealer          u_dealer                     clk_core     spine, middle
lane feeds             top_pin_fifo        u_lane_feed0 .. 3            clk_core     at each lane's pins
lanes                  mimodet_lane        u_lane0 .. 3                 clk_core     row above the spine
lane returns           top_pin_fifo        u_lane_return0 .. 3          clk_core     at each lane's pins
collector              top_collector       u_collector                  clk_core     spine
regroup buffer         top_regroup         u_regroup                    clk_core     spine, centre
readout                top_readout         u_readout                    clk_core     above the LLR pins
egress                 top_egress          u_egress                     clk_core     south edge
=====================  ==================  ===========================  ===========  ====================

The six regroup macros are ``u_regroup/u_ram_h<half>_m<macro>`` (``u_ram_h0_m0`` to ``u_ram_h1_m2``),
each a ``mimodet_sram_256x64`` wrapper around one ``fakeram_256x64``.

Ingress and FIFO
----------------

The input register takes every beat as ``{tuser, tlast, tdata}`` (130 bits) and writes it into the
FIFO on the next ingress edge. The FIFO holds 8 entries of 130 bits in flip-flops on the north edge.
Its pointers are 4 bits, kept in binary and in a registered Gray copy, and each Gray pointer reaches
the other domain through a two-stage ``mimodet_sync``.

``s_axis_re_tready`` comes straight from a register, which is set while ``ingress_port_run`` (see
below) is high and the entries seen as occupied by the write side, plus the beat in the input register,
plus a beat accepted in this cycle, come to at most 7. The write side sees the read pointer two or three ingress
edges late, so it can only overestimate the occupancy, and a beat in the input register always finds
a free entry.

The read side compares its Gray read pointer with the synchronised write pointer, and when they
differ it loads the oldest entry into its output register. An entry is written at the same ingress
edge as the pointer that announces it, and the pointer takes two core edges to pass the synchroniser,
so the word has settled when it is read, provided the path from the entries to the output register
stays within one core period (the crossing's maximum delay of 1.16 ns). The output
register crosses the lane row on M7 to the spine buffer, a two-entry FIFO at the spine. The read side
holds two credits for the spine buffer and gets one back, through a register, for each beat the
assembler takes. It can therefore read at most two beats in three core cycles, which is above the
0.57 beats a core cycle that the ingress can deliver.

Measured in a unit simulation of the top with behavioural lanes, a stream of REs at the full ingress
rate (four beats at 491.52 MHz, 122.9 M RE/s) passed with tready high on every ingress cycle.

FIFO reset unit
---------------

Each reset is synchronised into both clocks by ``mimodet_reset_sync``. Its first two stages take the
raw reset as an asynchronous reset, so an assertion of any length is caught without a clock edge, and
two plain stages behind them pass both the assertion and the release to the clock's edges. The output
falls two edges after the input (three in the setup window) and rises four edges after it (five in the
recovery window). No register or port therefore sees a reset change between edges. ``test_mode``
bypasses all four stages.

Four signals hold the logic, each a register output or an AND of register outputs in its own clock:

======================  ===========  ==================================================================
signal                  clock        holds
======================  ===========  ==================================================================
``core_reset_n``        clk_core     every core register with a reset value, the lanes and the egress
``fifo_core_run``       clk_core     read pointer, read side's output register and credits, spine
                                     buffer, assembler framing
``ingress_port_run``    clk_ingress  the ``s_axis_re_tready`` register
``fifo_ingress_run``    clk_ingress  input register, write pointer, FIFO entry clock gates
======================  ===========  ==================================================================

``fifo_core_run`` and ``ingress_port_run`` are high once both synchronised resets of their clock are
released and a settle count has run out. ``fifo_ingress_run`` is ``ingress_port_run`` delayed by one
ingress edge, so tready falls one edge before the input register and the write side are held, and a beat
taken at the edge at which tready falls still reaches running logic. The egress takes ``core_reset_n``
at the same edge as the logic behind it, since an output port has nothing to accept.

A side must not start while the pointer it sees from the other side is older than that side's reset.
For a reset pulse of any length the worst cases are:

* the write side zeroes its pointer no later than the fifth ingress edge after the assertion
  (10.2 ns), and the zero reaches the core's pointer synchroniser within the crossing's 1.16 ns,
* the core side's synchronisers can release at the fourth core edge after the assertion, and a settle
  count of 9 core cycles makes its first read use a pointer sampled at 12.8 ns at the earliest, 1.5 ns
  after the zero has arrived,
* the read side zeroes its pointer no later than the fourth core edge (4.7 ns), and with a settle
  count of 2 ingress cycles the write side first uses a read pointer sampled at 8.1 ns at the
  earliest, 2.3 ns after the zero has arrived.

Both figures assume that both clocks run at their own frequency from the assertion on. The read side
is free from the fourteenth core edge after the later release and tready can rise at the seventh
ingress edge. A reset asserted with a clock stopped must be held until that clock has run five edges,
as the interface document states.

Committed REs outlive an ingress reset, so the FIFO reset must never split a transfer into logic that
it does not reset. The assembler decides a commit, a configuration update and a slot write from
registers alone, and ``fifo_core_run`` only clears state. When the hold starts at the edge that takes
an RE's beat 3, the RE is committed whole, and the hold then clears only the slots of an RE that was
still incomplete. For the same reason the assembler's slot clock gates are forced on by the core reset
only. What each reset loses is stated in the interface document.

RE assembler and configuration
------------------------------

The assembler takes one beat a cycle from the spine buffer and writes RE beat k into slot k of four
128-bit slots (slot 3 keeps bits [107:0], the tag is added later). A slot is free once the dealer has
sent its previous beat, so the next RE fills in behind the one being dealt. Beat k waits while slot k
still holds the previous RE's beat k.

The framing follows the interface document:

* tlast on beat 0, 1 or 2 drops the beats of that RE taken so far, and the next beat is beat 0,
* beat 3 with tlast commits the RE,
* beat 3 without tlast drops the RE and every RE beat up to and including the next one with tlast.

A configuration packet (tuser high) is decoded whenever it reaches the head, also in the middle of an
RE and while beats are being dropped. It never counts as an RE beat, and its tlast does not end a drop.
A packet with a block length of 0 or above 256 is ignored whole.

An ingress reset sets a pad request in the cycle that the hold starts. While it is set the assembler
takes no beat. Once all four slots are empty, the assembler commits a pad RE into them if the scaler
reports an open block, and clears the request either way. The slots read as zero until the pad's
beat 3 has been dealt, and the scaler gives the pad shift 0, LLR scale 0 and the block-end bit. Because the hold has
already cleared every uncommitted beat and no beat is taken meanwhile, the pad always follows the
block's last committed RE and comes before any RE taken after the reset.

An RE takes its position in the configuration order at its beat 3. A packet that arrives between beat 0
and beat 3 of a block's first RE therefore applies to that block, and a packet that arrives after the
beat 3 of a block's last RE applies to the next block. The configuration registers reset to QPSK on
every layer, LLR scale 16 and block length 1.

Scaler
------

The scaler reads y from beat 3 at the spine buffer head and runs three stages from the commit edge:

=====  ===============================================  =====================================
edge   work                                             register
=====  ===============================================  =====================================
0      abs(real) + abs(imag) for each receive antenna   four 13-bit pair sums
1      sum of the four pair sums, S                     15 bits, 0 to 16384
2      shift select, tag complete                       tag, tag valid
=====  ===============================================  =====================================

Each pair sum is formed as (a xor sign) + (b xor sign) + both signs, so both negations share the
addition. The shift s is 0 when S is 0 or at least 2^13, and otherwise the shift that brings S into
[2^13, 2^14), capped at 7 for S below 2^6. S = 0, 1, 127, 128, 8191, 8192, 16383 and 16384 (eight
parts of -2048) give s = 0, 7, 7, 6, 1, 0, 0 and 0.

The block counter also lives in the scaler. At the commit of a block's first RE it copies the
configuration registers into the block's own modulation, LLR scale and length, which every RE of the
block then carries. The tag takes the block-end bit when the RE's position in the block is the length
less one, and the counter returns to zero. A pad RE also takes the block-end bit and returns the
counter to zero, and the block is open while the counter is not zero.

Dealer and lane feeds
---------------------

The dealer sends the slots in order 0 to 3 into its spine register, one beat a cycle, and moves to the
next lane after beat 3, so RE n always goes to lane n mod 4. Beat 0 may leave in the cycle that its RE
commits. Beat 3 waits for the tag, which is ready two edges after the commit, one edge before beat 3
can leave.

From the spine register each beat goes to a three-entry feed FIFO placed at its lane's pins, whose
head drives ``re_valid``, ``re_data`` and ``re_last``. The dealer holds three credits per lane and gets
one back in the cycle that a lane takes a beat, so a lane that takes a beat every cycle sees no gap.
When a lane stops taking beats the dealer waits for it and no other lane is served.

Collector and regroup buffer
----------------------------

Each lane's LLR beats enter a two-entry return FIFO at its pins, and ``llr_ready`` is high while it has
room. The collector takes beats from the lanes in dealing order, three beats an RE, and writes beat n
of an RE into macro n of the filling half at the RE's position in the block. The write goes through a
register, so the macro captures it on the edge after the beat is taken.

The two halves are 256 words each, three macros wide, one RE a word, LLR word bits [64n+63:64n] in
macro n. A half is filling, closed or free:

* the filling half closes at the edge that writes beat 2 of the RE whose tag has the block-end bit,
* the collector then fills the other half as soon as it is free,
* the readout frees a half when it has finished reading it,
* while both halves are closed the collector takes no beats, the return FIFOs fill, the lanes stop,
  their queues fill, the dealer runs out of credits and the assembler, the FIFO and at last
  ``s_axis_re_tready`` stop in turn.

When a block's first RE is written the collector records the block's modulation from its tag, never
from the configuration registers, and when the block closes it records the RE count. It also keeps
the first ten layer-0 LLRs of each half in a 60-bit register, filled from beat 0 of the block's first
five REs, so that the readout can send the first beat of a block without waiting for a buffer read.

Readout and egress
------------------

The readout reads a closed half layer by layer. It moves through five states:

* IDLE waits for the next half in order to close, and issues the first read in the cycle it sees it,
* LOAD and FIRST time the first beat, which FIRST puts into the beat register from the stored first
  ten layer-0 LLRs,
* READ goes on reading the half, one RE a cycle, once for each layer,
* DRAIN waits for the last beat to leave the packer, then frees the half.

After the first beat, layer 0 resumes at RE 10 div m with 10 mod m LLRs of that RE already sent
(m = 2, 4, 6, 8), or layer 1 starts at RE 0 when layer 0 fits into the first beat. Each read selects
the layer's 48 bits, clears the LLRs above m and lands in a three-entry hold FIFO. A read is issued
while the hold FIFO and the read in flight leave room, which allows one read a cycle.

The packer keeps up to 17 LLRs. It appends one read a cycle, emits ten LLRs whenever it holds ten,
and after the layer's last RE sends the rest with tlast. The next layer's first read is appended in
the cycle of that last beat. The packer emits nothing until the first beat has left FIRST, because
the first beat and a packer beat would otherwise meet in the beat register.

A block of N REs takes about 4N core cycles to read out, well within the 7 core cycles an RE that the
ingress can deliver at most. A read carries at most m LLRs of a layer and a beat takes ten, so beats
of a block follow on consecutive cycles only for blocks of one RE. The gaps (cycles without a beat
inside a block, with tready high) measured in the unit simulation of the top were:

===========  =====  =====  =====  =====  =====  ======  ======  =======
modulation   N=1    N=2    N=3    N=4    N=5    N=10    N=40    N=256
===========  =====  =====  =====  =====  =====  ======  ======  =======
QPSK         0      3      6      9      12     28      124     812
16-QAM       0      3      6      7      11     23      95      611
64-QAM       0      3      4      8      8      16      64      408
256-QAM      0      3      4      4      4      8       32      204
===========  =====  =====  =====  =====  =====  ======  ======  =======

Single-port macros that hold one RE a word can't give consecutive beats in a longer block, so the
interface document bounds the gaps instead: at most five idle cycles between two beats of a block, and
at most 4N + 8 cycles from a block's first beat to its last, with tready high.

The egress is the AXI4-Stream master register with one skid entry behind it. It takes a beat whenever
the skid entry is empty, so ``m_axis_llr_tready`` only reaches the output register and the skid
entry. ``tlast`` and ``tuser`` are reset to 0 with ``tvalid``, so no control output is unknown after reset.

With the readout idle and tready high, the first beat of a block is valid exactly four core cycles
after the edge that writes the block's last RE. The half closes at that edge, the readout enters LOAD
and FIRST on the next two edges, the first beat enters the beat register on the third and the output
register on the fourth.

Top latency
-----------

The cycle counts below follow from the register stages. They were measured in a unit simulation of
the top with behavioural lanes, with the ingress clock at a fixed phase to the core clock. The FIFO
crossing varies by up to one core cycle with that phase.

==========================================================  ==================
from, to                                                    core cycles
==========================================================  ==================
input register edge of beat 3, FIFO read                    3.75 to 4.75
FIFO read, spine buffer                                     1
spine buffer, commit                                        1
commit, beat 3 valid at the lane pins                       4
beat 3 valid, taken into the lane's input register          1
lane hands over beat 2 of its LLRs, regroup write           2
regroup write of a block's last RE, first beat valid        4 (READOUT_DELAY)
==========================================================  ==================

From the input register edge of an RE's last beat to the lane's input register this makes 10.75 to
11.75 cycles, against the 11 planned for the FIFO crossing, assembly, scaling, dealing and the spine.

Where requests meet
-------------------

=============================  =============================================  =====================================================
resource                       requests                                       outcome
=============================  =============================================  =====================================================
regroup macro                  collector write and readout read               never together, since a half is filling or closed
regroup halves                 a block closes while the other half is read    the collector fills the freed half next, and until
                                                                              then takes no LLR beats
FIFO entry                     write side and read side                       read only after the synchronised write pointer
                                                                              shows it, rewritten only after the synchronised read
                                                                              pointer shows it read
FIFO full                      a beat offered with no room                    tready is low and the beat waits at the source
configuration                  a packet and REs already committed             committed REs keep their tag, the packet applies from
                                                                              the next block's first RE
block length                   a length change within a block                 the current block keeps its length
assembler slot                 beat k of a new RE and beat k not yet dealt    the new beat waits at the spine buffer head
reset and an ingress transfer  a reset asserts in a cycle with tvalid high    tready falls at ingress edge 3, so beats can be taken
                                                                              at edges 1 to 3, and they are lost with the FIFO
reset and a commit             the hold starts at the edge that takes beat 3  the RE is committed whole
reset and the LLR output       a core reset during a block                    tvalid falls at core edge 3 and the block ends without
                                                                              tlast
ingress reset and a block      an ingress reset with a block open             a pad RE closes the block before any later RE
=============================  =============================================  =====================================================

Crossings and test
------------------

The clock crossings of the top are:

* the write and read Gray pointers, each through ``mimodet_sync`` (``u_fifo_read/u_write_gray_sync``
  and ``u_fifo_write/u_read_gray_sync``),
* the FIFO words, read into ``u_fifo_read`` output register with an enable that follows from the
  synchronised write pointer,
* ``rst_core_n`` and ``rst_ingress_n``, each through a reset synchroniser in both clocks
  (``u_reset/u_core_sync``, ``u_core_to_ingress_sync``, ``u_ingress_sync``, ``u_ingress_to_core_sync``).

The first two stages of each reset synchroniser are the only flops with an asynchronous reset. Clock gates (``mimodet_clock_gate``)
sit on the eight FIFO entries, the four assembler slots and the collector's write register. Their
test enable is ``scan_en`` or ``test_mode``. The FIFO entry gates are forced on while the FIFO is held
and the others while the core is in reset.

Lane l uses ``scan_in`` and ``scan_out`` bits [16l+15:16l]. The top's own chains, bits 64 to 75, are
tied off in the RTL and stitched by the flow.
