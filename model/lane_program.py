import itertools
import math

import numpy as np

# WORDS AND FORMATS
WORD_BITS = 18
LOOP_BITS = 19              # words of the inversion's pass loop
WIDE_BITS = 30              # scaled inverse entries inside the inversion
ACC_BITS = 64
WIDE_OFFSET = 20            # product offset in the accumulator for operations that shift left
K_MIN = -2                  # H normalisation shift range
K_MAX = 9
GRAM_TOP = 14               # leading one of G's largest diagonal bound after the Gram exponent t
GRAM_WINDOW = 4             # bits of each part of H in that bound
SCHUR_TOP = LOOP_BITS - 3   # leading one of the Schur block's largest diagonal after its exponent
SCHUR_MAX = 14              # largest Schur exponent d
CROSS_TOP = LOOP_BITS - 2   # highest leading one of a pass-loop word
CROSS_MIN = -5              # cross exponents, from the wide inverse's range
CROSS_MAX = 7
HEADROOM_MAX = 15           # measured headroom of a cross column
W_MIN = -2                  # new inverse entries, from the wide inverse's range
W_MAX = 6
PRODUCT_MIN = -13           # inverse products before the reciprocal, update shift at least 1
PRODUCT_MAX = 2

FRAC_S = 15                 # Schur entries and G
FRAC_W = 11                 # new inverse entries, range 64
FRAC_P = 16                 # 1/p of each pass, below 1
FRAC_C = 15                 # scaled cross entries, range 4
FRAC_QS = 14                # Schur products before the reciprocal, Schur column
FRAC_QX = 14                # the same, cross column
FRAC_T = 14                 # inverse products before the reciprocal
FRAC_X = 11                 # MMSE estimate x, range 64
FRAC_Z = 14                 # matched filter z, range 8
FRAC_XP = 8                 # first chain of each filter sum (xp), wide, range 2^21
FRAC_IW = 16                # scaled inverse entries, wide
FRAC_GI = 15                # largest inverse diagonal, normalised
FRAC_E = 16                 # e, mu and reciprocal mantissas
FRAC_SQN = 12               # sqrt(norm) and s
FRAC_U = 11                 # normalised axis value
FRAC_D2 = 21                # d^2 / 16 constants
FRAC_BR = 5                 # demapper distance terms

SAT_WORD = "word"
SAT_LOOP = "loop"
SAT_WIDE = "wide"
SAT_POSITIVE = "positive"
SAT_LLR = "llr"

# RECIPROCAL TABLE
RECIP_INDEX_BITS = 7
RECIP_FRAC_BITS = 10


def recip_tables():
    size = 1 << RECIP_INDEX_BITS
    base = [int(math.floor((1 << 16) * size / (size + i) + 0.5)) for i in range(size + 1)]
    slope = [base[i] - base[i + 1] for i in range(size)]
    return base[:size], slope


RECIP_BASE, RECIP_SLOPE = recip_tables()

# MODULATION CONSTANTS
BITS_PER_AXIS = [1, 2, 3, 4]
NORM = [2.0, 10.0, 42.0, 170.0]
SQRT_NORM = [int(math.floor(math.sqrt(v) * (1 << FRAC_SQN) + 0.5)) for v in NORM]
D2_SCALED = [int(math.floor((1 << FRAC_D2) / (16.0 * v) + 0.5)) for v in NORM]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_one(value):
    return value.bit_length() - 1


# OPERATIONS
class Mac:
    """dest = saturate(((addend << a) + 2^(n-1) + sum(+-a_i b_i << offset)) >> n), where n and a are each
    a static part plus the offset plus a dynamic exponent of the RE"""

    kind = "mac"

    def __init__(self, dest, terms, out_static, out_dyn=None, addend=None, add_static=0, add_dyn=None,
                 offset=0, sat=SAT_WORD, phase="A", group=""):
        self.dest = dest
        self.terms = terms
        self.out_static = out_static
        self.out_dyn = out_dyn
        self.addend = addend
        self.add_static = add_static
        self.add_dyn = add_dyn
        self.offset = offset
        self.sat = sat
        self.phase = phase
        self.group = group
        self.late = False

    def sources(self):
        found = []
        for a, b, _ in self.terms:
            found += [a, b]
        if self.addend is not None:
            found.append(self.addend)
        return found


class Recip:
    """dest = mantissa of 1/max(src, floor) in Q1.16; exponent slot gets leading-one position - frac_in"""

    kind = "recip"

    def __init__(self, dest, source, floor, frac_in, slot, phase, floor_shift=None):
        self.dest = dest
        self.source = source
        self.floor = floor
        self.frac_in = frac_in
        self.slot = slot
        self.phase = phase
        self.group = "recip"
        self.floor_shift = floor_shift      # context slot that lifts the floor to the pivot's exponent

    def sources(self):
        return [self.source]


class Demap:
    """dests[j] = max-log distance term of axis bit j for the layer's modulation"""

    kind = "demap"

    def __init__(self, dests, source, layer, axis):
        self.dests = dests
        self.source = source
        self.layer = layer
        self.axis = axis
        self.phase = "C"
        self.group = "demap"

    def sources(self):
        return [self.source]


def reg(name):
    return ("reg", name)


def h_part(rx, layer, part):
    return ("h", 4 * rx + layer, part)


def y_part(rx, part):
    return ("y", rx, part)


SIGMA = ("sigma",)


def const(value):
    return ("const", value)


def ctx(name, layer=0):
    return ("ctx", name, layer)


def llr_dest(layer, bit):
    return f"llr_{layer}_{bit}"


class Norm:
    """Phase C: exponent slot gets the leading-one position of the largest of the four inverse
    diagonals. Phase B, Schur mode: slot gets the Schur exponent of the pass, the previous one (base)
    plus the headroom of the largest Schur diagonal below SCHUR_TOP. Phase B, cross mode: slot gets
    the headroom of the largest part of a cross column below CROSS_TOP."""

    kind = "norm"

    def __init__(self, sources, shifts, slot, phase="C", base=None, mode=None):
        self.sources_list = sources
        self.shifts = shifts
        self.slot = slot
        self.phase = phase
        self.base = base
        self.mode = mode or ("schur" if phase == "B" else "inverse")
        self.group = "norm"

    def sources(self):
        return list(self.sources_list)


# PHASE A: GRAM MATRIX AND MATCHED FILTER
def build_a(ops):
    for j in range(4):
        terms = []
        for rx in range(4):
            terms.append((h_part(rx, j, 0), h_part(rx, j, 0), False))
            terms.append((h_part(rx, j, 1), h_part(rx, j, 1), False))
        ops.append(Mac(f"g_{j}{j}", terms, 19, "g", addend=SIGMA, add_static=23, phase="A", group=f"g{j}{j}"))
    for i in range(4):
        for j in range(i + 1, 4):
            real = []
            imag = []
            for rx in range(4):
                real.append((h_part(rx, i, 0), h_part(rx, j, 0), False))
                real.append((h_part(rx, i, 1), h_part(rx, j, 1), False))
                imag.append((h_part(rx, i, 0), h_part(rx, j, 1), False))
                imag.append((h_part(rx, i, 1), h_part(rx, j, 0), True))
            ops.append(Mac(f"g_{i}{j}_re", real, 19, "g", phase="A", group=f"g{i}{j}"))
            ops.append(Mac(f"g_{i}{j}_im", imag, 19, "g", phase="A", group=f"g{i}{j}"))
    for j in range(4):
        real = []
        imag = []
        for rx in range(4):
            real.append((h_part(rx, j, 0), y_part(rx, 0), False))
            real.append((h_part(rx, j, 1), y_part(rx, 1), False))
            imag.append((h_part(rx, j, 0), y_part(rx, 1), False))
            imag.append((h_part(rx, j, 1), y_part(rx, 0), True))
        ops.append(Mac(f"z_{j}_re", real, 34 - FRAC_Z, "g", phase="A", group=f"z{j}"))
        ops.append(Mac(f"z_{j}_im", imag, 34 - FRAC_Z, "g", phase="A", group=f"z{j}"))


# PASS-LOOP EXPONENTS
# An exponent is an integer expression over the RE's context: a sum of atoms with coefficients. The
# atoms are the true pivot exponent of pass p (("e", p), the reciprocal's exponent less the Schur
# exponent that its pivot was stored with), its scale ("c", p) = e >> 1, the Schur exponent of pass p
# ("d", p) and the floor of half, the least or the largest of other expressions.
class Expr:
    def __init__(self, terms=None):
        self.terms = {key: value for key, value in (terms or {}).items() if value}

    @staticmethod
    def of(value):
        if isinstance(value, Expr):
            return value
        return Expr({1: value})

    def __add__(self, other):
        other = Expr.of(other)
        terms = dict(self.terms)
        for key, value in other.terms.items():
            terms[key] = terms.get(key, 0) + value
        return Expr(terms)

    __radd__ = __add__

    def __neg__(self):
        return Expr({key: -value for key, value in self.terms.items()})

    def __sub__(self, other):
        return self + (-Expr.of(other))

    def __rsub__(self, other):
        return Expr.of(other) - self

    def __mul__(self, factor):
        return Expr({key: factor * value for key, value in self.terms.items()})

    __rmul__ = __mul__

    def constant(self):
        return self.terms.get(1, 0)

    def variable(self):
        return Expr({key: value for key, value in self.terms.items() if key != 1})

    def key(self):
        return tuple(sorted(self.terms.items(), key=repr))

    # Orders and names follow the terms alone, never an object's address, so that every run of the
    # scheduler writes the same package.
    def __repr__(self):
        return f"Expr({self.key()!r})"

    def __eq__(self, other):
        return isinstance(other, Expr) and self.key() == other.key()

    def __hash__(self):
        return hash(self.key())

    def text(self):
        parts = []
        for key, value in sorted(self.terms.items(), key=lambda item: (item[0] == 1, repr(item[0]))):
            atom = str(abs(value)) if key == 1 else atom_text(key, abs(value))
            parts.append(("-" if value < 0 else "+") + atom)
        text = "".join(parts) or "+0"
        return text[1:] if text[0] == "+" else text


def atom_text(key, factor):
    head = key[0]
    if head in ("e", "c", "d"):
        name = f"{head}{key[1]}"
    elif head in ("h", "x", "w", "t"):
        name = f"{head}{key[1]}{key[2]}"
    elif head == "half":
        name = f"half({key[1].text()})"
    else:
        name = f"{head}({key[1].text()},{key[2].text()})"
    return name if factor == 1 else f"{factor}*{name}"


def atom(head, *args):
    return Expr({(head,) + args: 1})


ZERO = Expr()


def pivot_exponent(p):
    return atom("e", p)


def pivot_scale_of(p):
    return atom("c", p)


def schur_exponent(p):
    return atom("d", p) if p >= 1 else ZERO


def half(value):
    value = Expr.of(value)
    return Expr.of(value.constant() >> 1) if not value.variable().terms else atom("half", value)


def least(a, b):
    a, b = Expr.of(a), Expr.of(b)
    return a if a == b else atom("min", *sorted((a, b), key=lambda e: repr(e.key())))


def largest(a, b):
    a, b = Expr.of(a), Expr.of(b)
    return a if a == b else atom("max", *sorted((a, b), key=lambda e: repr(e.key())))


def schur_slot(context, p):
    return context[f"d{p}"] if p >= 1 else 0


def true_exponent(context, p):
    return context[f"e{p}"] - schur_slot(context, p - 1)


def evaluate(value, context):
    total = 0
    for key, factor in value.terms.items():
        if key == 1:
            total += factor
            continue
        head = key[0]
        if head == "e":
            part = true_exponent(context, key[1])
        elif head == "c":
            part = true_exponent(context, key[1]) >> 1
        elif head == "d":
            part = schur_slot(context, key[1])
        elif head == "h":
            part = context[f"h{key[1]}{key[2]}"]
        elif head in ("x", "w", "t"):
            name = f"{head}{key[1]}{key[2]}"
            if name not in context:
                context[name] = evaluate(RULE_OF[head](key[1], key[2]), context)
            part = context[name]
        elif head == "half":
            part = evaluate(key[1], context) >> 1
        elif head == "min":
            part = min(evaluate(key[1], context), evaluate(key[2], context))
        else:
            part = max(evaluate(key[1], context), evaluate(key[2], context))
        total += factor * part
    return total


def atoms_of(value, free=False):
    """(kind, pass) of every variable that the expression reads. With free, a cross or inverse-entry
    exponent or a headroom is one variable of its own; without, the fields that it is made from."""
    found = set()
    for key in value.terms:
        if key == 1:
            continue
        if key[0] in ("e", "c"):
            found.add(("e", key[1]))
            if key[1] > 1:
                found.add(("d", key[1] - 1))
        elif key[0] == "d":
            found.add(("d", key[1]))
        elif free and key[0] in ("h", "x", "w", "t"):
            found.add(key)
        elif key[0] == "h":
            found.add((f"h{key[1]}", key[2]))
        elif key[0] in ("x", "w", "t"):
            found |= atoms_of(RULE_OF[key[0]](key[1], key[2]))
        else:
            for inner in key[1:]:
                found |= atoms_of(inner, free)
    return found


def fields_of(value):
    return sorted(f"{kind}{p}" for kind, p in atoms_of(value))


def latest_pass(value):
    """Latest pass of a cross or inverse-entry exponent in an expression, 0 for none."""
    latest = 0
    for key in value.terms:
        if key == 1:
            continue
        if key[0] in ("x", "w", "t"):
            latest = max(latest, key[1])
        elif key[0] in ("half", "min", "max"):
            latest = max([latest] + [latest_pass(part) for part in key[1:]])
    return latest


def expand_once(value, latest=None):
    """The expression with each cross or inverse-entry exponent of its latest pass replaced by its
    rule, whose exponents of the pass before stay free like the older ones."""
    if latest is None:
        latest = latest_pass(value)
    total = Expr()
    for key, factor in value.terms.items():
        if key == 1:
            total = total + factor
        elif key[0] in ("x", "w", "t") and key[1] == latest:
            total = total + RULE_OF[key[0]](key[1], key[2]) * factor
        elif key[0] in ("half", "min", "max"):
            inner = [expand_once(part, latest) for part in key[1:]]
            part = half(inner[0]) if key[0] == "half" else (least if key[0] == "min" else largest)(*inner)
            total = total + part * factor
        else:
            total = total + Expr({key: factor})
    return total


# The range of an expression is found by trying every context that it can meet. A true pivot
# exponent lies in [-15, LOOP_BITS - 17 - d of the pass before], since the floor of the reciprocal
# is 1 LSB at the true scale and the stored pivot is a positive word; the Schur exponents never fall
# from pass to pass and stay within [0, SCHUR_MAX]. A cross or inverse-entry exponent is replaced by
# its rule once, and the exponents of the pass before in that rule, like the measured headrooms, take
# every value of their own range.
RANGE_MADE = {}
FREE_RANGE = {"h": (0, HEADROOM_MAX), "x": (CROSS_MIN, CROSS_MAX), "w": (W_MIN, W_MAX),
              "t": (PRODUCT_MIN, PRODUCT_MAX)}


def evaluate_grid(value, context):
    """evaluate() over NumPy arrays of contexts."""
    total = np.zeros(1, dtype=np.int64)
    for key, factor in value.terms.items():
        if key == 1:
            total = total + factor
            continue
        head = key[0]
        if head == "e":
            part = context[f"e{key[1]}"] - context.get(f"d{key[1] - 1}", 0)
        elif head == "c":
            part = (context[f"e{key[1]}"] - context.get(f"d{key[1] - 1}", 0)) >> 1
        elif head == "d":
            part = context[f"d{key[1]}"]
        elif head in ("h", "x", "w", "t"):
            part = context[f"{head}{key[1]}{key[2]}"]
        elif head == "half":
            part = evaluate_grid(key[1], context) >> 1
        elif head == "min":
            part = np.minimum(evaluate_grid(key[1], context), evaluate_grid(key[2], context))
        else:
            part = np.maximum(evaluate_grid(key[1], context), evaluate_grid(key[2], context))
        total = total + factor * part
    return total


def expression_range(value):
    value = Expr.of(value)
    if value in RANGE_MADE:
        return RANGE_MADE[value]
    expanded = expand_once(value)
    used = sorted(atoms_of(expanded, free=True), key=repr)
    d_passes = sorted(key[1] for key in used if key[0] == "d")
    e_passes = sorted(key[1] for key in used if key[0] == "e")
    free = [key for key in used if key[0] in FREE_RANGE]
    low = high = None
    for ds in itertools.combinations_with_replacement(range(SCHUR_MAX + 1), len(d_passes)):
        context = {f"d{p}": d for p, d in zip(d_passes, ds)}
        spans = []
        for p in e_passes:
            top = LOOP_BITS - 2 - FRAC_S - context.get(f"d{p - 1}", 0)
            spans.append(range(-FRAC_S + context.get(f"d{p - 1}", 0), top + 1 + context.get(f"d{p - 1}", 0)))
        axes = [np.arange(FREE_RANGE[key[0]][0], FREE_RANGE[key[0]][1] + 1) for key in free]
        grids = np.meshgrid(*axes, indexing="ij") if axes else []
        for key, grid in zip(free, grids):
            context[f"{key[0]}{key[1]}{key[2]}"] = grid.ravel().astype(np.int64)
        for es in itertools.product(*spans):
            for p, stored in zip(e_passes, es):
                context[f"e{p}"] = stored
            result = evaluate_grid(expanded, context)
            low = int(result.min()) if low is None else min(low, int(result.min()))
            high = int(result.max()) if high is None else max(high, int(result.max()))
    RANGE_MADE[value] = (low, high)
    return RANGE_MADE[value]


FORMULAS = {}
EXPONENTS = {}              # value of the pass loop -> its exponent


def formula(value):
    """Name of the dynamic shift formula of an expression with no constant part, None for zero."""
    value = Expr.of(value)
    if not value.terms:
        return None
    assert value.constant() == 0, value.text()
    name = value.text()
    FORMULAS.setdefault(name, value)
    return name


# Extra fraction bits of each result kind of pass p over its static format. The Schur entries of pass
# p take its Schur exponent d_p, and the products of a Schur column before the reciprocal the one that
# the block was stored with. A new cross entry takes half(d_p + 1) from its own bound. In each later
# pass the entries of a cross column take an exponent from the measured headroom of the column and
# from the growth that the pass allows, and a new inverse entry from the headroom of the row-0 entry
# that it is made from (cross_rule and inverse_entry_rule).
def exponent_rules():
    return {
        "uS": lambda p, s: schur_exponent(p),
        "qS": lambda p, s: schur_exponent(p - 1),
        "nX": lambda p, s: cross_exponent(p, p),
    }


def cross_exponent(q, s):
    """Exponent of the entries of the cross column made in pass s, after pass q."""
    if q == s:
        return half(schur_exponent(s) + SCHUR_TOP - 13)
    return atom("x", q, s)


def growth_bits(q):
    """Bits that a cross column can gain in pass q: each part of an update is at most
    sqrt(2 D_q / p_q) times the largest part of the column, D_q < 2^(2 - d_q) the largest diagonal
    of the block, p_q >= 2^e_q the pivot, so the column grows by at most
    1 + 2^((3 - d_q - e_q) / 2) < 2^(half(3 - d_q - e_q) + 1)."""
    return half(3 - schur_exponent(q) - pivot_exponent(q)) + 1


def cross_rule(q, s):
    """x_qs: the exponent of pass q-1 plus the measured headroom h_qs less the growth, at most the
    exponent that keeps the output shift of the product before the reciprocal at 1."""
    old = cross_exponent(q - 1, s)
    grown = old + atom("h", q, s) - growth_bits(q)
    room = old + pivot_exponent(q) + schur_exponent(q - 1) + 15
    return largest(CROSS_MIN, least(CROSS_MAX, least(grown, room)))


def inverse_entry_rule(q, s):
    """w_qs: a new inverse entry is the row-0 entry times 2^(c - e) at most, so it takes the exponent
    that lifts that entry's headroom to the top of its word."""
    old = cross_exponent(q - 1, s)
    bound = old + atom("h", q, s) + pivot_exponent(q) - pivot_scale_of(q) + 4
    return largest(W_MIN, least(W_MAX, bound))


def inverse_product_rule(q, pair):
    """t_q,ij: the product conj(a_i) a_j 2^-e of two row-0 entries is below 2^(7 - m_i - m_j - e), m the
    exponent that lifts each column's headroom to the top of its word, at most the exponent that keeps
    its own output shift at 1. At PRODUCT_MIN it could hold only a product whose update would carry
    the wide inverse past its range anyway."""
    made_i, made_j = divmod(pair, 10)
    x_i = cross_exponent(q - 1, made_i)
    x_j = cross_exponent(q - 1, made_j)
    bound = x_i + atom("h", q, made_i) + x_j + atom("h", q, made_j) + pivot_exponent(q) + 11 - FRAC_T
    room = x_i + x_j + pivot_exponent(q) + 29 - FRAC_T
    return largest(PRODUCT_MIN, least(PRODUCT_MAX, least(bound, room)))


RULE_OF = {"x": cross_rule, "w": inverse_entry_rule, "t": inverse_product_rule}
RULES = exponent_rules()


# PHASE B: HERMITIAN INVERSE BY CYCLIC VARIABLE RENUMBERING
# Each pass pivots index 0 of the current matrix and renumbers the indices cyclically. Index 0 is
# scaled by 2^-c with c = floor(e/2), e the pivot's true exponent, so that the scaled pivot lies in
# [1, 4). Entries are Schur (S), scaled cross (X), new inverse (W, one word), 1/p (P) or scaled
# inverse (I, wide). Every value of the pass loop carries an exponent, its extra fraction bits
# over the static format of its kind, and every consumer removes it in its own shifts.
def build_b(ops):
    matrix = {}
    kinds_of = {}
    exponent = {}

    def x_of(source):
        return exponent.get(source[1], ZERO) if source[0] == "reg" else ZERO

    def mac(dest, terms, out_static, out_base, want=ZERO, addend=None, add_static=0, add_base=ZERO, **options):
        options.setdefault("sat", SAT_LOOP if LOOP_BITS != WORD_BITS else SAT_WORD)
        operand = [x_of(a) + x_of(b) for a, b, _ in terms]
        assert all(x == operand[0] for x in operand), dest
        operand = operand[0] if operand else ZERO
        want = Expr.of(want)
        # the output shift stays at 1 or more: the result takes fewer extra bits where it would not
        room = out_base + operand - 1 + out_static + options.get("offset", 0)
        if expression_range(room - want)[0] < 0:
            want = least(want, room)
        exponent[dest] = want
        out = out_base + operand - want
        add = add_base + operand - x_of(addend) if addend is not None else ZERO
        ops.append(Mac(dest, terms, out_static + out.constant(), formula(out.variable()), addend=addend,
                       add_static=add_static + add.constant(), add_dyn=formula(add.variable()), **options))

    for i in range(4):
        matrix[(i, i)] = (f"g_{i}{i}", None)
        kinds_of[(i, i)] = "S"
        for j in range(i + 1, 4):
            matrix[(i, j)] = (f"g_{i}{j}_re", f"g_{i}{j}_im")
            kinds_of[(i, j)] = "S"
    kinds = ["S"] * 4
    made = [None] * 4           # pass that made each index's cross column
    for p in range(1, 5):
        schur = kinds.count("S")
        # the Schur exponent of pass 1 comes with t from the Gram bound
        if p > 1:
            ops.append(Norm([reg(matrix[(i, i)][0]) for i in range(schur)], [0] * schur, f"d{p}", phase="B",
                            base=f"d{p - 1}"))
        # headroom of each cross column, over its parts in the Schur rows
        for j in range(schur, 4):
            parts = [reg(name) for i in range(schur) for name in matrix[(i, j)] if name is not None]
            ops.append(Norm(parts, [0] * len(parts), f"h{p}{made[j]}", phase="B", mode="cross"))
        ops.append(Recip(f"r_{p}", reg(matrix[(0, 0)][0]), "sigma", FRAC_S, f"e{p}", "B",
                         floor_shift=f"d{p - 1}" if p > 1 else None))
        rm = reg(f"r_{p}")
        e = pivot_exponent(p)
        c = pivot_scale_of(p)
        new = {}
        new_kinds = {}

        # new last column, from row 0 scaled by 2^-c and divided by the scaled pivot
        for i in range(3):
            a_re, a_im = matrix[(0, i + 1)]
            tag = f"{p}_{i}3"
            if kinds[i + 1] == "S":
                want = RULES["nX"](p, None)
                mac(f"m_{tag}_re", [(reg(a_re), rm, False)], 31 - FRAC_C, e - c, want, phase="B", group=f"n{i}")
                mac(f"m_{tag}_im", [(reg(a_im), rm, True)], 31 - FRAC_C, e - c, want, phase="B", group=f"n{i}")
                new_kinds[(i, 3)] = "X"
            else:
                want = atom("w", p, made[i + 1])
                mac(f"m_{tag}_re", [(reg(a_re), rm, True)], FRAC_C + 16 - FRAC_W, e - c, want, phase="B",
                    group=f"n{i}")
                mac(f"m_{tag}_im", [(reg(a_im), rm, False)], FRAC_C + 16 - FRAC_W, e - c, want, phase="B",
                    group=f"n{i}")
                new_kinds[(i, 3)] = "W"
            new[(i, 3)] = (f"m_{tag}_re", f"m_{tag}_im")
        # 1/p below 1 takes a format of its own, the mantissa times 2 so that the output shift is 1 or more
        mac(f"m_{p}_33", [(rm, const(2), False)], 17 - FRAC_P, e - 2 * c, phase="B", group="n3")
        new[(3, 3)] = (f"m_{p}_33", None)
        new_kinds[(3, 3)] = "P"

        for i in range(3):
            for j in range(i, 3):
                row_kind = kinds[i + 1]
                col_kind = kinds[j + 1]
                a_re, a_im = matrix[(0, i + 1)]
                b_re, b_im = matrix[(0, j + 1)]
                old = matrix[(i + 1, j + 1)]
                old_kind = kinds_of[(i + 1, j + 1)]
                tag = f"{p}_{i}{j}"
                parts = ["re"] if i == j else ["re", "im"]
                names = []
                if row_kind == "S":
                    # Schur or cross update: product before the reciprocal, then by the reciprocal
                    q_fmt = "S" if col_kind == "S" else "X"
                    b_frac = FRAC_S if col_kind == "S" else FRAC_C
                    q_frac = FRAC_QS if col_kind == "S" else FRAC_QX
                    q_static = FRAC_S + b_frac - q_frac
                    u_static = q_frac + 16 - b_frac
                    if q_fmt == "S":
                        q_want = RULES["qS"](p, None)
                        u_want = RULES["uS"](p, None)
                    else:
                        q_want = u_want = cross_exponent(p, made[j + 1])
                    for part in parts:
                        if part == "re":
                            terms = [(reg(a_re), reg(b_re), False), (reg(a_im), reg(b_im), False)]
                        else:
                            terms = [(reg(a_re), reg(b_im), False), (reg(a_im), reg(b_re), True)]
                        q_name = f"q_{tag}_{part}"
                        mac(q_name, terms, q_static, e, q_want, phase="B", group=f"q{i}{j}")
                        dest = f"m_{tag}_{part}"
                        source = old[0] if part == "re" else old[1]
                        mac(dest, [(reg(q_name), rm, True)], u_static, ZERO, u_want, addend=reg(source),
                            add_static=u_static, phase="B", group=f"u{i}{j}")
                        names.append(dest)
                    new_kinds[(i, j)] = q_fmt
                else:
                    # inverse update: I + conj(a_i) a_j r 2^-e, with the product of the two row-0 entries
                    # formed before the reciprocal like a Schur product
                    x_i = x_of(reg(a_re))
                    x_j = x_of(reg(b_re))
                    t_want = atom("t", p, 10 * made[i + 1] + made[j + 1])
                    add_static = FRAC_T + FRAC_IW - {"I": FRAC_IW, "W": FRAC_W, "P": FRAC_P}[old_kind]
                    for part in parts:
                        if part == "re":
                            terms = [(reg(a_re), reg(b_re), False), (reg(a_im), reg(b_im), False)]
                        else:
                            terms = [(reg(a_re), reg(b_im), False), (reg(a_im), reg(b_re), True)]
                        t_name = f"t_{tag}_{part}"
                        mac(t_name, terms, 2 * FRAC_C - FRAC_T, e, t_want, phase="B", group=f"t{i}{j}")
                        dest = f"m_{tag}_{part}"
                        source = old[0] if part == "re" else old[1]
                        mac(dest, [(reg(t_name), rm, False)], FRAC_T + 16 - FRAC_IW, ZERO, addend=reg(source),
                            add_static=add_static, sat=SAT_WIDE, phase="B", group=f"i{i}{j}")
                        names.append(dest)
                    new_kinds[(i, j)] = "I"
                new[(i, j)] = (names[0], names[1] if len(names) > 1 else None)
        matrix = new
        kinds_of = new_kinds
        kinds = kinds[1:] + ["I"]
        made = made[1:] + [p]
    return matrix, kinds_of, exponent


# PHASE C: FILTER, GAIN, DEMAPPER
def build_c(ops, inverse, kinds_of, exponent):
    wide_shift = {"I": 0, "W": FRAC_IW - FRAC_W, "P": FRAC_IW - FRAC_P}
    ops.append(Norm([reg(inverse[(i, i)][0]) for i in range(4)],
                    [wide_shift[kinds_of[(i, i)]] for i in range(4)], "en"))

    # unscaled inverse, normalised so that its largest diagonal lies in [2^15, 2^16)
    narrow = {}
    for key, names in inverse.items():
        parts = []
        for part, name in zip(("re", "im"), names):
            if name is None:
                continue
            dest = f"gi_{key[0]}{key[1]}_{part}"
            lift = -exponent.get(name, ZERO)
            ops.append(Mac(dest, [], -FRAC_GI, f"nw{key[0]}{key[1]}", addend=reg(name),
                           add_static=wide_shift[kinds_of[key]] + lift.constant(), add_dyn=formula(lift.variable()),
                           offset=WIDE_OFFSET, phase="C", group=f"gi{key[0]}{key[1]}"))
            parts.append(dest)
        narrow[key] = (parts[0], parts[1] if len(parts) > 1 else None)

    # z is copied once on its way to the filter, so that no word is held longer than an interval
    for j in range(4):
        for part in ("re", "im"):
            move = Mac(f"zm_{j}_{part}", [], 1, addend=reg(f"z_{j}_{part}"), add_static=1, phase="C",
                       group=f"zm{j}")
            move.late = True
            ops.append(move)

    for i in range(4):
        real = []
        imag = []
        for j in range(4):
            zr = reg(f"zm_{j}_re")
            zi = reg(f"zm_{j}_im")
            if i == j:
                g = reg(narrow[(i, i)][0])
                real.append((g, zr, False))
                imag.append((g, zi, False))
                continue
            entry = narrow[(min(i, j), max(i, j))]
            g_re = reg(entry[0])
            g_im = reg(entry[1])
            conj = i > j
            real.append((g_re, zr, False))
            real.append((g_im, zi, not conj))
            imag.append((g_re, zi, False))
            imag.append((g_im, zr, conj))
        # each sum is split in two chains, the first kept wide with four more fraction bits
        for part, terms in (("re", real), ("im", imag)):
            ops.append(Mac(f"xp_{i}_{part}", terms[:4], 27 + FRAC_Z - FRAC_XP, "xn", offset=WIDE_OFFSET, sat=SAT_WIDE,
                           phase="C", group=f"x{i}"))
            ops.append(Mac(f"x_{i}_{part}", terms[4:], 31 + FRAC_Z - FRAC_X, "xn", addend=reg(f"xp_{i}_{part}"), add_static=27 + FRAC_Z - FRAC_XP,
                           add_dyn="xn", offset=WIDE_OFFSET, phase="C", group=f"x{i}"))
    for i in range(4):
        diag = reg(narrow[(i, i)][0])
        ops.append(Mac(f"e_{i}", [(ctx("sigma_s"), diag, False)], 30, "xn", offset=WIDE_OFFSET,
                       phase="C", group=f"e{i}"))
        ops.append(Mac(f"mu_{i}", [(reg(f"e_{i}"), const(2), True)], 1, addend=const(1 << FRAC_E),
                       add_static=1, sat=SAT_POSITIVE, phase="C", group=f"e{i}"))
        ops.append(Recip(f"rmu_{i}", reg(f"mu_{i}"), "one", FRAC_E, f"mu{i}", "C"))
        ops.append(Recip(f"re_{i}", reg(f"e_{i}"), "one", FRAC_E, f"ee{i}", "C"))
        ops.append(Mac(f"s_{i}", [(reg(f"rmu_{i}"), ctx("sqrt_norm", i), False)], 16, phase="C",
                       group=f"s{i}"))
        ops.append(Mac(f"lp_{i}", [(reg(f"mu_{i}"), reg(f"re_{i}"), False)], 17, f"u{i}", phase="C",
                       group=f"l{i}"))
        scale = Mac(f"sd_{i}", [(ctx("scale"), ctx("d2", i), False)], 8, phase="C", group=f"l{i}")
        scale.late = True
        ops.append(scale)
        ops.append(Mac(f"lam_{i}", [(reg(f"lp_{i}"), reg(f"sd_{i}"), False)], 15, phase="C",
                       group=f"l{i}"))
        for axis, part in enumerate(("re", "im")):
            ops.append(Mac(f"u_{i}_{part}", [(reg(f"x_{i}_{part}"), reg(f"s_{i}"), False)], 14 - 13 + FRAC_X, f"u{i}",
                           offset=WIDE_OFFSET, phase="C", group=f"u{i}"))
            dests = [f"br_{i}_{2 * j + axis}" for j in range(4)]
            ops.append(Demap(dests, reg(f"u_{i}_{part}"), i, axis))
            for j in range(4):
                bit = 2 * j + axis
                ops.append(Mac(llr_dest(i, bit), [(reg(f"br_{i}_{bit}"), reg(f"lam_{i}"), False)], 18, f"l{i}",
                               sat=SAT_LLR, phase="C", group=f"llr{i}"))


# The scheduler places exactly these operations and the model executes them in list order, so the
# engine and the model compute the same integers.
def build_program():
    ops = []
    build_a(ops)
    FORMULAS.clear()
    inverse, kinds_of, exponent = build_b(ops)
    EXPONENTS.clear()
    EXPONENTS.update(exponent)
    build_c(ops, inverse, kinds_of, exponent)
    return ops


PROGRAM = build_program()

# DYNAMIC SHIFTS
# Every name is a small integer computed from the RE's context: k and t from phase A, the pass-loop
# formulas over the pivot exponents e1..e4 and the Schur exponents d1..d4 of phase B, and the gain
# and error exponents from phase C.


def pivot_scale(context, index):
    return true_exponent(context, index) >> 1


def dyn_value(name, context):
    if name is None:
        return 0
    if name in FORMULAS:
        return evaluate(FORMULAS[name], context)
    if name == "g":
        return -2 * context["k"] - context["t"]
    if name == "xn":
        return -context["en"]
    head = name.rstrip("0123456789")
    index = int(name[len(head):])
    if head == "nw":
        i, j = divmod(index, 10)
        return context["en"] + pivot_scale(context, i + 1) + pivot_scale(context, j + 1)
    if head == "u":
        return context[f"mu{index}"]
    if head == "l":
        return context[f"ee{index}"] - context[f"mu{index}"]
    raise KeyError(name)


DYN_NAMES = ["g"] + list(FORMULAS) + ["xn"] + [f"nw{i}{j}" for i in range(4) for j in range(i, 4)] \
    + [f"{h}{i}" for i in range(4) for h in ("u", "l")]


# GRAM EXPONENT
# t lifts G, z and sigma^2 by 2^t so that G's largest diagonal leads at bit GRAM_TOP or just below.
# Each part of H is bounded by (v + 1) 2^w, v its GRAM_WINDOW bits in the window w that k gives, with
# ones shifted in below a part smaller than the window; a negative part is taken as its complement,
# which the + 1 covers. So the bound is at or above every exact diagonal at the k scale.
def gram_bound(h, sigma2, k):
    """Largest column bound of G's diagonal at the k scale; h: 16 (re, im) pairs, entry 4*rx + layer."""
    fill = (1 << (GRAM_WINDOW - 1)) - 1
    largest = 0
    for layer in range(4):
        total = 0
        for rx in range(4):
            for part in h[4 * rx + layer]:
                folded = part if part >= 0 else ~part
                window = ((folded << (GRAM_WINDOW - 1)) | fill) >> (9 - k)
                total += (window + 1) ** 2
        largest = max(largest, (total << (13 - 2 * GRAM_WINDOW)) + (sigma2 << (2 * k + 4)))
    return largest


def gram_exponent(bound):
    return max(0, GRAM_TOP - leading_one(bound))


def entry_schur_exponent(bound, t):
    """Headroom of G's largest diagonal below SCHUR_TOP from its bound, lifted by t."""
    return max(0, min(SCHUR_MAX, SCHUR_TOP - leading_one(bound) - t))


# UNITS
def saturate(value, mode):
    if mode == SAT_LLR:
        return max(-31, min(31, value))
    bits = {SAT_WIDE: WIDE_BITS, SAT_LOOP: LOOP_BITS}.get(mode, WORD_BITS)
    high = (1 << (bits - 1)) - 1
    low = 1 if mode == SAT_POSITIVE else -(1 << (bits - 1))
    return max(low, min(high, value))


def mac_result(op, operand, context):
    shift = op.out_static + op.offset + dyn_value(op.out_dyn, context)
    add_shift = op.add_static + op.offset + dyn_value(op.add_dyn, context)
    assert 1 <= shift < ACC_BITS, (op.dest, shift)
    acc = 1 << (shift - 1)
    if op.addend is not None:
        assert 0 <= add_shift < ACC_BITS, (op.dest, add_shift)
        acc += operand(op.addend) << add_shift
    for a, b, negate in op.terms:
        product = operand(a) * operand(b)
        acc += (-product if negate else product) << op.offset
    acc = to_signed(acc, ACC_BITS)
    return saturate(acc >> shift, op.sat)


def recip_result(value, floor):
    """Returns (mantissa in Q1.16, leading-one position of the clamped input)."""
    value = max(value, floor)
    position = leading_one(value)
    width = RECIP_INDEX_BITS + RECIP_FRAC_BITS
    aligned = value << (width - position) if position <= width else value >> (position - width)
    normal = aligned & ((1 << width) - 1)
    index = normal >> RECIP_FRAC_BITS
    fraction = normal & ((1 << RECIP_FRAC_BITS) - 1)
    product = RECIP_SLOPE[index] * fraction + (1 << (RECIP_FRAC_BITS - 1))
    return RECIP_BASE[index] - (product >> RECIP_FRAC_BITS), position


def cross_norm_result(values):
    """Headroom of the largest part of a cross column below CROSS_TOP."""
    position = max(max(leading_one(abs(value)), 0) for value in values)
    return min(HEADROOM_MAX, max(0, CROSS_TOP - position))


def schur_norm_result(values, base):
    """Schur exponent of a pass: the one before it plus the headroom of the largest diagonal."""
    position = max(max(leading_one(abs(value)), 0) for value in values)
    return min(SCHUR_MAX, base + max(0, SCHUR_TOP - position))


def recip_floor(op, context):
    if op.floor != "sigma":
        return 1
    floor = max(context["sigma_s"], 1) << (context[op.floor_shift] if op.floor_shift else 0)
    return min(floor, (1 << (LOOP_BITS - 1)) - 1)


def norm_result(values, shifts, context):
    """Largest leading-one position of the unscaled inverse diagonals, in wide units."""
    best = None
    for index, (value, shift) in enumerate(zip(values, shifts)):
        position = max(leading_one(abs(value) << shift), 0) - 2 * pivot_scale(context, index + 1)
        best = position if best is None else max(best, position)
    return best


def demap_terms(u, modulation):
    """Distance terms of the four axis bits of a PAM axis, in units of 2^-FRAC_BR."""
    levels = BITS_PER_AXIS[modulation]
    top = (1 << levels) - 1
    nearest = ((u >> (FRAC_U + 1)) << 1) + 1
    nearest = max(-top, min(top, nearest))
    magnitude = abs(u)
    folded = abs(nearest)
    terms = []
    for j in range(4):
        if j >= levels:
            terms.append(0)
            continue
        if j == 0:
            boundary = 0
            bit = int(nearest < 0)
        else:
            step = 1 << (levels - j)
            bit = int(folded > step)
            folded = abs(folded - step)
            boundary = min((2 * (magnitude >> (FRAC_U + levels - j + 1)) + 1) * step, (1 << levels) - step)
            if nearest < 0:
                boundary = -boundary
        opposite = boundary - 1 if nearest > boundary else boundary + 1
        total = 2 * u - ((nearest + opposite) << FRAC_U)
        value = (nearest - opposite) * total
        value = (value + (1 << (FRAC_U - FRAC_BR - 1))) >> (FRAC_U - FRAC_BR)
        value = min(value, (1 << (WORD_BITS - 1)) - 1)
        terms.append(-value if bit else value)
    return terms
