#!/usr/bin/env python3

import argparse

import numpy as np

import engine_cases
import lane_program as lp
import mimodet_model as model

POINTS = [(0, 0.0), (0, 5.0), (0, 10.0), (1, 10.0), (1, 15.0), (1, 20.0), (2, 15.0), (2, 20.0), (2, 25.0),
          (3, 20.0), (3, 25.0), (3, 28.0), (3, 30.0)]
NAMES = ["QPSK", "16-QAM", "64-QAM", "256-QAM"]


def transmitted_bits(rng, modulation):
    levels = lp.BITS_PER_AXIS[modulation]
    table = model.pam_bits(levels)
    codes = rng.integers(0, 1 << levels, size=2)
    (real, real_bits), (imag, imag_bits) = table[codes[0]], table[codes[1]]
    bits = [0] * 8
    for j in range(levels):
        bits[2 * j] = real_bits[j]
        bits[2 * j + 1] = imag_bits[j]
    return complex(real, imag) / np.sqrt(lp.NORM[modulation]), bits


def channel(rng, modulation, snr_db):
    amplitude = float(np.exp(rng.uniform(np.log(0.05), np.log(0.35))))
    h = amplitude * (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) / np.sqrt(2.0)
    sent = [transmitted_bits(rng, modulation) for _ in range(4)]
    noise = 4.0 * amplitude * amplitude / 10.0 ** (snr_db / 10.0)
    y = h @ np.array([s[0] for s in sent])
    y = y + np.sqrt(noise / 2.0) * (rng.normal(size=4) + 1j * rng.normal(size=4))
    hq = [(int(a), int(b)) for a, b in zip(engine_cases.quantize(h.real).ravel(),
                                           engine_cases.quantize(h.imag).ravel())]
    yq = [(int(a), int(b)) for a, b in zip(engine_cases.quantize(y.real), engine_cases.quantize(y.imag))]
    return hq, yq, int(np.clip(round(noise * 2048.0), 0, 4095)), [s[1] for s in sent]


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
    llrs, _, _ = model.run_program(model.pack_re(h, y, sigma2, tag))
    with np.errstate(all="ignore"):
        reference = model.float_llr(h, y, sigma2, mods, scale)
    pairs = []
    for layer in range(4):
        for bit in range(2 * lp.BITS_PER_AXIS[mods[layer]]):
            pairs.append((layer, bit, llrs[layer][bit], reference[layer][bit]))
    return pairs


def study_point(rng, modulation, snr_db, count):
    agree = total = 0
    errors = []
    fixed_errors = float_errors = bits = 0.0
    for _ in range(count):
        h, y, sigma2, sent = channel(rng, modulation, snr_db)
        for layer, bit, fixed, reference in compare(h, y, sigma2, [modulation] * 4):
            rounded = integer_llr(reference)
            if rounded != 0:
                total += 1
                agree += (fixed > 0) == (rounded > 0) and fixed != 0
            errors.append(abs(fixed - rounded))
            fixed_errors += decision_error(fixed, sent[layer][bit])
            float_errors += decision_error(rounded, sent[layer][bit])
            bits += 1
    return {"agree": agree / max(total, 1), "mean_error": float(np.mean(errors)),
            "p99_error": float(np.percentile(errors, 99)), "ber_fixed": fixed_errors / bits,
            "ber_float": float_errors / bits}


def saturation_census(res):
    """Counts results held at a saturation bound, by operation group, over the given REs."""
    counts = {}
    original = lp.saturate

    def watched(value, mode):
        result = original(value, mode)
        if result != value:
            counts[watched.group] = counts.get(watched.group, 0) + 1
        return result

    original_mac = lp.mac_result

    def mac(op, operand, context):
        watched.group = op.dest.split("_")[0]
        return original_mac(op, operand, context)

    lp.saturate = watched
    lp.mac_result = mac
    try:
        agree = total = 0
        for h, y, sigma2 in res:
            hm = np.array([complex(a, b) for a, b in h]).reshape(4, 4) / 2048.0
            gram = hm.conj().T @ hm + sigma2 / 2048.0 * np.eye(4)
            if np.linalg.cond(gram) > 1e6:
                continue
            for _, _, fixed, reference in compare(h, y, sigma2, [3, 2, 1, 0]):
                if abs(reference) >= 1.0:
                    total += 1
                    agree += (fixed > 0) == (reference > 0) and fixed != 0
    finally:
        lp.saturate = original
        lp.mac_result = original_mac
    return counts, agree, total


def main():
    parser = argparse.ArgumentParser(description="Fixed-point LLRs against the floating-point reference.")
    parser.add_argument("--count", type=int, default=300, help="REs per point")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print(f"{'modulation':10s} {'SNR dB':>6s} {'sign agree':>10s} {'mean |err|':>10s} {'p99 |err|':>9s}"
          f" {'BER fixed':>9s} {'BER float':>9s}")
    for modulation, snr_db in POINTS:
        r = study_point(rng, modulation, snr_db, args.count)
        print(f"{NAMES[modulation]:10s} {snr_db:6.0f} {r['agree']:10.4f} {r['mean_error']:10.3f}"
              f" {r['p99_error']:9.1f} {r['ber_fixed']:9.4f} {r['ber_float']:9.4f}")
    counts, agree, total = saturation_census(engine_cases.extreme_res(np.random.default_rng(args.seed)))
    print(f"extreme inputs, Gram condition number up to 1e6: sign agreement {agree}/{total} where the reference"
          " is at least 1 in magnitude")
    print("saturated results by operation: " + (", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
                                               or "none"))


if __name__ == "__main__":
    main()
