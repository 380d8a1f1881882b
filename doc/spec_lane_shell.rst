Lane queue and return
---------------------

The lane's shell carries REs from the feed pins through the RE queue to the engine, and the engine's
LLRs back to the return pins. It consists of two modules around ``lane_engine``:

=====================  =============  ================================================================
module                 instance       contents
=====================  =============  ================================================================
``lane_queue``         u_queue        pin register, write assembly, four queue macros, slot count,
                                      prefetch buffer
``lane_llr_return``    u_llr_return   result FIFO, engine credit, three-beat serialiser, output
                                      register
=====================  =============  ================================================================

Every register that drives a lane output is a flop at the pins, and every feed input goes straight
into a flop. The one input that enters logic is ``llr_ready``, because an AXI-style ready must act in
the cycle it is seen. It drives the output register's clock-gate enable, the serialiser's beat counter
and the FIFO read pointer, about three gate levels.

RE queue
--------

Feed and pin register
~~~~~~~~~~~~~~~~~~~~~

The pin register captures ``re_data`` and ``re_last`` on every edge and ``re_valid & re_ready`` as
the beat's valid bit. ``re_ready`` is itself a register. The dealer always sends whole REs, with
``re_last`` on beat 3, and then the lane simply counts beats 0 to 3.

The lane frames REs by ``re_last``, with the rule of the detector's input applied to the lane's feed:

* A beat with ``re_last`` ends the RE, and the next beat is beat 0.
* An RE whose ``re_last`` comes before its beat 3 is dropped.
* An RE whose beat 3 has ``re_last`` low is dropped together with every beat up to and including the
  next beat with ``re_last``.

A dropped RE is never committed, gives its slot back at the edge after its last beat is in the pin
register, and never reaches the engine. Its beats are still taken at the pins. A word already written
for it lies in an uncommitted slot and is overwritten by the next RE. The REs around it are kept whole
and in order.

Queue memories
~~~~~~~~~~~~~~

The queue is four ``mimodet_sram_256x64`` side by side, which gives one port of 256 bits and 256
words. All four share enable, write and address. An RE takes one slot of two words.

==============  =======================  ================================================
word address    contents                 RE word bits
==============  =======================  ================================================
2s              word 0: beats 0 and 1    [255:0], beat 0 in the low half
2s + 1          word 1: beats 2 and 3    [511:256], beat 2 in the low half
==============  =======================  ================================================

Macro m (``g_bank[m].u_sram``) holds bits [64m+63:64m] of every word. An even beat moves from the pin
register into the 128-bit even-beat register. The odd beat is written from the pin register together
with it, in the cycle after the odd beat crosses the pins. A write therefore takes the port in at most
every other cycle. The write of word 1 commits the RE and advances the write slot.

Slot count and re_ready
~~~~~~~~~~~~~~~~~~~~~~~

``used_slots`` counts slots that hold or are about to hold an RE. It goes up when a beat 0 enters the
pin register, and down when word 1 of the oldest RE is read into the prefetch buffer or when an RE is
dropped. Since ``re_ready`` is a register, the value for the next cycle is computed without knowing
whether a beat crosses the pins in the present cycle. It looks ahead over up to three beats: the one
in the pin register, one crossing the pins now (possible only while ``re_ready`` is high) and one in
the next cycle. ``re_ready`` falls only when ``used_slots`` is 128 and one of these can be a beat 0:

* a beat 2 or 3 is in the pin register,
* the pin register is empty and the next beat is beat 0,
* the pin register is empty, the next beat is beat 3 and ``re_ready`` is high.

So the beats that complete an RE already started are always taken, and a beat 0 is refused only when
no slot is free. A beat 0 is never in the pin register with the count at 128. The look-ahead does not
read ``re_last``. A beat 0 that follows a dropped RE enters the pin register at the earliest one edge
after the dropped RE's last beat, when its slot has already been given back, so it always finds one.
Beats discarded after a beat 3 without ``re_last`` take no slot.

With the engine stopped, the lane accepts exactly 129 REs (516 beats): 128 in the macros and one in
the prefetch buffer, whose slot is freed when it is read. Once full, each ``re_take`` lets exactly one
more RE in.

Prefetch buffer
~~~~~~~~~~~~~~~

The prefetch buffer is two 256-bit registers, one a word, that present one whole RE as
``re_word = {word 1, word 0}``. Read data is valid only in the cycle after a read, so each register
captures the macros' output in exactly that cycle, through its own clock gate.

==============  ==============================================================================
state           meaning and exit
==============  ==============================================================================
FETCH_EMPTY     buffer free. Reads word 0 of the oldest committed RE in the first cycle without
                a write, then FETCH_SECOND
FETCH_SECOND    reads word 1 in the first cycle without a write, frees the slot, then FETCH_FULL
FETCH_FULL      word 1 captured one cycle later sets ``re_available``. ``re_take`` returns to
                FETCH_EMPTY and clears ``re_available``
==============  ==============================================================================

``re_word`` does not change while ``re_available`` is high, and ``re_take`` is allowed in the cycle
that ``re_available`` rises. The engine must assert ``re_take`` only with ``re_available`` and
``out_space`` high. Since a frame starts only when the buffer holds the next RE, a write never moves a
read that the engine's schedule depends on.

Port arbitration
~~~~~~~~~~~~~~~~

==============================================  ========================================================
case                                            outcome
==============================================  ========================================================
write and prefetch read in the same cycle       the write goes and the read waits one cycle. Writes
                                                are never back to back, so a read waits at most one
                                                cycle
read of word 0 while its RE is being written    cannot occur: an RE is read only after its word 1 is
                                                written
write into a slot being read                    cannot occur: a slot is written again only after
                                                word 1 has been read, and the first new write comes
                                                at least four cycles after that read
queue full (``used_slots`` = 128)               ``re_ready`` low as above. Reads go on, and each read
                                                of a word 1 frees a slot, which raises ``re_ready``
                                                two edges later
queue empty                                     no read, the port is idle
==============================================  ========================================================

LLR return
----------

Result FIFO and credit
~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds four entries of 212 bits (``{result_tag, result_llr}``) in flip-flops, each entry
behind its own clock gate. Every ``result_valid`` writes an entry. An entry leaves the FIFO when its
beat 2 enters the output register.

``held`` counts REs from ``re_take`` until their beat 2 enters the output register, which is the REs
in flight in the engine plus those waiting in the FIFO. ``out_space`` is high while ``held`` is below
four, which means that there is room for one more RE besides every RE in flight. A result therefore
always finds a free entry, and ``result_valid`` has no ready.

With three REs in flight, one RE can wait in the FIFO without holding back the engine. The worst case
is a result that appears at a frame boundary, where the new RE taken at that boundary brings ``held``
to four. The credit returns when beat 2 of the result enters the output register, three cycles later
if the return is not held, and must be back by the next boundary. The return can therefore stall for
at least T - 3 cycles (69 at 8 multipliers) without delaying a frame. A longer stall holds the
engine's next frame until the credit returns.

Serialiser and output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output register holds ``llr_valid``, ``llr_data``, ``llr_last`` and ``llr_tag``. It loads the next
beat whenever it is empty or its beat is taken (``~llr_valid | llr_ready``). Beat n of an RE carries
LLR bits [64n+63:64n], ``llr_last`` is high on beat 2 and ``llr_tag`` is the RE's tag on all three
beats. The beats come from the oldest FIFO entry, or from the engine's outputs directly when the FIFO
is empty. In that case the result is written into the FIFO at the same edge, and beats 1 and 2 come
from its entry.

==============================================  ========================================================
case                                            outcome
==============================================  ========================================================
result while the FIFO and output are idle       beat 0 valid in the next cycle, whatever ``llr_ready``
                                                does
``llr_ready`` high throughout                   beats on consecutive cycles, and the next RE's beat 0
                                                follows beat 2 directly when it is waiting
``llr_ready`` low                               the beat stays, with data, tag and ``llr_last`` stable
result during backpressure                      written to the FIFO, which cannot overflow because of
                                                the credit
``re_take`` and an RE leaving in one cycle      ``held`` unchanged
==============================================  ========================================================

Latency contribution
--------------------

For an idle lane, with beat 3 crossing the lane pins in cycle k, the queue path runs:

=======  ===================================================================
cycle    event
=======  ===================================================================
k        beat 3 crosses the pins
k + 1    beat 3 in the pin register, word 1 written
k + 2    word 0 read
k + 3    word 1 read, word 0 on the macro outputs
k + 4    word 0 captured, word 1 on the macro outputs
k + 5    word 1 captured, ``re_available`` high, earliest ``re_take``
=======  ===================================================================

The queue therefore adds 5 cycles, the budget for queue write, read and prefetch. If beat 1 of the
lane's next RE reaches the pin register in cycle k + 3, its write delays the read of word 1 by one
cycle. With the round-robin dealer the lane's next RE comes at least 12 beats later, so this does not
occur in the detector.

On return, a result in cycle r puts beat 0 on ``llr_valid`` in cycle r + 1 and beat 2 in cycle r + 3
when ``llr_ready`` stays high. The lane thus takes 1 cycle of the 4 budgeted for LLR return and
regroup write, plus the two beats that follow.

Reset
-----

``rst_core_n`` is synchronous in the lane. At the first edge with it low, every control register
clears: ``re_ready``, ``llr_valid``, ``llr_last`` and ``re_available`` go low, all counts and pointers
go to zero, a drop in progress ends and the prefetch state goes to FETCH_EMPTY. The lane's outputs fall
at that edge and not at the assertion of the reset. The top's feed and return FIFOs at the lane's pins
take the same reset at the same edge, so a transfer at that edge is lost on both sides alike. The top
drives its own ports from registers that follow the same synchronised reset.

A core reset loses every RE in the queue, the prefetch buffer, the engine and the result FIFO, and cuts
an LLR packet in progress without ``llr_last``. The queue macros are not cleared, since a word is read
only after it has been written. At the first edge with ``rst_core_n`` high, ``re_ready`` rises, so a
beat 0 offered in the first cycle after the reset is taken.

Data registers have no reset. Every clock-gate enable is forced on while ``rst_core_n`` is low, and the
test enable is ``scan_en | test_mode``.

===========================  ==========  ==================================================
register                     bits        clock-gate enable
===========================  ==========  ==================================================
pin register                 129         none, captures every cycle
even-beat register           128         even beat in the pin register
prefetch word 0, word 1      2 x 256     word read in the previous cycle
FIFO entries                 4 x 212     ``result_valid`` with the write pointer at the entry
output data and tag          84          beat loaded
===========================  ==========  ==================================================

Verification
------------

The unit testbench ``tb/lane_shell_tb.sv`` instantiates ``lane_queue`` and ``lane_llr_return``
wired as in ``mimodet_lane`` and plays the engine itself. Its engine takes an RE whenever
``re_available`` and ``out_space`` are high and a frame of its own has passed, and returns a result a
fixed number of cycles later. It checks every RE word at ``re_take`` against the order of acceptance,
every LLR beat, tag and ``llr_last``, that ``re_word`` holds while it waits, that ``llr_valid`` and
its beat hold under backpressure, and ``out_space`` in every cycle against its own count of REs held.
A watchdog ends a run after 200,000 cycles.

========================  ====================================================================
run                       checks
========================  ====================================================================
``+test=latency``         idle-lane figures: 5 cycles from beat 3 at the pins to ``re_take``,
                          1 from ``result_valid`` to ``llr_valid``, also with ``llr_ready``
                          held low
``+test=order``           500 REs with random gaps at the feed, random engine pacing and
                          ``llr_ready`` high 80% and 50% of cycles
``+test=full``            with the engine stopped, exactly 516 beats taken, for continuous
                          beats, a pause before each beat position in turn, pauses before
                          every beat and random gaps, then one ``re_take`` lets in exactly
                          four beats
``+test=collide``         back-to-back beats while the engine takes as fast as it can, and
                          reads against writes near a full queue
``+test=backpressure``    ``llr_ready`` low for 150 cycles at a time, ``out_space`` seen low
``+test=reset``           twelve resets in mid-traffic: at random points, with a beat 2
                          waiting on ``llr_ready``, after the first beat of an LLR packet,
                          after beat 2 of an RE at the pins and with an RE in the prefetch
                          buffer, with ports low during reset and a beat taken in the first cycle
                          after each one
``+test=framing``         30% of packets malformed (1 to 3 beats, or 5 to 9 beats with
                          ``re_last`` only on the last), with feed gaps, back to back and
                          against a full queue: no malformed packet reaches the engine, every
                          whole RE arrives in order, and a stopped engine still fills with
                          exactly 129 REs
========================  ====================================================================

With no ``+test`` every run is made in turn. The bench is run with Verilator::

    verilator --binary --timing --timescale 1ns/1ps --top-module lane_shell_tb \
      rtl/mimodet_pkg.sv rtl/mimodet_clock_gate.sv rtl/mimodet_sram_256x64.sv \
      tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_R.sv \
      rtl/lane_queue.sv rtl/lane_llr_return.sv tb/lane_shell_tb.sv

All runs passed with Verilator 5.046 for seeds 1 to 8, with random initial values for seeds 1 to 3,
and in four-state simulation under Icarus Verilog 13. Each test was seen to fail on copies of the RTL
with a single fault put in. The bench covers the shell alone. The lane as a whole, with its engine, is
covered by the lane's own testbench.
