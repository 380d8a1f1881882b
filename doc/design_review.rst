Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases
through it. Each row below is a fault that a case showed, with the fix now in the specification and the
test or run that covers it. R10 to R13 were found later, while the design was built, and R14 to
R19 come from a second reading of the plan against the design as built. They are listed the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block length 16 at 256-QAM, and a packet switching layer 0 to QPSK before RE 16. About 13 REs
       (up to 524 with full queues) sit between the scaler and the collector, and nothing they carry
       tells the collector their block or modulation, so block 0's layer 0 is packed as QPSK. A length
       below the current count never closes the half.
     - serious
     - A 20-bit tag in every RE (shift, modulation, block end, LLR scale) returned by the lane on
       ``llr_tag``. The collector closes a half on block end and takes the modulation from the tag.
       Configuration changes only at a block boundary, and length 0 is rejected.
     - Bench run ``config``: modulation and length changes at and near block boundaries, lengths 1 and
       256, a short last block.
   * - R2
     - An inverse pass that first forms every a_1j r puts the other entries two multiplies after r
       (6 + 5 + 5 + 1 = 17 cycles). Four passes end at cycle 68, over T = 56 and T = 48.
     - serious
     - The pipelined form of "FPGA implementation of MIMO detection", section 5.8.1: 18 products before
       the reciprocal and 15 after it, 33 a pass. The reciprocal returns +r or -r. At 12 multipliers the
       pass loop has no slack and the scheduler keeps every unit free for B when the last r arrives.
     - The scheduler's proof for 8 to 12 multipliers, with its negative test, and an RTL assertion that
       the inverse ends within T.
   * - R3
     - 200,000 REs of 4x4 i.i.d. Rayleigh channels at 256-QAM and 30 dB. The largest entry of G^-1 has a
       median of 30 and exceeds 16 in 70% of REs, and after the input shift sigma^2 is about half an LSB
       in 58% of REs. The plan's scale quantity was also twice the reference's.
     - serious
     - A block exponent for the inverse built from the pivot reciprocals, sigma^2 as mantissa and
       exponent, e_k as the single product sigma^2 (G^-1)_kk, and the mean-magnitude scale of section
       5.9.5. Widths settled in the bit-true model.
     - The model's fixed-point against floating-point comparison in the specification, and bench
       vectors at 256-QAM and 30 dB.
   * - R4
     - sigma^2 = 0 gives a variance of 0, which the normaliser can't take. Two equal columns of H at
       sigma^2 = 1 LSB give a second pivot of 0. An all-zero y drives the shift to its cap, G saturates
       and the second pivot falls to zero or below in 93% of cases, flipping LLR signs.
     - serious
     - Each pivot clamped to at least max(sigma^2, 1 LSB), the reciprocal of zero is the largest code,
       and an all-zero y gives shift 0.
     - Bench run ``extreme``: sigma^2 = 0, rank-one H, y = 0 and full-scale H against the model.
   * - R5
     - Write pointer 13, read pointer 10, and a core reset alone. The read pointer returns to 0, the
       core re-reads 10 stale beats and every later RE mixes beats of two REs. An ingress reset alone
       slips the framing by three beats.
     - serious
     - The FIFO is one reset unit: each reset is synchronised into the other domain, both pointers are
       held until both sides are released and tready is low meanwhile. The RE assembler drops a cut RE.
     - Bench run ``reset``: each domain's reset alone in mid-traffic and mid-RE, and an access in the
       first cycle after each release.
   * - R6
     - rst_ingress_n falls 0.3 ns after an edge with tvalid and tready high. tready stays high until the
       next edge, so the source counts a transfer that the logic drops. With clk_core stopped in reset,
       m_axis_llr_tvalid sits at a random level.
     - serious
     - Superseded by R17: both ports come from registers that fall at the third edge of their own
       clock, and a beat taken at the first three edges is part of the documented reset loss. With a
       clock stopped, the reset must be held until that clock has run five edges. Clock-gate enables
       are forced on during reset.
     - Bench run ``reset`` and the four-state reset simulation.
   * - R7
     - T = 56 with the next RE read at frame cycles 0 and 1. A write at cycle 1 pushes the read to cycle
       2 and phase A multiplies stale operands, in about 7% of REs.
     - serious
     - A two-word prefetch buffer filled in any free port cycle. A frame starts only when it holds the
       next RE.
     - Bench run ``gaps``: random ingress gaps against the lane frame.
   * - R8
     - A lane about 112 um tall has 1,758 M6 tracks. 586 are reserved for the top, and power straps on
       every other track leave no M6 signal track, while the macros block M1 to M4.
     - serious for routing
     - M6 strap pairs on two adjacent unreserved tracks, about one pair in ten track groups. One pair
       every 1.92 um drops about 1 mV of the lane's 7 mV.
     - The lane's global-route congestion map, the project's M6 reservation check and sign-off's IR
       drop.
   * - R9
     - At 44.7 M RE/s a lane gets an RE every 77 cycles and holds each for 3T = 168, so every RE waits
       for a frame boundary and latency runs from 188 to 243 cycles.
     - minor
     - "Without contention" means an RE that finds its lane idle. The loaded bound is 4T + 19 (243, 307
       and 211 at 10, 8 and 12 multipliers).
     - Bench runs ``latency`` (``FIGURE latency_cycles``) and ``loaded``
       (``FIGURE loaded_latency_cycles``).
   * - R10
     - A block of 10 QPSK REs: each regroup read returns two LLRs of one layer and a beat holds ten,
       so a beat waits for five reads. The interface promised consecutive beats inside a block, which
       single-port macros holding one RE a word can't give for any block longer than one RE.
     - minor
     - The interface bounds the gaps instead: at most five idle cycles between two beats of a block
       and at most 4N + 8 cycles from its first beat to its last, with tready high.
     - Every bench run checks both bounds.
   * - R11
     - The first synthesis of the lane at 10 multipliers gave 96,004 cells against the plan's 26,000.
       The multiply-accumulate units carry 64-bit accumulators, dynamic shifters and operand
       multiplexers of up to 32 sources, which the plan's estimate did not count.
     - serious for size
     - ``LANE_MULTIPLIERS`` set to 8 by the plan's rule (83,648 cells), then each unit's accumulator
       sized by the scheduler's proof from the widest operation it runs, the filter's offset
       operations kept on two units, one saturation mask per unit and the six zero bits of the phase A
       operands tied off: 71,035 cells against the bound of 78,000.
     - ``model/scheduler.py --check`` (widths proved for every operation); engine bench bit-exact at
       8 to 12 multipliers; sign-off's size check.
   * - R12
     - An ingress reset while the input is stalled by backpressure. The RE whose beat 3 was accepted
       ten beats before the reset sits in the spine buffer and the assembler, which the FIFO reset
       unit also clears, so it is lost although the interface says only the FIFO's beats are.
     - serious
     - The interface states the true bound: the REs lost are the last ones taken, an RE followed by
       at least 12 beats before the assertion survives (input register, eight FIFO entries, the FIFO's
       output register and the two-entry spine buffer), so at most three complete REs are lost.
     - Bench run ``stall_reset`` (the lost RE was followed by 9 beats).
   * - R13
     - Mutant runs of the top as Yosys reads the RTL: with no mutant on, the first beat of each block
       in the second regroup half came out zero and its tlast was misplaced, while the same RTL passed
       in Verilator directly. The collector's writes to half-selected slices with a variable base
       (``first_beat[60*fill_half +: 60]`` and two more) come out of Yosys as selects that start
       below bit 0, which Verilator reads as zero for half 1.
     - serious for verification
     - The collector writes each half through a constant index. Rebuilt the same way as the mutant
       runs, the top then gives the RTL's results (9 of 10 runs, stall_reset failing as on the RTL).
     - Sign-off's mutants check of the top (run ``release-1.1``); gate simulation.
   * - R14
     - A normalising shift taken from y alone on a correlated channel with cancelling symbols (QPSK,
       H = 0.25 everywhere plus 0.05 on the diagonal, x = (a, -a, a, -a)): y = 0.05x, the shift is 4,
       and H grows 16 times and G's diagonal 256 times past the 16-bit format.
     - none as stated
     - None needed. The lane takes its shift k from H and sigma^2 alone and absorbs the top's shift, so
       G peaks at 0.14 of its bound on this case and at 0.43 over all correlated cases, and neither G nor
       z saturates. The width study shows a different weakness on correlated channels, which the
       lane's formats narrow (section "Correlated channels"). Its in-range holds stay open under
       ``correlated_widths``. The agreement with floating point is stated for REs with
       sigma^2 of 1 LSB or more, and noiseless near-singular REs are listed.
     - Width study, section "Correlated channels", and ``make correlated-widths``; the extreme
       run's correlated, Kronecker and bound REs, bit-exact; ``make model-agreement``.
   * - R15
     - The decoder holds tready low until both regroup halves are full, the collector lowers
       ``llr_ready`` with a lane holding an RE in each of phases A, B and C, and the static schedule has
       nowhere to put the next result.
     - none in the design
     - Already handled: the lane starts a frame only with an engine credit, which returns when the
       result leaves its FIFO, so backpressure delays REs and loses none.
     - Bench run ``backpressure`` (a 6,500-cycle stall with every lane full, then decoder-like bursts);
       the lane bench takes exactly 133 REs with ``llr_ready`` low.
   * - R16
     - An ingress reset alone 100 REs into a 256-RE block. The core's block count stays at 100, so the
       first 156 REs of the source's next block complete the old one, and every later block is cut at
       the wrong RE.
     - serious
     - The top closes a block that the reset left open with one pad RE (all zero, block end set, the
       block's modulation, LLR scale 0) before any RE taken after the reset. The block read out holds
       the REs that survived and the pad.
     - Bench run ``reset`` (ingress resets inside open blocks; 6 of 6, 10 of 10 and 6 of 7 REs kept,
       each followed by the pad).
   * - R17
     - ``rst_core_n`` alone while the source sends: ``s_axis_re_tready`` fell through a gate on the
       asynchronous reset, unrelated to ``clk_ingress``, so the source could sample a changing ready
       (``m_axis_llr_tvalid`` likewise towards the decoder). It was also the top's worst placed path.
     - serious
     - Four-stage reset synchronisers whose outputs assert and release at clock edges. Both ports come
       from registers and fall at edge 3 of their own clock. The input register and FIFO are held one
       edge later, so no beat reaches logic that is held.
     - Four-state reset simulation (a port change away from its edge fails; its self-test plants the
       old gate); bench checks around every reset edge.
   * - R18
     - After ``rst_core_n`` alone with the source idle, the source sends a configuration packet and
       a complete RE. A rule that drops beats up to the next RE boundary would discard both.
     - none in the design
     - Already handled: after either reset the assembler takes the first beat as the start of an RE or
       packet, and only the rest of a cut RE is dropped, by the tlast rule. The interface says so.
     - Bench run ``reset`` (a packet and an RE in the first cycle after each reset).
   * - R19
     - The lane ports have no timing budgets, so the lane and the top could each take 662 ps of the
       same path and together miss the period.
     - none in the design
     - Already handled: the lane's budgets (465 ps outside for inputs, 697 ps for outputs, 0 ps
       minimum) sum with the lane's share to the period less the uncertainty, and both levels use them.
     - Section "Lane port budgets"; flat timing across both levels in ``make signoff``.
