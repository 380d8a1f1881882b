import numpy as np

import lane_program as lp

# RE WORD FIELDS
H_LSB = 0
Y_LSB = 384
SIGMA_LSB = 480
TAG_LSB = 492
TAG_MASK = (1 << 20) - 1
BITS_PER_SYMBOL = [2, 4, 6, 8]


def signed12(value):
    return lp.to_signed(value, 12)


def pack_re(h, y, sigma2, tag=0):
    """h: 16 (re, im) pairs, entry 4*rx + layer; y: 4 (re, im) pairs; sigma2: 12-bit unsigned."""
    word = 0
    for entry, (re_part, im_part) in enumerate(h):
        word |= ((int(re_part) & 0xFFF) | (int(im_part) & 0xFFF) << 12) << (H_LSB + 24 * entry)
    for rx, (re_part, im_part) in enumerate(y):
        word |= ((int(re_part) & 0xFFF) | (int(im_part) & 0xFFF) << 12) << (Y_LSB + 24 * rx)
    word |= (int(sigma2) & 0xFFF) << SIGMA_LSB
    word |= (int(tag) & TAG_MASK) << TAG_LSB
    return word


def unpack_re(word):
    h = []
    for entry in range(16):
        field = (word >> (H_LSB + 24 * entry)) & 0xFFFFFF
        h.append((signed12(field), signed12(field >> 12)))
    y = []
    for rx in range(4):
        field = (word >> (Y_LSB + 24 * rx)) & 0xFFFFFF
        y.append((signed12(field), signed12(field >> 12)))
    sigma2 = (word >> SIGMA_LSB) & 0xFFF
    tag = (word >> TAG_LSB) & TAG_MASK
    return h, y, sigma2, tag


def make_tag(shift, mods, block_end, scale):
    return (shift & 7) | sum((m & 3) << (3 + 2 * layer) for layer, m in enumerate(mods)) \
        | (block_end & 1) << 11 | (scale & 0xFF) << 12


def unpack_tag(tag):
    shift = tag & 7
    mods = [(tag >> (3 + 2 * layer)) & 3 for layer in range(4)]
    return shift, mods, (tag >> 11) & 1, (tag >> 12) & 0xFF


def scale_shift(y):
    """The top's shift s for a received vector (any layout of its eight signed parts)."""
    parts = np.asarray(y).ravel()
    if np.iscomplexobj(parts):
        parts = np.concatenate([parts.real, parts.imag])
    total = int(np.sum(np.abs(parts.astype(np.int64))))
    if total == 0 or total >= 1 << 13:
        return 0
    shift = 0
    while shift < 7 and total << (shift + 1) < 1 << 14:
        shift += 1
    return shift


def lane_llr_word(llrs):
    word = 0
    for layer in range(4):
        for bit in range(8):
            word |= (int(llrs[layer][bit]) & 0x3F) << (6 * (8 * layer + bit))
    return word


# RE CONTEXT
def context_of(h, sigma2, tag):
    """Per-RE constants formed where the RE enters the engine."""
    magnitude = 0
    for re_part, im_part in h:
        magnitude |= abs(re_part) | abs(im_part)
    if magnitude == 0:
        k_h = lp.K_MAX
    else:
        k_h = max(lp.K_MIN, min(lp.K_MAX, 9 - lp.leading_one(magnitude)))
    k_s = lp.K_MAX if sigma2 == 0 else (10 - lp.leading_one(sigma2)) >> 1
    k = min(k_h, k_s)
    bound = lp.gram_bound(h, sigma2, k)
    t = lp.gram_exponent(bound)
    _, mods, _, scale = unpack_tag(tag)
    context = {"k": k, "t": t, "sigma_s": sigma2 << (2 * k + 4 + t), "sigma": sigma2, "mods": mods,
               "scale": scale, "d1": lp.entry_schur_exponent(bound, t)}
    return context


def operand_value(source, h, y, sigma2, context, values):
    kind = source[0]
    if kind == "reg":
        return values[source[1]]
    if kind == "h":
        return h[source[1]][source[2]] << 6
    if kind == "y":
        return y[source[1]][source[2]] << 6
    if kind == "sigma":
        return sigma2
    if kind == "const":
        return source[1]
    name, layer = source[1], source[2]
    if name == "sigma_s":
        return context["sigma_s"]
    if name == "scale":
        return context["scale"]
    if name == "sqrt_norm":
        return lp.SQRT_NORM[context["mods"][layer]]
    if name == "d2":
        return lp.D2_SCALED[context["mods"][layer]]
    raise KeyError(source)


def run_program(word, trace=False):
    """Executes the lane's operation list on one RE word; returns (llrs 4x8, values, context)."""
    h, y, sigma2, tag = unpack_re(word)
    context = context_of(h, sigma2, tag)
    values = {}

    def operand(source):
        return operand_value(source, h, y, sigma2, context, values)

    for op in lp.PROGRAM:
        if op.kind == "mac":
            values[op.dest] = lp.mac_result(op, operand, context)
        elif op.kind == "recip":
            mantissa, position = lp.recip_result(operand(op.source), lp.recip_floor(op, context))
            values[op.dest] = mantissa
            context[op.slot] = position - op.frac_in
        elif op.kind == "norm" and op.mode == "cross":
            context[op.slot] = lp.cross_norm_result([operand(s) for s in op.sources_list])
        elif op.kind == "norm" and op.phase == "B":
            base = context[op.base] if op.base else 0
            context[op.slot] = lp.schur_norm_result([operand(s) for s in op.sources_list], base)
        elif op.kind == "norm":
            context[op.slot] = lp.norm_result([operand(s) for s in op.sources_list], op.shifts, context)
        else:
            terms = lp.demap_terms(operand(op.source), context["mods"][op.layer])
            for dest, term in zip(op.dests, terms):
                values[dest] = term
    llrs = [[values[lp.llr_dest(layer, bit)] for bit in range(8)] for layer in range(4)]
    return llrs, values, context


def lane_llr(re_word):
    """The 192-bit LLR word of one 512-bit RE word with its tag, bit-true to lane_engine."""
    llrs, _, _ = run_program(int(re_word))
    return lane_llr_word(llrs)


# FLOATING-POINT REFERENCE
def pam_bits(levels):
    """Axis levels (odd integers) and their bits j = 0.. per 3GPP TS 38.211 section 5.1."""
    count = 1 << levels
    table = []
    for code in range(count):
        bits = [(code >> (levels - 1 - j)) & 1 for j in range(levels)]
        amplitude = 1
        for j in reversed(range(1, levels)):
            amplitude = (1 << (levels - j)) - (1 - 2 * bits[j]) * amplitude
        table.append(((1 - 2 * bits[0]) * amplitude, bits))
    return table


def float_llr(h, y, sigma2, mods, scale):
    """Max-log LLRs (before rounding and saturation, in LLR units) from the same integer inputs.

    h: 16 (re, im) pairs, y: 4 pairs, sigma2: 12-bit code, mods: 4 codes, scale: LLR scale code.
    """
    hm = np.array([complex(r, i) for r, i in h]).reshape(4, 4) / 2048.0
    yv = np.array([complex(r, i) for r, i in y]) / 2048.0
    s2 = sigma2 / 2048.0
    gram = hm.conj().T @ hm + s2 * np.eye(4)
    try:
        inverse = np.linalg.inv(gram)
    except np.linalg.LinAlgError:
        inverse = np.linalg.pinv(gram)
    x = inverse @ (hm.conj().T @ yv)
    out = np.zeros((4, 8))
    for layer in range(4):
        e = s2 * inverse[layer, layer].real
        mu = 1.0 - e
        var = e * (1.0 - e)
        levels = lp.BITS_PER_AXIS[mods[layer]]
        d = 1.0 / np.sqrt(lp.NORM[mods[layer]])
        table = pam_bits(levels)
        for axis, value in enumerate((x[layer].real, x[layer].imag)):
            dist = [((value - mu * d * amp) ** 2, bits) for amp, bits in table]
            for j in range(levels):
                d0 = min(dd for dd, bits in dist if bits[j] == 0)
                d1 = min(dd for dd, bits in dist if bits[j] == 1)
                llr = (d1 - d0) / var if var > 0 else np.sign(d1 - d0) * np.inf
                out[layer][2 * j + axis] = llr * scale / 16.0
    return out
