#!/usr/bin/env python3

import argparse
import json

import numpy as np

import engine_cases
import lane_program as lp
import mimodet_model as model

POINTS = [(0, 0.0), (0, 5.0), (0, 10.0), (1, 10.0), (1, 15.0), (1, 20.0), (2, 15.0), (2, 20.0), (2, 25.0),
          (3, 20.0), (3, 25.0), (3, 28.0), (3, 30.0)]
NAMES = ["QPSK", "16-QAM", "64-QAM", "256-QAM"]

# CORRELATED CHANNELS
# Kronecker channels with the exponential correlation rho^|i-j| at both ends, with random symbols
# and with cancelling ones (s, -s, s, -s), which leave a small received vector and a large top shift.
CORRELATIONS = [0.5, 0.7, 0.9, 0.95]
CORRELATED_SNR = [20.0, 25.0, 30.0]

# Results of these groups hold G, z, the inverse and the filter sums, so a saturation there means
# that a width is short. The others limit magnitudes by design. Group w is the new last column of
# each inverse pass, m the other inverse entries.
WIDTH_GROUPS = ["g", "z", "q", "w", "m", "gi", "zm", "xp", "x", "e"]


def transmitted_bits(rng, modulation):
    levels = lp.BITS_PER_AXIS[modulation]
    table = model.pam_bits(levels)
    codes = rng.integers(0, 1 << levels, size=2)
    return symbol(modulation, table[codes[0]][0], table[codes[1]][0])


def symbol(modulation, real, imag):
    """The symbol of two axis levels and its bits in the layer's LLR order."""
    levels = lp.BITS_PER_AXIS[modulation]
    bits_of = {amplitude: bits for amplitude, bits in model.pam_bits(levels)}
    bits = [0] * 8
    for j in range(levels):
        bits[2 * j] = bits_of[real][j]
        bits[2 * j + 1] = bits_of[imag][j]
    return complex(real, imag) / np.sqrt(lp.NORM[modulation]), bits


def negated(modulation, sent):
    value = sent[0] * np.sqrt(lp.NORM[modulation])
    return symbol(modulation, -int(round(value.real)), -int(round(value.imag)))


def quantized(h, y, noise):
    hq = [(int(a), int(b)) for a, b in zip(engine_cases.quantize(h.real).ravel(),
                                           engine_cases.quantize(h.imag).ravel())]
    yq = [(int(a), int(b)) for a, b in zip(engine_cases.quantize(y.real), engine_cases.quantize(y.imag))]
    return hq, yq, int(np.clip(round(noise * 2048.0), 0, 4095))


def received(rng, h, sent, snr_db):
    """y = H x + n, with the noise set by the mean received power of a random symbol vector."""
    noise = float(np.mean(np.sum(np.abs(h) ** 2, axis=1))) / 10.0 ** (snr_db / 10.0)
    y = h @ np.array([s[0] for s in sent])
    return y + np.sqrt(noise / 2.0) * (rng.normal(size=4) + 1j * rng.normal(size=4)), noise


def correlation_root(rho):
    index = np.arange(4)
    values, vectors = np.linalg.eigh(rho ** np.abs(index[:, None] - index[None, :]))
    return vectors @ np.diag(np.sqrt(values)) @ vectors.T


def correlated_channel(rng, modulation, snr_db, rho, cancelling):
    amplitude = float(np.exp(rng.uniform(np.log(0.05), np.log(0.35))))
    white = (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) / np.sqrt(2.0)
    root = correlation_root(rho)
    h = amplitude * root @ white @ root
    first = transmitted_bits(rng, modulation)
    if cancelling:
        sent = [first, negated(modulation, first), first, negated(modulation, first)]
    else:
        sent = [first] + [transmitted_bits(rng, modulation) for _ in range(3)]
    y, noise = received(rng, h, sent, snr_db)
    return (*quantized(h, y, noise), [s[1] for s in sent])


def review_channel(rng, snr_db):
    """QPSK on H = 0.25 everywhere plus 0.05 on the diagonal with x = (a, -a, a, -a),
    a = (1 + j) / sqrt(2), so that H x = 0.05 x."""
    h = np.full((4, 4), 0.25, dtype=complex) + 0.05 * np.eye(4)
    first = symbol(0, 1, 1)
    sent = [first, negated(0, first), first, negated(0, first)]
    y, noise = received(rng, h, sent, snr_db)
    return (*quantized(h, y, noise), [s[1] for s in sent])


def channel(rng, modulation, snr_db):
    amplitude = float(np.exp(rng.uniform(np.log(0.05), np.log(0.35))))
    h = amplitude * (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) / np.sqrt(2.0)
    sent = [transmitted_bits(rng, modulation) for _ in range(4)]
    noise = 4.0 * amplitude * amplitude / 10.0 ** (snr_db / 10.0)
    y = h @ np.array([s[0] for s in sent])
    y = y + np.sqrt(noise / 2.0) * (rng.normal(size=4) + 1j * rng.normal(size=4))
    return (*quantized(h, y, noise), [s[1] for s in sent])


def reference_estimate(h, y, sigma2):
    """Largest real or imaginary part of the double-precision MMSE estimate."""
    hm = np.array([complex(a, b) for a, b in h]).reshape(4, 4) / 2048.0
    yv = np.array([complex(a, b) for a, b in y]) / 2048.0
    gram = hm.conj().T @ hm + sigma2 / 2048.0 * np.eye(4)
    x = np.linalg.lstsq(gram, hm.conj().T @ yv, rcond=None)[0]
    return float(np.max(np.abs(np.concatenate([x.real, x.imag]))))


def double_precision(h, y, sigma2):
    """x and e of the double-precision detector, as float_llr forms them."""
    hm = np.array([complex(a, b) for a, b in h]).reshape(4, 4) / 2048.0
    yv = np.array([complex(a, b) for a, b in y]) / 2048.0
    inverse = np.linalg.inv(hm.conj().T @ hm + sigma2 / 2048.0 * np.eye(4))
    return inverse @ (hm.conj().T @ yv), sigma2 / 2048.0 * np.real(np.diag(inverse))


def integer_llr(value):
    if not np.isfinite(value):
        return int(np.sign(value)) * 31
    return int(np.clip(np.round(value), -31, 31))


def decision_error(llr, bit):
    if llr == 0:
        return 0.5
    return float((llr < 0) != (bit == 1))


def compare(h, y, sigma2, mods, scale=16):
    tag = model.make_tag(model.scale_shift([v for pair in y for v in pair]), mods, 0, scale)
    llrs, _, context = model.run_program(model.pack_re(h, y, sigma2, tag))
    with np.errstate(all="ignore"):
        reference = model.float_llr(h, y, sigma2, mods, scale)
    pairs = []
    for layer in range(4):
        for bit in range(2 * lp.BITS_PER_AXIS[mods[layer]]):
            pairs.append((layer, bit, llrs[layer][bit], reference[layer][bit]))
    return pairs, context


def study_point(rng, modulation, snr_db, count, make=None):
    make = make or (lambda: channel(rng, modulation, snr_db))
    agree = total = 0
    errors = []
    shifts = []
    fixed_errors = float_errors = bits = 0.0
    census = Census()
    for _ in range(count):
        h, y, sigma2, sent = make()
        shifts.append(model.scale_shift([v for pair in y for v in pair]))
        held = census.counts.get("x", 0) + census.counts.get("xp", 0)
        with census:
            pairs, context = compare(h, y, sigma2, [modulation] * 4)
        shadow = shadow_run(h, y, sigma2, context)
        census.judge(shadow)
        census.compare_shadow(shadow, *double_precision(h, y, sigma2))
        if census.counts.get("x", 0) + census.counts.get("xp", 0) > held:
            census.x_reference = max(census.x_reference, reference_estimate(h, y, sigma2))
        for layer, bit, fixed, reference in pairs:
            rounded = integer_llr(reference)
            if rounded != 0:
                total += 1
                agree += (fixed > 0) == (rounded > 0) and fixed != 0
            errors.append(abs(fixed - rounded))
            fixed_errors += decision_error(fixed, sent[layer][bit])
            float_errors += decision_error(rounded, sent[layer][bit])
            bits += 1
    return summary([(agree, total, errors, fixed_errors, float_errors, bits, max(shifts), census)])


def summary(parts):
    """Figures of one point, or of several pooled."""
    agree = sum(part[0] for part in parts)
    total = sum(part[1] for part in parts)
    errors = [error for part in parts for error in part[2]]
    bits = sum(part[5] for part in parts)
    census = Census()
    for part in parts:
        census.g_peak = max(census.g_peak, part[7].g_peak)
        census.x_reference = max(census.x_reference, part[7].x_reference)
        census.shadow_error = max(census.shadow_error, part[7].shadow_error)
        for mine, theirs in ((census.counts, part[7].counts), (census.inside, part[7].inside),
                             (census.outside, part[7].outside)):
            for key, count in theirs.items():
                mine[key] = mine.get(key, 0) + count
    return {"agree": agree / max(total, 1), "mean_error": float(np.mean(errors)),
            "p99_error": float(np.percentile(errors, 99)), "fixed_errors": sum(part[3] for part in parts),
            "float_errors": sum(part[4] for part in parts), "bits": bits,
            "ber_fixed": sum(part[3] for part in parts) / bits, "ber_float": sum(part[4] for part in parts) / bits,
            "shift": max(part[6] for part in parts), "census": census, "parts": parts}


def group_of(name):
    parts = name.split("_")
    if parts[0] == "m" and len(parts) > 2 and parts[2].endswith("3"):
        return "w"
    return parts[0]


# RESULT KINDS
# The inverse's entries by their format: Schur entries S, scaled cross entries X, the new column W
# of a pass whose row 0 is already an inverse row, 1/p and the wide scaled inverse I. In pass p the
# indices below 5 - p are still Schur indices.
KINDS = ["G", "z", "q", "t", "S", "X", "W", "1/p", "I", "gi", "xp", "x", "e"]


def kind_of(op):
    head = op.dest.split("_")[0]
    if head in ("g", "z", "zm"):
        return "G" if head == "g" else "z"
    if head != "m":
        return head
    _, p, tag, *_ = op.dest.split("_")
    schur = 5 - int(p)
    if tag == "33":
        return "1/p"
    if op.sat == lp.SAT_WIDE:
        return "I"
    if tag[1] == "3":
        return "X" if int(tag[0]) + 1 < schur else "W"
    return "S" if int(tag[1]) + 1 < schur else "X"


# DOUBLE-PRECISION SHADOW
# The operation list again without rounding or saturation, with the fixed run's k and dynamic
# exponents, so that every result has a reference value in its own units. A reciprocal keeps the
# fixed run's exponent and takes the exact quotient for its mantissa. The pivot is clamped to sigma^2
# only, which no exact pivot is below. The engine's floor of 1 LSB at sigma^2 = 0 would change the
# result where the exact last pivot lies under 1 LSB.
def shadow_run(h, y, sigma2, context):
    values = {}

    def operand(source):
        if source[0] == "reg":
            return values[source[1]]
        return float(model.operand_value(source, h, y, sigma2, context, values))

    for op in lp.PROGRAM:
        if op.kind == "mac":
            if any(source[0] == "reg" and source[1] not in values for source in op.sources()):
                continue
            shift = op.out_static + op.offset + lp.dyn_value(op.out_dyn, context)
            total = 0.0
            if op.addend is not None:
                total += operand(op.addend) * 2.0 ** (op.add_static + op.offset + lp.dyn_value(op.add_dyn, context))
            for a, b, negate in op.terms:
                product = operand(a) * operand(b)
                total += (-product if negate else product) * 2.0 ** op.offset
            values[op.dest] = total / 2.0 ** shift
        elif op.kind == "recip":
            lift = 2.0 ** context[op.floor_shift] if op.floor_shift else 1.0
            floor = max(context["sigma_s"] * lift, np.finfo(float).tiny) if op.floor == "sigma" else 1
            position = context[op.slot] + op.frac_in
            values[op.dest] = 2.0 ** (16 + position) / max(operand(op.source), floor)
    return values


def result_range(op):
    bits = {lp.SAT_WIDE: lp.WIDE_BITS, lp.SAT_LOOP: lp.LOOP_BITS}.get(op.sat, lp.WORD_BITS)
    low = 1 if op.sat == lp.SAT_POSITIVE else -(1 << (bits - 1))
    return low, (1 << (bits - 1)) - 1


OPERATIONS = {op.dest: op for op in lp.PROGRAM if op.kind == "mac"}


class Census:
    """Counts results held at a saturation bound, by operation group, and the largest magnitude of
    G against its bound, while it is entered. Held results of G, z, the inverse and the filter are
    also split by whether the shadow's value, rounded, lies inside the result's range."""

    def __init__(self):
        self.counts = {}
        self.inside = {}
        self.outside = {}
        self.held = []
        self.g_peak = 0
        self.x_reference = 0.0      # largest reference |x| part in REs whose filter saturated
        self.shadow_error = 0.0     # largest difference of the shadow's x and e from double precision

    def __enter__(self):
        self.saturate = lp.saturate
        self.mac_result = lp.mac_result
        current = [None]

        def watched(value, mode):
            result = self.saturate(value, mode)
            if result != value:
                group = group_of(current[0].dest)
                self.counts[group] = self.counts.get(group, 0) + 1
                self.held.append(current[0])
            return result

        def mac(op, operand, context):
            current[0] = op
            result = self.mac_result(op, operand, context)
            if op.dest.startswith("g_"):
                self.g_peak = max(self.g_peak, abs(result))
            return result

        lp.saturate = watched
        lp.mac_result = mac
        return self

    def __exit__(self, *exc):
        lp.saturate = self.saturate
        lp.mac_result = self.mac_result
        return False

    def judge(self, shadow):
        """Sorts the last RE's held results by the shadow's values."""
        for op in self.held:
            kind = kind_of(op)
            if kind not in KINDS:
                continue
            low, high = result_range(op)
            side = self.inside if low <= np.floor(shadow[op.dest] + 0.5) <= high else self.outside
            side[kind] = side.get(kind, 0) + 1
        self.held = []

    def compare_shadow(self, shadow, x, e):
        for i in range(4):
            value = complex(shadow[f"x_{i}_re"], shadow[f"x_{i}_im"]) / 2.0 ** lp.FRAC_X
            error = max(abs(value - x[i]) / max(1.0, abs(x[i])), abs(shadow[f"e_{i}"] / 2.0 ** lp.FRAC_E - e[i]))
            self.shadow_error = max(self.shadow_error, error)

    def width_saturations(self):
        return sum(self.counts.get(group, 0) for group in WIDTH_GROUPS)

    def other_saturations(self):
        return sum(count for group, count in self.counts.items() if group not in WIDTH_GROUPS)

    def held_inside(self):
        return sum(self.inside.values())

    def held_outside(self):
        return sum(self.outside.values())


def saturation_census(res):
    """Counts results held at a saturation bound, by operation group, over the given REs."""
    census = Census()
    agree = total = 0
    for h, y, sigma2 in res:
        hm = np.array([complex(a, b) for a, b in h]).reshape(4, 4) / 2048.0
        gram = hm.conj().T @ hm + sigma2 / 2048.0 * np.eye(4)
        if np.linalg.cond(gram) > 1e6:
            continue
        with census:
            pairs, _ = compare(h, y, sigma2, [3, 2, 1, 0])
        census.held = []
        for _, _, fixed, reference in pairs:
            if abs(reference) >= 1.0:
                total += 1
                agree += (fixed > 0) == (reference > 0) and fixed != 0
    return census.counts, agree, total


def correlated_rows(rng, count):
    """One row a point: the review's channel, then every correlation, symbol set, modulation and SNR."""
    for snr_db in CORRELATED_SNR:
        yield "review", "cancel", 0, snr_db, study_point(rng, 0, snr_db, count, lambda: review_channel(rng, snr_db))
    for rho in CORRELATIONS:
        for cancelling in (False, True):
            for modulation in range(4):
                for snr_db in CORRELATED_SNR:
                    r = study_point(rng, modulation, snr_db, count,
                                    lambda: correlated_channel(rng, modulation, snr_db, rho, cancelling))
                    yield f"{rho:.2f}", "cancel" if cancelling else "random", modulation, snr_db, r


def print_row(first, r, groups=False):
    census = r["census"]
    line = (f"{first} {r['agree']:10.4f} {r['mean_error']:10.3f} {r['p99_error']:9.1f} {r['ber_fixed']:9.4f}"
            f" {r['ber_float']:9.4f} {r['shift']:5d} {census.g_peak / (1 << (lp.WORD_BITS - 1)):6.3f}"
            f" {census.held_inside():9d} {census.held_outside():8d} {census.other_saturations():9d}")
    if groups:
        for label, side in (("in range", census.inside), ("outside", census.outside)):
            if side:
                line += f"  {label}: " + " ".join(f"{kind} {side[kind]}" for kind in KINDS if kind in side)
        if census.x_reference > 0:
            line += f", reference |x| up to {census.x_reference:.1f}"
    print(line)


def row_record(r, **names):
    census = r["census"]
    return dict(names, fixed_errors=r["fixed_errors"], float_errors=r["float_errors"], bits=int(r["bits"]),
                held=census.width_saturations(), held_inside=census.held_inside(),
                held_outside=census.held_outside(), inside=census.inside, outside=census.outside)


def main():
    parser = argparse.ArgumentParser(description="Fixed-point LLRs against the floating-point reference.")
    parser.add_argument("--count", type=int, default=300, help="REs per point")
    parser.add_argument("--correlated-count", type=int, default=100, help="REs per correlated point")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--results", help="also write the i.i.d. rows and the pooled correlated rows here (JSON)")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    results = {"seed": args.seed, "count": args.count, "correlated_count": args.correlated_count,
               "iid": [], "correlated": []}
    shadow_error = 0.0
    columns = (f"{'sign agree':>10s} {'mean |err|':>10s} {'p99 |err|':>9s} {'BER fixed':>9s} {'BER float':>9s}"
               f" {'shift':>5s} {'G peak':>6s} {'held in':>9s} {'held out':>8s} {'sat other':>9s}")
    print(f"{'modulation':10s} {'SNR dB':>6s} " + columns)
    for modulation, snr_db in POINTS:
        r = study_point(rng, modulation, snr_db, args.count)
        print_row(f"{NAMES[modulation]:10s} {snr_db:6.0f}", r, groups=True)
        results["iid"].append(row_record(r, modulation=NAMES[modulation], snr_db=snr_db))
        shadow_error = max(shadow_error, r["census"].shadow_error)

    # "shift" is the largest top shift of the point, "G peak" the largest |G| entry over its 18-bit
    # bound, "held in" and "held out" the results of G, z, the inverse and the filter held at a
    # saturation bound where the shadow's value lies inside or outside the result's range, "sat other"
    # the saturated results of mu, the axis value, the LLR weight and the LLRs
    print()
    print(f"{'channel':8s} {'symbols':7s} {'modulation':10s} {'SNR dB':>6s} " + columns)
    pooled = {}
    for channel_name, symbols, modulation, snr_db, r in correlated_rows(rng, args.correlated_count):
        print_row(f"{channel_name:8s} {symbols:7s} {NAMES[modulation]:10s} {snr_db:6.0f}", r)
        pooled.setdefault((channel_name, symbols), []).extend(r["parts"])
    print()
    print(f"pooled over modulations and SNR\n{'channel':8s} {'symbols':7s} " + columns)
    for (channel_name, symbols), parts in pooled.items():
        r = summary(parts)
        print_row(f"{channel_name:8s} {symbols:7s}", r, groups=True)
        results["correlated"].append(row_record(r, channel=channel_name, symbols=symbols))
        shadow_error = max(shadow_error, r["census"].shadow_error)
    inside = sum(row["held_inside"] for row in results["correlated"])
    outside = sum(row["held_outside"] for row in results["correlated"])
    print(f"correlated channels: {inside} results of G, z, the inverse and the filter held with the reference"
          f" inside their range, {outside} with it outside")
    print(f"shadow against double precision: largest difference of x (relative) or e {shadow_error:.1e}")
    results["shadow_error"] = shadow_error

    counts, agree, total = saturation_census(engine_cases.extreme_res(np.random.default_rng(args.seed)))
    print(f"extreme inputs, Gram condition number up to 1e6: sign agreement {agree}/{total} where the reference"
          " is at least 1 in magnitude")
    print("saturated results by operation: " + (", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
                                               or "none"))
    if args.results:
        with open(args.results, "w") as stream:
            json.dump(results, stream, indent=1)


if __name__ == "__main__":
    main()
