Lane datapath
-------------

The detection engine ``lane_engine`` computes the 192-bit LLR word of one RE every lane interval T.
It holds three REs at once: the one taken in the current frame, and the two taken in the two frames
before. All of their work runs on shared units that a static schedule of T rows drives:

* ``LANE_MULTIPLIERS`` multiply-accumulate units (``lane_mac``),
* one reciprocal unit (``lane_reciprocal``),
* one demapper (``lane_demapper``),
* one exponent unit, which takes the Schur exponents and the headrooms of the cross columns in the
  inversion and the block exponent of the inverse (``lane_inverse_exponent``).

The schedule gives, for every unit and frame cycle, the operand multiplexer selects, the shifts, the
saturation mode and the register that takes each result. The engine keeps no per-RE state machine.
The frame counter indexes the schedule, and an RE that enters at frame cycle 0 finds every one of
its operations at a fixed offset from that cycle. The schedule is produced by ``model/scheduler.py``
and committed as the generated package ``rtl/lane_schedule_pkg.sv``, which holds the schedules of all
five multiplier counts. The engine takes the one that ``mimodet_pkg::LANE_MULTIPLIERS`` selects.

The configured count is 8 multipliers, with T = 72. The plan sets the count, within 8 to 12,
nearest its estimate of 26,000 cells, and at 10 the lane synthesised to 93,861 cells (run record
"Lane placement 01"). The other four counts stay scheduled, proven and generated. Each unit's
accumulator is sized from the schedule, each unit has one saturation mask, and the zero bits of the
input parts are tied. With 18-bit words this gave 71,035 cells (8,039 flops) at 8 multipliers,
against 83,648 with 64-bit accumulators on every shared unit. The exponents and 19-bit words of the
pass loop (section "Pass-loop exponents") need 80,624 cells with the platform's cell list
(``make lane-synth`` at a758d8c, run record ``pass-loop-precision-02``), over sign-off's bound of
78,000, so the lane maps to the kit's fractional cells less the two-input NAND, NOR, XOR and XNOR,
and ABC leaves buffering to the placer (section "Outline" of the lane floorplan). With the schedule
of section "Lane schedule" and the registers of the pass-loop exponents the lane synthesises to
76,820 cells, 76,502 of them counted by sign-off's ``size`` check, which passes (run record
``exponent-registers-01``).

The operation list that the scheduler places is the one that the bit-true model executes
(``model/lane_program.py``). An operation's result depends only on its operands and on the RE's own
exponents, and the scheduler proves that every operand is written before it is read. The model and
the RTL therefore compute the same integers.

Engine timing
~~~~~~~~~~~~~

=======================  ===============================================================================
event                    cycle, counted from the frame cycle in which the RE is taken (tau = 0)
=======================  ===============================================================================
``re_take``              tau = 0, frame cycle 0 only
input register           holds the RE word from tau = 1 to tau = T
largest part of H        taken from the prefetch word at tau = 0 and registered with the input
k, windows of H          formed at tau = 1 and registered
Gram exponent t and d1   formed at tau = 2
RE context               loaded at the end of tau = 2, then moves to the next copy every T cycles
``result_valid``         fixed tau from the schedule, at most 3T (table below)
=======================  ===============================================================================

``re_take`` is high in frame cycle 0 when ``re_available`` and ``out_space`` are both high. When no RE
is in flight the frame counter waits in cycle 0, so an RE that finds the engine idle starts at once.
Otherwise frames run back to back, and a frame with no RE to take runs empty. ``result_valid`` pulses
once per RE, in the order the REs were taken, with the LLR registers and the RE's own tag.

Each RE carries a small context: its normalisation shift k, its Gram exponent t, sigma^2, its tag,
the Schur exponents d1 to d3, the six headrooms of the cross columns, the four exponents that the
reciprocal unit gives for the pivots, the exponent of the inverse and the exponents of mu and e of
each layer. There are three copies, one for
each RE in flight, and they move together at the end of frame cycle 2. The schedule reads and writes
the copy that holds the RE at that cycle, and no exponent is written in frame cycle 2. d1 enters
with k and t. d2, d3 and the headrooms are written by the exponent unit during the inversion.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

A word register is 19 bits if it holds a value of the inversion's pass loop at any time, and 18
bits otherwise. At 8 multipliers 22 of the 44 word registers are 19 bits. The scheduler marks them
in ``loop_registers`` of ``lane_schedule_pkg``. The wide registers of the scaled inverse (six at 8
multipliers) are 30 bits and the 32 LLR fields 6 bits. A multiplier operand port is 19 bits if one of its sources is a
19-bit register, which at every multiplier count holds for both ports of every shared unit, and 18
bits on the units of phase A. Each unit's accumulator is as wide as its operations need (section
"Accumulator width"), 39 to 59 bits at 8 multipliers.

A value of the pass loop has a static format for its kind and an exponent of its own, the
fraction bits that it carries beyond that format (section "Pass-loop exponents"). Its fraction bits
are the sum of the two. Every other value has a static format.

======================  =========  =====================  =================================================
quantity                bits       fraction bits          range or note
======================  =========  =====================  =================================================
H, y on input           12         11                     operands are the input parts shifted left by 6
G                       18         15                     below 4, largest diagonal bound lifted to 2^14 by t
z                       18         14                     saturates at 8
Schur entries, pass p   19         15 + d_p               largest diagonal below 2^17 in the word
Schur products before   19         14 + d_(p-1)           Schur columns, before the reciprocal
cross products before   19         14 + x                 x of the column after the pass
scaled cross entries X  19         15 + x                 x from -5 to 7, from the column's headroom
new inverse entries W   19         11 + w                 new column of inverse rows, w from -2 to 6
inverse products        19         14 + t                 before the reciprocal, t from -13 to 2
1/p of each pass        19         16                     in (1/4, 1], no exponent
scaled inverse          30         16                     wide, read only as an addend, no exponent
inverse for the filter  18         15 + block exponent    largest diagonal in [2^15, 2^16)
reciprocal mantissa     18         16                     (0.5, 1], exponent kept apart
filter chain xp         30         8                      wide, saturates at 2^21
x (MMSE estimate)       18         11                     saturates at 64
e, mu                   18         16                     mu at least 1 LSB
axis value u            18         11                     x sqrt(norm) / mu, saturates at 64
distance terms          18         5                      in units of the squared axis spacing
mu / e                  18         15 + l                 mantissa below 2^16, l = e's exponent less mu's
LLR weight              18         13 + l                 mu d^2 scale / (16 e), below 2^17
LLR                     6          0                      [-31, 31]
======================  =========  =====================  =================================================

Normalisation and the input shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the queue word enters the engine, the RE gets a shift k from -2 to 9. k is the largest value
for which the biggest part of 2^k H is at most 0.5 and sigma^2 4^k is at most 1. H and y are taken
as 2^k H and 2^k y, and sigma^2 as the mantissa sigma^2 with the exponent 2k. The shift is not applied
to the 12-bit fields. It enters as a dynamic shift at the output of every Gram and matched-filter
sum. After normalisation every diagonal of G is below 3.

k alone leaves the largest diagonal of G with its leading one anywhere from bit 11 to bit 15, so up
to four bits of G's precision go unused, and the inverse amplifies that rounding where the
condition number is a few hundred and sigma^2 is near 1 LSB. The engine therefore lifts G, z and
sigma^2 by a second exponent t, so that the dynamic output shift of the Gram and matched-filter sums
is -2k - t and ``sigma_s = sigma^2 << (2k + 4 + t)``, the exact value of sigma^2 in Schur units
(below 2^15). The estimate x and the gain e do not change under this scaling, because the inverse
carries its own exponent.

t is taken from an upper bound B of G's largest diagonal at the k scale, with no squarer of full
width. Each part a of H is bounded by (v + 1) 2^w, where v is the four bits of the part in the window
w = 6 - k, the window in which k puts the largest part. A negative part is read as its complement
(its magnitude less one), and a part that reaches below the window gets ones shifted in, both of which the + 1
covers. For each column j

  B_j = 32 sum (v_i + 1)^2 + (sigma^2 << (2k + 4)),

over the column's eight parts, and t = max(0, 14 - L), with L the leading one of the largest B_j. The
bound is at or above every exact diagonal, so with t > 0 the largest diagonal stays below 2^15
(1.0 in Q15) and neither G, z nor sigma_s saturates because of t. The largest part alone puts B at
2^11 or more when k is set by H, and sigma^2 puts it at 2^13 or more when k is set by sigma^2, so t
runs from 0 to 3. At k = 8 and 9 (H of one or two LSBs and sigma^2 = 0) the ones shifted in keep t
at 2 and 0, so -2k - t is never below -18 and the sums keep an output shift of at least 1 bit. The
scheduler derives these limits from the least bound at each k and proves the output shifts and the
16 bits of sigma_s from them.

The engine forms the bound in two registered steps beside k: the four window bits of the 32 parts at
tau = 1, and the squares (a 16-entry table), the column sums and the leading one at tau = 2. t and
the Schur exponent d1 of the first pass, which comes from the same leading one, enter the context
with k at the end of tau = 2, so the schedule reads them from the same cycle as k. The target 14
comes from the width study. 15 also passes the agreement check below on its inputs other than the
Kronecker REs, but leaves more in-range holds at 0.5 and 0.9 and would need a clamp of t at k = 9,
and 13 misses the second regression RE of that check (-3 against 7.57).

The tag's shift s, which the interface applies to H and y, scales H, y and sigma^2 together. The
detector's output does not change under that scaling ("FPGA implementation of MIMO detection",
section 5.9.1), and k absorbs it: an RE with shift s gets k - s, and the LLRs are the same bits. The
engine therefore reads the tag's shift only to return it.

Operations of one RE
~~~~~~~~~~~~~~~~~~~~

==================  ==========  ========  ============================================================
phase               operations  products  work
==================  ==========  ========  ============================================================
A                   24          192       G = H^H H + sigma^2 I (upper triangle), z = H^H y
B                   113         136       four passes of the inverse, with four reciprocals,
                                          three Schur exponents and six headrooms
C                   121         120       filter, gain, variance, demapper, LLRs
total                           448       472 unit slots (a pair of units counts twice)
==================  ==========  ========  ============================================================

Phase A has 24 sums of eight products. Phase C adds 16 moves without product (the inverse narrowed
for the filter) and eight copies of z, so that no value is held longer than T.

Multiply-accumulate unit
~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========================================================================================
stage  work
=====  ==========================================================================================
0      operand multiplexers A, B and addend, each over the sources its schedule uses, registered
1      three partial products of A and slices of B (two of 6 bits and a signed top slice of 6 or
       7 bits); shift amount of the addend, from its static part and a dynamic exponent of the RE
2      product; shifted left by 20 for the filter's operations; complemented when negated; addend
       aligned; output shift n from its static part and a dynamic exponent
3      carry-save accumulate: the first term starts from the shifted addend and 2^(n-1), a pair
       adds its partner's term, and each complemented term adds its one as a carry
4      carry-propagate sum; mask of the bits above the result, for the result width of the
       operation that finishes next (6, 18, 19 or 30 bits)
5      arithmetic shift right by n, saturation from the mask, write to the register file
=====  ==========================================================================================

Up to 10 multipliers the unit has all six stages, and an operation issued in cycle t with k terms
occupies its unit from t to t + k - 1 and can be read from t + k + 5. At 11 and 12 multipliers the
pass loop leaves no room for the sixth stage, so stages 4 and 5 share one cycle and the result can be
read from t + k + 4. Saturation is to 18 bits, to 19 bits (values of the pass loop), to 30 bits
(scaled inverse), to [1, 2^17 - 1] (mu, so that 1 / mu exists) or to [-31, 31] (LLRs). Stage 4
needs the result width before the control word of stage 5 gives the saturation mode, so the schedule
puts the width of each result into the control word one cycle earlier. With five stages the unit
registers that field for one cycle. The pass loop's values share the saturation code of the 18-bit
words, and the last stage takes their 19 bits from the result width, which six stages register once
more for it.

The units of phase A read only the parts of H and y, which the engine gives shifted left by 6. A
port whose sources are all such parts ties its six low bits to zero, so the multiplier slices and
the registers behind them shrink. No result changes, because those bits are zero at every source.

Every control field of a unit comes from its own table in ``lane_schedule_pkg``, read for the next
frame cycle and registered, so no control signal is decoded in the cycle that uses it. Register
write enables come from per-register tables in the same way and drive one clock gate per register.

The package holds each table as one constant vector with an entry for every frame cycle, and each
multiplexer's source list as a vector of 8-bit source numbers. A module takes its own vectors into
local parameters and indexes them with the frame cycle or a loop index. We avoid functions over the
frame cycle and source lookups inside loops, because Verilator copies a function's whole case table
into every call and loop pass, which took most of its conversion time and memory.

Accumulator width
~~~~~~~~~~~~~~~~~

The scheduler sizes each unit's accumulator from the operations bound to it. For each operation it
bounds the largest magnitude that the accumulator can hold: the sum of its products (operand
magnitudes from the producer's saturation or the input format), shifted by the product offset, plus
the shifted addend and the rounding bit 2^(n-1). Shift amounts take the top of their ranges:

==================  ============  ===============================================================
formula             range         from
==================  ============  ===============================================================
-2k - t             -18 to 4      k from -2 to 9, t from 0 to 3 (2 at k = 8, 0 at k = 9)
pivot exponent e    -15 to 2      leading one of a clamped 18-bit pivot, less 15, less d_(p-1)
pivot scale c       -8 to 1       floor(e / 2)
Schur exponent d    0 to 14       d1 from 0 to 2
pass-loop formulas  -19 to 14     51 formulas over e, c, d and h (section "Pass-loop exponents")
mu, e exponents     -16 to 0      leading one of a clamped 18-bit value, less 16
l                   -16 to 16     e's exponent less mu's
inverse exponent    -2 to 45      leading one of a 30-bit diagonal, less 2c
==================  ============  ===============================================================

The scheduler finds the range of each pass-loop formula by evaluating it in every context that it
can meet: every d1 <= d2 <= d3 <= d4 from 0 to 14 that the formula reads, and every pivot exponent
from -15 to 2 - d_(p-1). An exponent x, w or t of the pass is replaced by its rule, and the older
exponents in that rule and the headrooms take every value of their own ranges.

The second part of each filter sum (x) takes the first part (xp) back as its addend, shifted left
by the same amount that shifted xp right. That addend is bounded by xp's own sum plus one step of
the shift, not by the 30-bit register shifted by the largest amount. The unit's width is the
largest need of its operations, and at least the 36 bits of an 18 x 18 product. The partner of a
pair forms its product in its own width before the lead unit adds it, so a unit that serves as a
partner is also sized for those products (38 bits for two 19-bit words of the pass loop). A
narrower accumulator gives the same result bits, because the true sum of every operation fits, and
its saturation mask is empty where the result width reaches past the top bit.

The filter's operations with the product offset (the narrowed inverse, xp, x, e and u) need up to
59 bits. The scheduler keeps them on the last shared units (2 of 5 at 8 multipliers, 2, 4, 3 and 3
at 9 to 12), the fewest for which each count schedules. The inversion then needs at most 47 bits,
the rest of phase C 36 and phase A 39.

===========  ===================================================
multipliers  accumulator bits, unit 0 upward
===========  ===================================================
8            47 47 41 59 59 39 39 39
9            47 47 39 38 59 59 39 39 39
10           47 47 59 59 59 59 39 39 39 39
11           47 47 43 38 59 59 59 39 39 39 39
12           47 47 47 43 39 59 59 59 39 39 39 39
===========  ===================================================

The proof checks every operation against its unit's width, and the widths are written into
``lane_schedule_pkg`` from the same schedule, so ``--check`` also holds the package to them.

Lane schedule
~~~~~~~~~~~~~

Phase A runs on units of its own (3, 3, 4, 4 and 4 of them for 8 to 12 multipliers): each sum is a
chain of eight products on one unit, and the input register is read only from tau = 1 to tau = T.
The inversion and phase C share the other units, so the phase A units never need a wide addend or a
dynamic addend shift. Chains of two products in the inversion run as a pair: two adjacent units
multiply in the same cycle and the first one adds both products.

The scheduler places phase A's sums in three orders (row 0 of G first and then the other rows, G's
diagonal right after row 0, or the diagonal first, z last in each), each with and without priority
for the inputs of the Schur exponents in the list schedule. Of the schedules that pass the proof it
keeps those with the lowest latency, and of these the one with the fewest accumulator and register
bits, an accumulator bit counted as twenty register bits (six accumulator bits on one unit of the
8-multiplier lane synthesise to 632 cells). That is G's diagonal after row 0 with the priority at 8
multipliers, the diagonal first with it at 9 and 11, the diagonal first without it at 10 and the
diagonal after row 0 without it at 12. At 11 no order schedules without the priority.

The filter of one RE runs on the offset units (section "Accumulator width") in the frame cycles of
the first three passes of the next RE. At 8, 9 and 11 multipliers an inversion product therefore
takes an offset unit only after it has waited ``OFFSET_WAIT`` = 5 cycles for another unit, which
shortens the filter and the latency. At 10 and 12 multipliers the wait is 0, because a wait of 1 to
6 cycles, with each order of phase A, leaves no schedule that passes the proof. At 10 the filter
has four of the six shared units, and at 12 a pass needs every unit in the cycle that its
reciprocal arrives. The wait moves operations between cycles and units and changes no value.

The figures come from ``make schedule`` (``python3 model/scheduler.py``), which also writes the
package.

===========  ====  =========  ==============  ==========  ==================  ========  ===============  ==========
multipliers  T     products   slots/capacity  inversion   passes              latency   registers        widest mux
===========  ====  =========  ==============  ==========  ==================  ========  ===============  ==========
8            72    448        472/576         72          13, 15, 22, 22      160       44 + 6 wide      32
9            64    448        472/576         64          13, 15, 19, 17      158       42 + 6 wide      32
10           56    448        472/560         56          13, 13, 13, 17      145       45 + 7 wide      32
11           52    448        472/572         52          11, 11, 13, 17      126       40 + 6 wide      32
12           48    448        472/576         47          11, 11, 11, 14      137       44 + 8 wide      32
===========  ====  =========  ==============  ==========  ==================  ========  ===============  ==========

"Inversion" runs from the first reciprocal to the cycle in which the last inverse entry can be read,
and each pass from its reciprocal to the next one (the last to the end of the inversion). Latency
is from ``re_take`` to ``result_valid``. The inversion start is chosen as the earliest one for which
the whole proof passes.

The scheduler proves, for every multiplier count, and fails on any violation:

* no unit is used twice in a frame cycle, counted modulo T over the three REs in flight, and pairs
  sit on adjacent units,
* every operand, addend and exponent is written before it is read, the input register is read only
  from tau = 1 to tau = T, and a context copy only while it holds the RE,
* every value stays in its register from its write to its last read, modulo T, which also gives one
  write per register and cycle,
* wide registers are never multiplier operands,
* the inversion ends within T of its first reciprocal, and the LLRs are ready before 3T, while the
  engine still counts the RE in flight,
* every operation fits its unit's accumulator, the product of a pair fits its partner's
  accumulator, and no accumulator is narrower than a product,
* every output shift that a pass-loop formula sets is at least 1, and every such addend shift at
  least 0, over the formula's whole range.

The LLR rule is strict because the engine cannot signal a result at exactly 3T. Its in-flight bits
stop at the third frame, and the bench would see no result at all.

``python3 model/scheduler.py --self-test`` breaks a proven schedule in sixteen ways and exits with
an error if the proof misses any of them:

* an update issued before its operands, a late inverse entry, an input read after T, two chains on
  one unit, registers shared while live and a result at 3T,
* an accumulator one bit short, a filter operation on a narrow unit, an accumulator narrower than a
  product, and a pair partner at 8 multipliers one bit short of the product that it forms for its
  lead,
* a pass-loop addend shift below zero, a Gram exponent that leaves G no output shift, and sigma_s
  over its 16 bits,
* an inversion product moved one frame later, so that two context copies read inversion formulas
  in one frame cycle, an inversion product moved to read its formula one cycle before the register
  of a cross exponent in the formula's rule holds it, and the filter's last read of a captured
  exponent moved past the next capture.

Pass loop
~~~~~~~~~

One pass is a reciprocal of the pivot, the products that need it, and the additions that give the
next pivot and the next row. The products of two row entries that do not need the reciprocal (18 in
the first pass) are formed while it is computed, so the loop is

* reciprocal: 5 cycles from the read of the pivot to its mantissa,
* product by the reciprocal, with the addition of the old entry in the same accumulator: the unit
  latency, 5 or 6 cycles.

A pass therefore takes twice the unit latency when its units are free: the products before the
reciprocal need the new row of the previous pass, and the next pivot needs them. Their two terms run
as a pair, and their output shift needs the pivot exponent only two cycles after issue, when the
reciprocal has it. With five stages (11 and 12 multipliers) a pass takes 10 cycles, and four passes
with the last updates of the inverse take 47 cycles. With six stages a pass takes 12 cycles, which
the longer intervals of 8 to 10 multipliers hold. The table above gives the scheduled figures. The
engine asserts, at the last inverse write of every RE, that no frame stalled since its first pivot.

From the second pass on, the products by the reciprocal that give Schur and cross entries also read
the pass's Schur exponent d_p in their output shift at stage 2. The exponent unit forms d_p from
every Schur diagonal of the block that the pass reads, so those diagonals, and not only the pivot,
must be written before the pass can proceed.

Inverse by cyclic renumbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The passes follow simplification three of the cyclic renumbering ("FPGA implementation of MIMO
detection", sections 3.5 and 5.8.1): only the upper triangle is kept, and the signs follow from
whether the row of an entry is still unpivoted. Each pass also scales its pivot index by 2^-c, with
c = floor(e / 2) and e the pivot's true exponent, so that the scaled pivot p_s lies in [1, 4).
Schur entries keep the scale of G, and the scaled inverse grows only with the conditioning. The
final matrix is D^-1 G^-1 D^-1, and phase C takes the entries back as G^-1_ij = 2^(-c_i - c_j)
times the stored entry.

The update of an inverse entry is I' = I + conj(a_i) a_j r 2^-e, with a_i and a_j the row-0 entries
of two cross columns. Like the Schur and cross updates, it forms the product t = conj(a_i) a_j 2^-e
before the reciprocal and adds t r to the old entry after it. The product can reach the size of the
inverse, so it carries an exponent of its own (section "Pass-loop exponents").

Pass-loop exponents
~~~~~~~~~~~~~~~~~~~

The Schur block shrinks from pass to pass, most on ill-conditioned channels, so with one static
format its later pivots, cross entries and new inverse entries would keep only a few significant
bits. Each value of the pass loop therefore carries an exponent, the fraction bits that it has
beyond the static format of its kind. The exponents are small integers of the RE's context. A
consumer removes the exponents of its operands and addend in its own output and addend shifts, so
no value is ever shifted to change its exponent.

The Schur exponent d_p is the exponent of the Schur entries that pass p writes. It lifts the largest
diagonal of the block that pass p reads to bit 16 (``SCHUR_TOP``) of its word, and never past 14
(``SCHUR_MAX``):

* d1 is formed at entry from the Gram bound B and t, d1 = max(0, min(14, 16 - L - t)), with L the
  leading one of B. It runs from 0 to 2, because t lifts a bound that leads below bit 14 to bit 14.
* d2, d3 and d4 come from the exponent unit in its Schur mode, before passes 2 to 4:
  d_p = min(14, d_(p-1) + max(0, 16 - L)), with L the largest leading one of the three, two and
  one Schur diagonals of the block, which are stored with d_(p-1). No shift reads d4, so the engine
  does not keep it.

Each result of pass p takes the exponent below, c being the pivot scale of the pass.

=============================  ===========================================================
result                         exponent
=============================  ===========================================================
Schur update                   d_p
product before, Schur column   d_(p-1)
new cross entry                half(d_p + 3), that is floor((d_p + 3) / 2)
cross update                   x_ps of its column, s the pass that made the column
product before, cross column   x_ps of its column
new inverse entry W            w_ps of the column of its row-0 entry
product before, inverse        t_p of the two columns of its row-0 entries
1/p                            none, in its own format Q16
inverse update                 none, the wide format Q16
=============================  ===========================================================

Cross columns. Before passes 2 to 4 the exponent unit measures each cross column in its cross
mode: the headroom h_ps is 17 less the highest leading one of the real and imaginary parts of the
column's entries in the Schur rows, at most 15. Six context fields hold them (h21, h31, h32, h41,
h42 and h43). In pass p an update adds to each part at most sqrt(2 D_p / p) times the column's
largest part, D_p < 2^(2 - d_p) being the largest diagonal of the block and p >= 2^e the pivot. The
column therefore grows by less than 2^g, with g = half(3 - d_p - e) + 1, and its entries take

  x_ps = x_(p-1)s + h_ps - g,

held to [-5, 7] and to at most x_(p-1)s + e + d_(p-1) + 15, which keeps the output shift of the
product before the reciprocal at 1. The products of the column before the reciprocal take the same
exponent, because each is less than twice the update that it makes. A cross entry of column k is at
most sqrt(G_jj (G^-1)_kk) in the scaled matrix, 2^7.5 where the wide inverse holds its diagonal, and
-5 leaves it a range of 2^8.

New inverse entries. W = a r 2^(c - e), with r <= 1 and a the row-0 entry, so

  w_ps = x_(p-1)s + h_ps + e - c + 4,

held to [-2, 6]. W is an entry of the scaled inverse, at most the square root of its wide diagonal
(the new diagonal 1/p is at most 1), so -2 narrows its range only where that diagonal leaves the wide
format's 2^13.

Inverse products. The product t = conj(a_i) a_j 2^-e of the row-0 entries of columns i and j is
below 2^(7 - m_i - m_j - e), with m = x_(p-1) + h_p the exponent that lifts a column's largest part
to bit 17. It takes

  t_p = m_i + m_j + e - 3,

held to [-13, 2] and to the exponent that keeps its own output shift at 1. -13 keeps the output
shift of the update at 1, and 2 leaves t 16 fraction bits, those of the wide entry that it updates,
and the update's accumulator 47 bits. A product that it holds is at least 2^17, and its update of at least 2^16
carries the wide entry past its 2^13 whatever the product's value, so the hold changes no result.

The pivot exponent that the reciprocal unit gives is the leading one of the pivot as stored, with
d_(p-1), less 15. The pivot's true exponent is e_p = that exponent less d_(p-1), and its scale
c_p = floor(e_p / 2). The context keeps the reciprocal's exponent. The engine subtracts d_(p-1) in
each context copy, and every formula and the inverse exponent read the true e_p and c_p. The
reciprocal's floor is max(sigma_s, 1) shifted left by d_(p-1), held at 2^18 - 1, so that the clamp
keeps its true value of sigma^2 or one LSB at G's scale.

1/p is kept in Q16, as the reciprocal's mantissa times 2 with an output shift of 1 + e - 2c, so
it is 1/p_s in (1/4, 1] and has no exponent. W's format (Q11) would give it five fraction bits
fewer.

The exponents make no Schur entry, new cross entry or 1/p saturate, and no cross entry, product
before the reciprocal or new inverse entry where the wide inverse holds its values:

* In a positive definite Schur block no entry exceeds the largest diagonal, and no diagonal rises
  from pass to pass. Every Schur entry that pass p writes is therefore below 2^17 as a word, apart
  from rounding, against the 19-bit limit of 2^18.
* A new cross entry a 2^-c / p_s has a magnitude of at most sqrt(a_jj / p_s), below
  2^(1 - d_p / 2) at G's scale, so with the exponent half(d_p + 3) its word stays below 2^17.5.
* 1/p_s is at most 1.

* Cross entries, products before the reciprocal and new inverse entries have the bounds above.

The package lists the dynamic shift formulas in one order: -2k - t, the 51 of the pass loop, the
inverse exponent, the ten narrowing shifts of the inverse and the eight of the gain and error
exponents, 71 in all. The engine forms the pass-loop formulas on 6 bits. Their range, -19 to 14,
is given by the package as ``LOOP_SHIFT_LOW`` and ``LOOP_SHIFT_HIGH``, and elaboration stops when
it does not fit.

Only one RE is in its inversion at a time, so the engine forms the 48 formulas that only the
inversion reads once, from the context copy that the package's phase-B table names for each frame
cycle, and gives that value to every copy's entry of the formula. The chain from the context
through x, w and t to a unit's shift amount is longer than a clock period, so the exponents that
the formulas add up are registers:

* the context's exponents e, c, d, half(d + 3) and the reciprocal's exponent, and x21, x32, w21,
  w32, w43, t211, t322 and t433, are formed from the context in the cycle before the read,
* x31, w31, t311 and t312 are formed from the register of x21 and the context, and w41, w42 and
  the products t411 to t423 of pass 4 from the registers of x31 and x32 and the context, a cycle
  later than the registers that they read.

Each formula is then a sum of two to four registers in the cycle of the shift. The scheduler reads
a formula's context fields as many cycles ahead of the shift as registers lie on their way (one to
three, ``field_leads`` in ``model/scheduler.py``), and the phase-B table names the RE's copy in each
of those cycles. The scheduler fails when two copies' inversion formulas meet in one frame cycle.

The filter of one RE runs during the inversion of the next, so its three formulas (the exponents
-w41, -w42 and -w43 of the last new inverse entries) read registers that load w41, w42 and w43 once
a frame, in the frame cycle ``FILTER_CAPTURE`` before the filter's first read of them. The proof
reads their context fields one cycle earlier than the inversion's registers do, and checks that the
filter's last read comes before the next capture, T cycles later.

Reciprocal
~~~~~~~~~~

==========  ===============================================================================
stage       work
==========  ===============================================================================
1           read the 19-bit pivot (or mu, e), clamp it to at least max(sigma_s, 1) << d_(p-1)
            (B) or 1 (C), keep 18 bits
2           leading one L, normalised mantissa m in [1, 2), exponent L - 15 (B) or L - 16 (C)
3           table of 128 entries: 1 / (1 + i/128) in Q1.16 and the slope to the next entry
4           slope times the 10 fraction bits below the index
5           mantissa = table - rounded product, in (0.5, 1]
==========  ===============================================================================

The exponent goes to the RE's context at the end of stage 2 and the mantissa to a register at the end
of stage 5. Because every exact pivot of G is at least sigma^2 and the clamp holds every computed one
there, a pivot at or below zero gives the reciprocal of the floor, the largest that the pass can
give. The sign that the cyclic renumbering needs on a product is applied by the multiply-accumulate
unit from the schedule, so the reciprocal is always positive. The interpolation error is below one
LSB of the mantissa.

Demapper and inverse exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demapper takes one axis value a cycle and writes its four distance terms four cycles later:
stage 1 reads u, stage 2 finds the nearest level and, per bit, the nearest level across that bit's
nearest boundary, stage 3 multiplies, stage 4 rounds, limits, signs and masks.

The exponent unit has three modes, which the schedule sets for each issue. It reads up to six values
in one cycle, each through its own source list whose first entry is the constant zero, and writes
its result into the context copy that the schedule names at the end of the next cycle:

* inverse mode, once per RE: the four diagonal entries of the scaled inverse, and the block
  exponent of section "Filter, gain and LLRs". The last diagonal is 1/p of the last pass, in Q16
  like the wide entries, so no input is shifted and the unit compares 30-bit magnitudes.
* Schur mode, before passes 2 to 4: the Schur diagonals of the block (three, two and one, the
  other inputs at zero), and d_p = min(14, d_(p-1) + max(0, 16 - L)), written to the slot of d2,
  d3 or d4. The engine keeps d2 and d3.
* cross mode, before passes 2 to 4: the real and imaginary parts of one cross column in the Schur
  rows (six, four or two), and h = min(15, max(0, 17 - L)), written to the column's headroom.

The inverse diagonals keep their inputs, since each carries its own shift and pivot scale. A Schur
or cross value goes to the input whose list holds it already, or else to the shortest list, so that
no list passes eight entries and a select takes 3 bits.

Filter, gain and LLRs
~~~~~~~~~~~~~~~~~~~~~

The block exponent of the inverse is the largest leading-one position of its four unscaled diagonal
entries, L_k - 2 c_k. Since the inverse is positive definite, no entry exceeds the largest diagonal,
so every entry is narrowed to 18 bits with that one exponent. c_k is the scale of the true pivot
exponent of pass k + 1. The last column of the inverse holds W entries of the last pass, and their
narrowing also removes their exponent w in its addend shift. Then

* x = G^-1 z, each part as a chain of four products kept wide and a chain of three,
* e_k = sigma^2 (G^-1)_kk as one product, mu_k = 1 - e_k, never 1 - mu,
* the variance is e_k (1 - e_k) = e_k mu_k. The LLR weight mu^2 d^2 / (e mu) is formed as mu / e,
  so the variance is not a product of its own. mu / e is kept as a mantissa with the exponent
  l = e's exponent less mu's, which the LLR's output shift removes, so the weight keeps 5 or more
  significant bits at LLR scale 16 for any mu and e,
* u = x sqrt(norm) / mu per PAM axis, with 1 / mu and 1 / e from the reciprocal unit.

The demapper finds, per axis bit, the nearest level and the nearest level across that bit's
nearest boundary in the 3GPP TS 38.211 Gray labelling, and returns
(A_same - A_other)(2u - A_same - A_other), which is exactly the max-log distance difference in units
of the squared level spacing. Unused bits give 0.

LLR unit: an LLR is (min over bit 1 minus min over bit 0 of ``|x - mu a|^2``) / (mu (1 - mu)), in nats,
multiplied by the tag's scale / 16, rounded and saturated to [-31, 31]. With scale 16 one LSB is one
nat. The natural LLRs of 256-QAM at 28 to 30 dB reach about 8 nats on the least reliable bits, so the
output keeps about five bits of them and saturates the reliable ones.

Fixed point against floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make correlated-widths`` runs ``python3 model/fixed_point_study.py`` (300 REs per i.i.d. point,
100 per correlated point, seed 11) and judges its results. That run makes every figure of this
section and the next two, except where another command is named. The i.i.d. points are Rayleigh
4x4 channels with an amplitude between 0.05 and 0.35 of full scale, the same quantised inputs for
both, all four layers on one modulation, LLR scale 16. The reference is the same detector in
double precision. "Sign agree" counts LLRs whose rounded reference is not zero. The bit error rates
are of hard decisions on the transmitted bits, with an LLR of 0 counted as half an error. "Shift" is
the largest top shift s of the point.

The study also runs a shadow of the operation list in double precision, without rounding or
saturation, with the fixed run's k and dynamic exponents, so that every result of G, z, the inverse
and the filter sums has a reference value in its own units. A reciprocal in the shadow keeps the
fixed run's exponent, and its pivot is clamped to sigma^2 (shifted by the pivot's Schur exponent)
but not to 1 LSB. Over every RE of the study the shadow's x and e differ from the double-precision
detector by at most 3.2e-10. A result of those groups that is held at a saturation bound is counted
under "held in" where the shadow's value, rounded to the result's LSB, lies inside the result's
range, so that the hold is an error of the width or of an earlier result, and under "held out"
where it lies outside.

==========  ======  ==========  ==========  =========  =========  =========  =====  =======  ========
modulation  SNR dB  sign agree  mean err    p99 err    BER fixed  BER float  shift  held in  held out
==========  ======  ==========  ==========  =========  =========  =========  =====  =======  ========
QPSK        0       0.9995      0.002       0          0.2252     0.2254     4      0        0
QPSK        5       0.9995      0.008       0          0.1365     0.1360     5      0        0
QPSK        10      1.0000      0.019       1          0.0565     0.0563     4      0        0
16-QAM      10      0.9997      0.004       0          0.1737     0.1735     5      0        0
16-QAM      15      0.9991      0.010       1          0.1021     0.1022     5      0        0
16-QAM      20      0.9994      0.032       1          0.0541     0.0539     4      0        0
64-QAM      15      0.9994      0.006       0          0.2043     0.2042     6      0        0
64-QAM      20      0.9978      0.097       1          0.1288     0.1292     5      0        0
64-QAM      25      0.9996      0.023       1          0.0573     0.0573     4      0        0
256-QAM     20      0.9977      0.071       1          0.2049     0.2040     4      0        0
256-QAM     25      0.9974      0.135       1          0.1326     0.1328     5      0        0
256-QAM     28      0.9948      0.294       1          0.0824     0.0821     4      0        0
256-QAM     30      0.9967      0.180       1          0.0645     0.0639     5      0        0
==========  ======  ==========  ==========  =========  =========  =========  =====  =======  ========

At 256-QAM and 28 to 30 dB the fixed-point design makes 0.3% and 1.0% more bit errors than the
reference (791 against 788.5 and 619.5 against 613.5 in 9,600 bits). The last pivot of an
ill-conditioned channel is a small difference of entries of G, so the rounding of G and of the pass
loop reaches the weak direction of the inverse. No result of G, z, the inverse or the filter sums is
held in the 3,900 REs.

``make correlated-widths`` compares these rows with release 1.1's, which are kept in
``tests/cases/correlated_widths/``. Release 1.1 holds 36 results in these rows and the present
formats none, and nine rows have the same or fewer bit errors. Four rows have more:

* QPSK at 5 dB: 327.5 bit errors in 2,400 bits, against 327 at release 1.1 and 326.5 for the
  reference,
* QPSK at 10 dB: 135.5 bit errors in 2,400 bits, against 135 at release 1.1 and 135 for the
  reference,
* 64-QAM at 20 dB: 927 bit errors in 7,200 bits, against 922 at release 1.1 and 930 for the
  reference, which release 1.1 beat by 8 errors while holding 14 results there,
* 256-QAM at 25 dB: 1,272.5 bit errors in 9,600 bits, against 1,271 at release 1.1 and 1,274.5 for
  the reference.

The same script runs the extreme inputs of ``model/engine_cases.py`` (sigma^2 = 0, rank-one H,
y = 0, full-scale H, H of a few LSBs, and combinations). Where the Gram matrix has a condition number
up to 10^6, 217 of 220 LLRs of magnitude 1 or more agree in sign. The other three are 0 against an
infinite reference at sigma^2 = 0, two in an RE with full-scale H and y and a condition number of 55
and one in another such RE at 38 (found by repeating the comparison RE by RE). All three are
noiseless, outside the rule of the next section. Results held at a saturation bound occur only in
the LLR (155), mu (24) and the axis value (40), which limit magnitudes and keep signs. No sum of the Gram matrix, the inverse or the
filter saturated there. Above 10^6 (rank-one H at sigma^2 = 0) the reference is zero forcing on a
matrix that is singular at 12-bit precision, and the clamped pivots make the engine's result a
regularised one instead. Signs then differ in some layers.

Agreement with floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The agreement that the model must meet is stated for noisy REs, and we check it with
``make model-agreement``, an own check of ``make signoff`` that CI also runs. For every RE whose
sigma^2 is at least 1 LSB and whose Gram matrix has a condition number up to 10^6, every LLR whose
floating-point value has a magnitude of 2 or more at LLR scale 16, where one LSB is one nat, agrees
in sign. The check runs these inputs:

* the correlated REs of the top bench's extreme run (H = 0.25 + d I) and the extreme inputs above,
* fifteen regression REs. Twelve are in both benches' extreme runs: one that exposed the LLR
  weight, two i.i.d. REs at sigma^2 of 1 LSB that exposed the rounding of G, three Kronecker REs at
  sigma^2 of 1 or 2 LSB and condition numbers of 3,280 to 7,014, and, at the end of both runs, six
  cross-update REs at sigma^2 of 1 LSB: four (condition numbers 302 to 1,014) in which a cross
  update outgrows a fixed exponent of its column, which turns whole layers to +-31 with wrong
  signs, and two Kronecker REs at condition numbers of 12,655 and 16,894 whose large LLRs can round
  to 0. The last three are in the check only: Kronecker REs at sigma^2 of 1 LSB and condition
  numbers of 12,038, 4,043 and 14,275, the three REs with a large LLR of the wrong sign or 0 in a
  draw of 20,000 Kronecker REs at sigma^2 of 1 to 3 LSB and condition numbers above 1,000 (run with
  study scripts that are not kept in the repository),
* 2,750 i.i.d. Rayleigh REs (0 to 40 dB, amplitude 0.1 to 0.4, a random modulation on each layer),
  2,023 of them inside the rule,
* 4,000 Kronecker REs from the channels of "Correlated channels" below, at 20 to 40 dB, with one
  modulation on all four layers and random and cancelling symbols in equal shares. Only REs with
  sigma^2 of 1 LSB or more are kept. Half of them take the correlation from 0.5 to 0.99 and half
  from 0.9 to 0.99, so that 1,084 have a condition number above 1,000.

The i.i.d. and Kronecker REs are drawn once from fixed seeds and committed as the check's cases, and
``make model-agreement-cases`` draws them again. The check also fails when no i.i.d. RE, or no
Kronecker RE above a condition number of 1,000, is judged.

The check fails on three LLRs. In ``make model-agreement`` 41,753 of the 41,756 large LLRs of the
REs inside the rule agree in sign: all 22,583 in the Kronecker REs, 18,844 in the i.i.d. REs and 203
in the correlated and extreme REs, and 123 of 126 in the regression REs. The three are the last
three regression REs: layer 2 LLR 1 at condition numbers of 12,038 and 4,043 and layer 3 LLR 0 at
14,275 come out 0 against -2.01, +3.09 and -2.11. No result of these REs is held. The model's
operation list was run with one stage of results exact and the rest rounded (a trace that is not
kept in the repository). In the first RE an exact z gives -1 and an exact G -2. In the second only
exact Schur products of the first pass give the LLR its sign (+2), so the rounding of the pass loop
moves its x (layer 2: 0.557 - 0.003j against 0.532 + 0.259j). In the third an exact G gives -2 and
several exact stages of the pass loop -1. The row ``model_agreement`` of ``signoff/pending`` lists
the miss, and CI holds the check to that one line. The cross-update RE at a condition number of
12,655 gives +3 and -3 in layer 2 LLR 0 and layer 3 LLR 0 (+3.64 and -2.98 in floating point). The signs of the large LLRs of
ill-conditioned REs at sigma^2 of a few LSB depend on the rounding in the inverse's pass loop, which
grows with the condition number. The Schur exponents (section "Pass-loop exponents") keep the
significant bits of the later passes that decide them.

Noiseless REs are outside the claim. Their reference is zero forcing with unbounded LLRs, and where
the channel is nearly singular the model's clamped pivots regularise it. The check lists them
without judging them. 3 of the 800 large LLRs of the correlated and extreme noiseless REs differ in
sign, all in the extreme inputs, and 37 of 14,496 in the i.i.d. REs whose sigma^2 rounds to 0. The
correlated REs at 30 dB (sigma^2 of 1 LSB, condition number 1,171) agree. An RE with H = 0 leaves
mu = 0, where the reference has no value, so its LLRs are not compared. Without the noise condition
the claim would fail on those noiseless extreme and i.i.d. REs. All of these REs stay in the extreme run of both benches, where the RTL
matches the model bit for bit.

Correlated channels
~~~~~~~~~~~~~~~~~~~

The same script also runs Kronecker channels R^(1/2) W R^(1/2), with the exponential correlation
``R_ij = rho^|i-j|`` at both ends, for rho = 0.5, 0.7, 0.9 and 0.95, every modulation and 20, 25 and
30 dB. Each point runs once with random symbols and once with cancelling ones, x = (s, -s, s, -s),
which leave a small y and so a large top shift. The noise is set from the mean received power of a
random symbol vector. The first row is the channel with 0.25 in every entry and 0.3 on the diagonal,
with QPSK x = (a, -a, a, -a) and a = (1 + j) / sqrt(2), so that H x = 0.05 x. The table pools
modulations and SNRs. "G peak" is the largest magnitude of an entry of G over its 18-bit bound.

===========  ========  ==========  ========  =======  =========  =========  =====  ======  =======  ========
channel      symbols   sign agree  mean err  p99 err  BER fixed  BER float  shift  G peak  held in  held out
===========  ========  ==========  ========  =======  =========  =========  =====  ======  =======  ========
0.25 + 0.05  cancel    1.0000      0.030     1        0.0540     0.0544     5      0.140   0        0
rho 0.5      random    0.9959      0.180     1        0.1189     0.1191     5      0.243   0        0
rho 0.5      cancel    0.9967      0.138     1        0.1153     0.1154     7      0.250   0        0
rho 0.7      random    0.9911      0.421     1        0.1662     0.1656     5      0.315   6        0
rho 0.7      cancel    0.9931      0.293     1        0.1777     0.1773     7      0.281   0        0
rho 0.9      random    0.9635      1.710     62       0.2835     0.2819     6      0.356   21       3
rho 0.9      cancel    0.9705      1.303     62       0.3055     0.3057     7      0.319   7        2
rho 0.95     random    0.9239      3.450     62       0.3535     0.3520     7      0.402   140      11
rho 0.95     cancel    0.9323      2.856     62       0.3741     0.3727     7      0.423   81       12
===========  ========  ==========  ========  =======  =========  =========  =====  ======  =======  ========

The top's shift does not reach the datapath. It reaches 5 on the cancelling channel and 7 on the
correlated ones, but the lane normalises each RE from H and sigma^2 alone (section "Normalisation
and the input shift"), so G stays below 0.43 of its bound in every point and neither G nor z
saturates anywhere. On the cancelling channel every LLR agrees in sign and 99% are within one LSB of
the reference.

The targets for correlated channels cover every row up to rho = 0.9, with both symbol sets: no
result of G, z, the inverse or the filter sums held at a saturation bound while its reference lies
inside its range, and a pooled bit error rate at most 5% above the reference. The i.i.d. rows must
be no worse than release 1.1's. ``make correlated-widths`` judges the study against both and fails
with seven misses:

* met: the pooled bit error rate is within 5% of the reference in every row up to 0.9. The largest
  excess is 0.5% (0.9, random symbols),
* missed: results held with the reference in range, 6 at 0.7 with random symbols (I 2, x 4), 21 at
  0.9 with random symbols (I 4, xp 2, x 15) and 7 at 0.9 with cancelling symbols (I 1, x 6),
* missed: the i.i.d. rows QPSK at 5 and 10 dB, 64-QAM at 20 dB and 256-QAM at 25 dB of the previous
  section.

The rows at 0.95 are reported only. They are 0.4% (random) and 0.4% (cancelling) above the
reference, with 140 and 81 in-range holds. The largest single losses are at 30 dB with rho = 0.95:
QPSK with random symbols (bit error rate 0.184 against 0.153, sign agreement 0.912, and 0.100 against
0.078 at 0.9) and 16-QAM with cancelling symbols (0.297 against 0.277, sign agreement 0.921).

Choice of formats
~~~~~~~~~~~~~~~~~

The formats were chosen on the width study, one change at a time from release 1.1's. The table
gives each set of formats, each with the changes of the rows above it, by the pooled excess of the
bit error rate over the reference and the number of results held with the reference in range.
Each row is ``python3 model/fixed_point_study.py`` (seed 11, 100 REs a point) with that set's
formats in ``model/lane_program.py``: release 1.1's from commit 0a9d697 (with FRAC_X = 13 added, so
that the shadow can read x), set 1 as committed but with the cross entries in Q14, the cross-column
q in Q13 and xp in Q12, set 2 as committed but with xp in Q12, and set 3 as committed. These four
rows ran at commit b4994c4, whose LLR weight had 6 fraction bits. The row of the LLR weight exponent
is commit a715869, without the Gram exponent. The next three rows add the Gram exponent t with the
targets 15 and 14 (xp in Q9), and then xp in Q8 (commit ecb0708). The next two rows are the
pass-loop exponents with 18-bit words (``LOOP_BITS = 18``, so ``SCHUR_TOP`` = 15) and as committed
at 2000993, the next the cross exponents (commit c1191a6), and the last is the present set. We ran
the study again for the rows of a715869, ecb0708 and the last four, and the other rows keep the
figures of their first runs.

===================================  ===========  ===========  ===========  ===========
formats                              0.7 random   0.7 cancel   0.9 random   0.9 cancel
===================================  ===========  ===========  ===========  ===========
release 1.1                          +2.7%, 128   -0.1%, 25    +6.4%, 490   +1.2%, 340
1: W and x Q11, xp Q12               +2.3%, 81    -0.1%, 2     +5.9%, 162   +0.3%, 86
2: X Q15, cross-column q Q14         +1.1%, 80    -0.5%, 2     +3.7%, 160   +1.3%, 86
3: xp Q9                             +1.0%, 44    -0.5%, 0     +3.7%, 31    +1.2%, 34
LLR weight exponent                  +0.7%, 44    -0.4%, 0     +2.6%, 31    +1.2%, 34
Gram exponent t, target 15           +0.4%, 25    -0.4%, 0     +1.5%, 81    -0.2%, 37
Gram exponent t, target 14           +0.5%, 23    -0.2%, 0     +1.4%, 59    +1.1%, 34
Gram exponent t, target 14, xp Q8    +0.5%, 19    -0.1%, 0     +1.5%, 50    +1.1%, 30
Schur exponents, 18-bit pass loop    +0.9%, 0     -0.2%, 0     +0.9%, 41    +0.3%, 7
Schur exponents, 19-bit pass loop    +0.4%, 6     +0.4%, 0     +1.2%, 21    +0.2%, 7
cross exponents                      +0.4%, 6     +0.4%, 0     +0.9%, 21    +0.5%, 7
present: z in Q14                    +0.3%, 6     +0.2%, 0     +0.5%, 21    -0.1%, 7
===================================  ===========  ===========  ===========  ===========

* Set 1 widens the range of W and x from 16 to 64 (Q13 to Q11) and that of xp from 4096 to 2^17
  (Q17 to Q12). In release 1.1's formats W is held in 104 results at 0.9 with random symbols, and x
  and xp then hold behind the wrong inverse. W obeys ``|W_i| <= sqrt(I_ii / p_s)`` with the scaled
  pivot p_s in [1, 4) and I below 8192, so a range near 90 would match the inverse's own. With the
  cross entries in Q14, Q11 is the widest range that keeps the inverse update's output shift,
  FRAC_C + FRAC_W - 16 + c, at 1 or more at the smallest pivot scale c = -8. The set holds none of
  the 36 i.i.d. results that release 1.1 holds and few of the correlated ones, but the excess at 0.9
  stays at 5.9%.
* Set 2 adds a fraction bit to the cross entries X (Q15, so they saturate at 4) and to the Schur
  products q of the cross columns before the reciprocal (Q14). These two groups come from an
  ablation with study scripts that are not kept in the repository (seed 11, 1,200 REs for each
  correlation and symbol set, a draw of their own, in which set 1 is 6.0% above the reference at
  0.9 with random symbols). Computing one group at a time without rounding, saturation kept, gave
  4.2% for the cross entries and 4.8% for the Schur products, and one extra bit on both gave 4.1%
  (two bits 2.5%). The reciprocal, 1/p, the Schur entries and the wide inverse changed nothing
  beyond about 0.5%. The q of the Schur columns stays in Q14, because its output shift, 16 plus the
  pivot exponent (down to -15), would reach 0 in Q15, and the unit needs at least 1. The set meets
  the 5% target at 0.9 and leaves the holds almost as they are.
* Set 3 moves xp to Q9 (2^20). Most of the x holds at 0.9 that set 2 leaves sit behind an xp held
  at 2^17 on noiseless REs, where sigma^2 is quantised to 0 on weak channels at 30 dB and the first
  chain's partial sums reach 3 x 10^5 before they cancel. Against set 2 the in-range holds at 0.9
  go from 160 to 31 (random) and from 86 to 34 (cancelling), and those at 0.5 from 15 to 0. In the
  i.i.d. table the two holds of 64-QAM at 20 dB go, and that row moves from 929 to 930 bit errors.
* The Gram exponent t (section "Normalisation and the input shift") is there for the agreement with
  floating point at sigma^2 of 1 LSB. It moves the in-range holds both ways, from 44 to 23 at 0.7
  (random) but from 31 to 59 at 0.9 (random), and brings two of the four worse i.i.d. rows (16-QAM
  at 15 dB, 256-QAM at 30 dB) back to release 1.1 or better. The holds are on a few near-singular
  REs, where a changed rounding of G moves the inverse's error, so the counts vary from RE to RE and
  not with one format. The target 15 gives 25, 81 and 37 at 0.7 (random) and 0.9 (random and
  cancelling), against 23, 59 and 34 for 14, so the target is 14.
* xp in Q8 (2^21) takes the holds to 19, 50 and 30, with xp held in 4 results at 0.9 instead of 10.
  x in Q10 (range 128) leaves the holds where they are, xp in Q7 gives 19, 45 and 30 with two more
  i.i.d. rows worse than release 1.1, and W in Q12 (range 32) gives 24, 94 and 86. The scaled
  inverse I is not varied, because the static shifts of the filter are set for its Q16.
* The exponents of the pass loop (section "Pass-loop exponents") with 18-bit words meet the
  agreement rule (section "Agreement with floating point", ``make model-agreement`` with that
  model), take the in-range holds at 0.7 with random symbols to 0 and leave 41 at 0.9 with random
  symbols, with three i.i.d. rows worse than release 1.1 (QPSK at 5 and 10 dB, 64-QAM at 20 dB). One
  more bit on every pass-loop word, with the Schur target at bit 16, gives 6, 21 and 7 holds and two
  such rows (QPSK at 5 dB, 64-QAM at 20 dB) (commit 2000993).
* The cross columns, the new inverse entries and the inverse products take exponents from bounds of
  their own (section "Pass-loop exponents"), because a cross update that outgrows the range of a
  fixed exponent of its column is held and turns whole layers to +-31 with wrong signs. The holds
  stay at 6, 21 and 7, the excess at 0.9 with random symbols falls to 0.9%, and QPSK at 10 dB
  becomes a third i.i.d. row worse than release 1.1, by the half error of one LLR that equals its
  rounded reference of 0.
* The matched filter z is in Q14 (range 8), where it was in Q13 (range 16). In the regression RE at
  a condition number of 12,655 of "Agreement with floating point", z's largest part is 1,039 LSB of
  Q13, and a trace of the operation list with one stage exact at a time (not kept in the
  repository) put about 93% of the error of its x into the rounding of z. In Q13 two of its large
  LLRs came out 0 (against +3.64 and -2.98); in Q14 they are +3 and -3. Range 8 covers z for k of 0
  or less: with t > 0 the largest diagonal of G stays below 1, so each z_j stays below 2^(t/2) times
  the norm of y, at most 2^1.5 x 2 sqrt(2) = 8, and with t = 0 below sqrt(3) x 2 sqrt(2). The holds
  stay at 6, 21 and 7, the excess at 0.9 with random symbols falls to 0.5%, and 256-QAM at 25 dB
  becomes a fourth i.i.d. row worse than release 1.1 (1,272.5 against 1,271, reference 1,274.5,
  where Q13 gave 1,265). The format costs no register or accumulator bit. Study runs with model
  edits that are not kept in the repository (seed 11, the same command) gave these alternatives:

  - z in Q15 as a 19-bit word (range 8) has the same three worse i.i.d. rows as Q13, with 64-QAM at
    20 dB at 932.5, and also gives the first drawn RE of "Agreement with floating point" its sign.
    But it makes 13 more word registers 19 bits at 8 multipliers and adds a bit to the accumulators
    of units 3 and 4, and the lane then placed at 55.01%, beyond the floorplan check's two points
    from 53% (run record ``z-format-01``).
  - Q15 with 18 bits (range 4) lies below the bound above.
  - z with an exponent of its own, taken at entry from a bound of the column norm of H times that
    of y and removed in the filter's output shifts, gave 64-QAM at 20 dB 929 and the same three
    worse rows as Q13, but needs a context field and two dynamic shifts of its own in the engine,
    and was not built.

W stays in Q11. Where the inverse update multiplies a cross entry by W, as in every set before the
cross exponents, W's format also bounds that update's output shift, and W in Q10 (range 128) raises
the pooled bit error rate at 0.9 with random symbols to +5.4% and makes four i.i.d. rows worse than
release 1.1. In the present formats the update takes the product of two cross entries formed before
the reciprocal, and W's format bounds no other result.

What remains
~~~~~~~~~~~~

The agreement rule holds on every committed set but three LLRs of the last three regression REs
(section "Agreement with floating point"). The width study misses part of its targets:

* results held with the reference in range: 6 at 0.7 with random symbols, 21 at 0.9 with random
  symbols and 7 at 0.9 with cancelling symbols. They are entries of the scaled inverse, xp and x on
  near-singular REs, where the error of the fixed inverse exceeds the distance of the reference from
  the bound. In the REs whose filter sums are held, the reference estimate reaches only 12.3 at 0.9
  (random) and 5.2 (cancelling), far inside the range of x (64), so those holds of x are errors of
  the inverse and not of x's range,
* the i.i.d. rows QPSK at 5 and 10 dB, 64-QAM at 20 dB and 256-QAM at 25 dB, with 0.5, 0.5, 5 and
  1.5 bit errors more than release 1.1.

At seed 11 seven figures of the study are worse than with the model of commit a715869, which has no
Gram exponent (same command, run again at a715869):

=====================================  ============  =======  =========
figure                                 present       a715869  reference
=====================================  ============  =======  =========
i.i.d. QPSK, 10 dB, bit errors         135.5         135      135
i.i.d. 16-QAM, 10 dB, bit errors       834           832.5    833
i.i.d. 16-QAM, 20 dB, bit errors       259.5         259      258.5
i.i.d. 64-QAM, 25 dB, bit errors       412.5         410.5    412.5
i.i.d. 256-QAM, 25 dB, bit errors      1,272.5       1,267.5  1,274.5
0.7 cancelling, pooled excess          +0.2%         -0.4%
0.95 cancelling, held out of range     12            11
=====================================  ============  =======  =========

In four of them a715869 makes fewer bit errors than the reference (16-QAM at 10 dB, 64-QAM at 25 dB,
256-QAM at 25 dB, and 4,238.5 against 4,256 at 0.7 with cancelling symbols) and in one as many (QPSK
at 10 dB),
so a design equal to the reference would read worse there as well.

The holds change much from one draw to the next. We ran the study with seeds 12, 13 and 14
(``python3 model/fixed_point_study.py --seed N``) on the present formats, at commit 2000993, the
pass-loop exponents without the cross exponents, and at a715869. The in-range holds of the present
formats, of 2000993 and of a715869 are:

====  ================  ================  ================  ================
seed  0.7 random        0.7 cancel        0.9 random        0.9 cancel
====  ================  ================  ================  ================
11    6 / 6 / 44        0 / 0 / 0         21 / 21 / 31      7 / 7 / 34
12    2 / 2 / 0         8 / 8 / 3         19 / 33 / 90      25 / 29 / 79
13    5 / 5 / 4         6 / 6 / 32        75 / 79 / 92      23 / 24 / 47
14    11 / 18 / 0       3 / 3 / 0         24 / 27 / 26      33 / 35 / 77
====  ================  ================  ================  ================

At every seed the pooled bit error rate stays within 5% of the reference up to 0.9, at most +1.1%
in the present formats, +1.2% at 2000993 and +4.3% at a715869. At seed 12 the present formats and
2000993 also hold three results in range in the i.i.d. row 256-QAM at 30 dB, where a715869 holds
none and no seed 11 row holds any. The present formats hold as many results as 2000993 or fewer in
every row at every seed. At 0.9 they hold fewer than a715869 at every seed, where 2000993 held more
at seed 14 with random symbols (27 against 26). At 0.7 they hold more at seeds 12
to 14 with random symbols and at seeds 12 and 14 with cancelling ones. The target of no in-range
hold up to 0.9 is missed at every seed. The i.i.d. rows are judged against release 1.1 at seed 11
only.

The 19-bit operands widen every shared unit's multiplier on the pass loop, the lane's critical path.
With the lane's cell list (section "Outline" of the lane floorplan), the lane placed at 53.3% with
setup -2.4 ps at SS before the clock tree, and the global route's repair brought setup to +0.2 ps
with every hold endpoint at its 15 ps margin (run record ``pass-loop-precision-03``). Both levels
with them and z in Q13 pass sign-off (run ``release-2.0-attempt-6``, lane setup +16.1 ps at SS).
With z in Q14 the lane placed at 54.8% and its sign-off misses setup at SS by 3.2 ps on one
endpoint and slew at SS on eight pins, and the top's global route overflows (run
``release-2.0-attempt-7``).
The registers of the pass-loop exponents (section "Pass-loop exponents") keep the
cross exponents' chain out of the units' shift amounts; run record ``exponent-registers-01`` gives
the lane's timing with them.

Verification
~~~~~~~~~~~~

``tb/lane_engine_tb.sv`` drives ``lane_engine`` with the RE words of ``tests/cases/lane_engine/``,
written by ``model/engine_cases.py``, and compares the tag and LLR word of every result with the
model. It also checks that ``re_take`` comes only with ``re_available`` and ``out_space``, that
results keep the order of the takes, that latency stays within 3T and that results are T apart in
steady state. A corrupted expected word makes the run fail.

The random set holds 400 REs of i.i.d. channels over all modulations. The extreme set holds
290 REs in the groups below. Each group draws from its own generator, so adding a group changes
no other group's REs.

==========================================  ====  ======================================================
group                                       REs   drawn as
==========================================  ====  ======================================================
sigma^2 = 0, rank-one H, y = 0,             45    fixed patterns with random parts
full-scale H, H of a few LSBs
H = 0.25 + d I, cancelling symbols          64    d = 0.05 and 0.02, four symbol patterns, noiseless
                                                  and 30 dB, every modulation
first inverse diagonal saturated            4     noiseless REs kept where the diagonal saturates in
                                                  the last pass at its largest output shift
Kronecker channels                          72    one RE for each point of the correlated table at
                                                  rho = 0.7, 0.9 and 0.95, random and cancelling
                                                  symbols, every modulation, 20, 25 and 30 dB
widened results on and near their bounds    13    search in the model, below
holds seen at the output                    4     search in the model, below
regression                                  6     the first six regression REs of "Agreement with
                                                  floating point"
Gram exponent at both ends of k             8     one part at -2048 and the others small (k = -2,
                                                  t = 3), H of one or two LSBs at sigma^2 = 0
                                                  (k = 9 and 8, t = 0 and 2)
ill-conditioned Kronecker channels          64    the first eight REs above a condition number of
                                                  1,000 of the agreement check's Kronecker cases for
                                                  each modulation and symbol pattern, LLR scale 16
last entry (0, 1) held at output shift 11   4     search in the model, below
cross updates                               6     the cross-update REs of "Agreement with floating
                                                  point", LLR scale 16
==========================================  ====  ======================================================

The Gram exponent group covers a bound that drops the sign bit from the window of a part at -2048
and so gives t = 0 where the model gives 3. An RTL with that fault fails the group with 4
mismatches, and apart from it only the top bench's config run meets such an RE.

The widened results are the new column of each inverse pass, x (18 bits at Q11) and xp (30 bits
at Q8, about 2^21). No closed form puts them on a bound, so the generator draws 3,000 Kronecker
channels at rho = 0.95 and 0.99, random and cancelling symbols, every modulation and 20 to 30 dB,
and runs each through the model. For each result and sign it keeps the first two REs whose value
equals the bound, then the two REs whose largest magnitude comes closest below it. Since the lane
normalises an RE from H and sigma^2 alone, x and xp follow y nearly in proportion, so the closest RE
for each is also scaled up in y in steps of 0.025% and kept at the step that leaves it closest
inside. ``python3 model/engine_cases.py`` writes the committed cases again, byte for byte, and
reports:

* x and xp at both bounds,
* x 7,931 LSB inside its bound after scaling y, and xp 324,109 LSB (0.06%) inside,
* the new column at -2^17 in two draws (``m_3_23``, ``m_4_23``), and 37 and 6 LSB inside 2^17
  (``m_4_03``, ``m_4_13``).

The search takes 2^17 - 1, the bound of an 18-bit word, for the new column, which is a 19-bit word
of the pass loop with the bound 2^18 - 1. So its new-column REs are not chosen at or near the
bound. Over the whole extreme set the model holds no new-column entry at either bound, so no case
drives the new column to its bounds. The only values of the pass loop held there are two inverse
products (``t_4_00``, real part).

In most REs that hold one of these results, x or the LLRs hold as well, so the LLR word would be the
same had the result wrapped instead of holding. A second search (``observed_bound_res``) therefore
keeps an RE only where the LLR word changes when that group of results wraps, two for each of the
new column, x and xp. Four REs serve: two hold x and two xp. The search wraps 18-bit and wide
results only, so a new-column result, which saturates at 19 bits, never changes the LLR word, and
it finds no RE for the new column in 6,000 draws. In the model none of the 72 Kronecker REs holds
a result of G, z, the inverse or the filter sums. Their holds are in the LLRs only.

At 8 multipliers unit 0 has a 47-bit accumulator. Of its operations, only the last pass's entry
(0, 1) (``m_4_01``, real and imaginary) can reach bit 40 of it while the result's width ends there,
which happens at an output shift of 11 when the result holds. No drawn RE does this, so the last
group is built. Column 2 of H is an integer combination of columns 0 and 1, so the third pivot is
clamped and entry (0, 1) leaves the third pass at or near the wide bound. Column 3 lies near the
span of columns 0 and 1, so the last pivot is small but not clamped, and sigma^2 is 0. The
generator keeps an RE where ``m_4_01`` holds at output shift 11 and the LLR word changes when that
result wraps instead. It finds four in 4,819 draws. With bit 40 of unit 0's mask stuck off in a
copy of the RTL, ``lane_engine_tb +case=extreme`` matched the 280 REs ahead of them and the six
after them, and mismatched three of the four (RE 282 matched), for example::

  MISMATCH RE 280: got 10e59 8617e17e18610000000007e10008618617df8618618617e1 expected 10e598617e17e18610000000007e10008618617df861861861861

With Verilator, all 690 REs match bit for bit at 8 multipliers, with and without 30% random
gaps in ``re_available`` and ``out_space`` (``make function-units``, which also runs the queue and
LLR return bench with seeds 1 to 3). Latency is the one in the schedule table and results are 72
cycles apart. The present formats have been run at 8 multipliers only. In Icarus (four-state) at 8
multipliers with 30% gaps both sets passed on the formats of set 1 of "Choice of formats" (W, x and
xp), and have not been run on later formats. On earlier formats a set of 509 REs matched at 8, 9,
10, 11 and 12 multipliers, and the larger counts have not been run on the present formats.

The lane's own testbench sends the extreme set in its run ``+test=extreme``. The top's run
``+test=extreme`` sends, after its own extreme REs, the Kronecker, widened-result and
held-result groups from the same generators in one block for each modulation, then the regression
REs in a block each, four copies of one Kronecker RE whose largest inverse diagonal leads at bit 24
of its wide word, one to each lane (specification, "Surviving mutants"), the six cross-update REs in
a block each, and last four copies of a Kronecker RE whose second cross column leads at bit 16
before pass 3, one to each lane. The top's run does not send the group of the last entry (0, 1), so
only the lane's benches carry it.

``make ci`` on a clean clone at commit 05fe674 (lock, design, bench, coverage and mutants at 8
multipliers) passed every check at both levels:

=====  ====  ======  ========  =============  =================  ==================
level  runs  lines   branches  mutants        control mutants    survivors
=====  ====  ======  ========  =============  =================  ==================
lane   11    99.71%  97.28%    28 of 30       18 of 20           10, 17, 95 and 103
top    10    99.65%  98.06%    26 of 30       19 of 20           3, 14, 17, 28 and 103
=====  ====  ======  ========  =============  =================  ==================

The specification ("Surviving mutants") gives the reason that no port shows each survivor. In
``make function-lane SIGNOFF_JOBS=4`` at commit 4759a17 two branches that bear on the widths were
never reached: the hold of a multiply-accumulate unit in its positive saturation mode, and the
limit of a rounded product in the demapper.

The bench runs from the repository root, for example::

  verilator --binary --timing --top-module lane_engine_tb rtl/mimodet_pkg.sv rtl/lane_schedule_pkg.sv \
    rtl/mimodet_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv rtl/lane_mac.sv rtl/lane_reciprocal.sv \
    rtl/lane_demapper.sv rtl/lane_inverse_exponent.sv rtl/lane_engine.sv tb/lane_engine_tb.sv
  obj_dir/Vlane_engine_tb +case=random +gaps=30
