#!/usr/bin/env python3

import argparse
from contextlib import contextmanager
from pathlib import Path

import numpy as np

import fixed_point_study as study
import lane_program as lp
import mimodet_model as model
import write_cases

SNR = {0: 8.0, 1: 15.0, 2: 22.0, 3: 29.0}


def quantize(values):
    return np.clip(np.round(np.asarray(values) * 2048.0), -2048, 2047).astype(int)


def channel_re(rng, mods, snr_db, amplitude):
    h = amplitude * (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) / np.sqrt(2.0)
    symbols = []
    for modulation in mods:
        levels = lp.BITS_PER_AXIS[modulation]
        axis = 2 * rng.integers(0, 1 << levels, size=2) - ((1 << levels) - 1)
        symbols.append(complex(axis[0], axis[1]) / np.sqrt(lp.NORM[modulation]))
    noise = 4.0 * amplitude * amplitude / 10.0 ** (snr_db / 10.0)
    y = h @ np.array(symbols) + np.sqrt(noise / 2.0) * (rng.normal(size=4) + 1j * rng.normal(size=4))
    hq = [(int(a), int(b)) for a, b in zip(quantize(h.real).ravel(), quantize(h.imag).ravel())]
    yq = [(int(a), int(b)) for a, b in zip(quantize(y.real), quantize(y.imag))]
    return hq, yq, int(np.clip(round(noise * 2048.0), 0, 4095)), list(mods)


def extreme_res(rng):
    def parts(count, low, high):
        return [tuple(int(v) for v in rng.integers(low, high, size=2)) for _ in range(count)]

    def rank_one():
        column = rng.integers(-700, 700, size=(4, 2))
        row = rng.uniform(-1.0, 1.0, size=4)
        return [(int(column[rx][0] * row[layer]), int(column[rx][1] * row[layer]))
                for rx in range(4) for layer in range(4)]

    full = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)]
    cases = []
    for _ in range(6):
        cases.append((parts(16, -600, 600), parts(4, -900, 900), 0))  # sigma^2 = 0
        cases.append((rank_one(), parts(4, -900, 900), int(rng.integers(0, 8))))
        cases.append((rank_one(), parts(4, -900, 900), 0))
        cases.append((parts(16, -600, 600), [(0, 0)] * 4, int(rng.integers(0, 200))))
        cases.append(([full[int(i)] for i in rng.integers(0, 4, size=16)], parts(4, -900, 900),
                      int(rng.integers(0, 4096))))
        cases.append(([full[int(i)] for i in rng.integers(0, 4, size=16)],
                      [full[int(i)] for i in rng.integers(0, 4, size=4)], 0))
        cases.append((parts(16, -3, 4), parts(4, -2048, 2048), int(rng.integers(0, 4096))))
    cases.append(([(0, 0)] * 16, [(0, 0)] * 4, 0))
    cases.append(([(0, 0)] * 16, parts(4, -900, 900), 4095))
    cases.append(([(-2048, -2048)] * 16, [(-2048, -2048)] * 4, 4095))
    return cases


def gram_res(rng):
    """REs at both ends of k, where the Gram exponent t reaches its limits: one part at -2048 with the
    others small (k = -2, t up to 3), and H of one or two LSBs at sigma^2 = 0 (k = 9 and 8, t at most 0
    and 2)."""
    def parts(count, low, high):
        return [tuple(int(v) for v in rng.integers(low, high, size=2)) for _ in range(count)]

    cases = []
    for _ in range(4):
        h = parts(16, -300, 301)
        h[int(rng.integers(0, 16))] = (-2048, int(rng.integers(-300, 301)))
        cases.append((h, parts(4, -900, 901), int(rng.integers(1, 4)), [3, 3, 3, 3], 16))
    for high in (1, 1, 2, 2):
        h = parts(16, -1, 2) if high == 1 else [(0, 0)] * 16
        h[int(rng.integers(0, 16))] = (-high, 0)
        cases.append((h, parts(4, -8, 9), 0, [int(m) for m in rng.integers(0, 4, size=4)], 16))
    return cases


def saturated_inverse_res(rng, count=4):
    """Noiseless REs whose layer-0 inverse diagonal saturates in the last pass at pivot scale 0."""
    def zero_sum(low, high):
        part = rng.integers(low, high + 1, size=(4, 2))
        part[3] = -part[:3].sum(axis=0)
        return part

    cases = []
    while len(cases) < count:
        # Columns 0 and 1 are nearly parallel, so passes 2 and 3 meet clamped pivots. The other
        # columns sum to zero over the antennas and column 3 is nearly constant, so the last pivot
        # stays above 1 and the last pass runs at its largest output shift.
        base = zero_sum(-400, 400)
        columns = [base, -2 * base + zero_sum(-30, 30), zero_sum(-600, 600),
                   np.full((4, 2), 1800) * rng.choice([-1, 1], size=2)]
        columns[3][0] += rng.integers(20, 200, size=2)
        if max(np.abs(column).max() for column in columns) > 2047:
            continue
        h = [(int(columns[layer][rx][0]), int(columns[layer][rx][1])) for rx in range(4) for layer in range(4)]

        # y orthogonal to columns 1 and 2, so layer 0's estimate rests on the saturated diagonal
        hc = np.array([[complex(*h[4 * rx + layer]) for layer in range(4)] for rx in range(4)])
        _, _, vh = np.linalg.svd(hc[:, 1:3].conj().T)
        y = vh[2:].conj().T @ (rng.normal(size=2) + 1j * rng.normal(size=2))
        y *= rng.uniform(300.0, 1800.0) / np.abs(np.concatenate([y.real, y.imag])).max()
        y = [(int(round(v.real)), int(round(v.imag))) for v in y]

        # kept only where the diagonal saturates at pivot scale 0
        _, values, context = model.run_program(model.pack_re(h, y, 0))
        if values["m_4_00_re"] == (1 << 29) - 1 and context["e4"] >> 1 == 0:
            cases.append((h, y, 0, [int(m) for m in rng.integers(0, 4, size=4)]))
    return cases


# CORRELATED CHANNELS
# One RE for each point of the width study's correlated table up to 0.95: Kronecker channels,
# random and cancelling symbols, every modulation, 20, 25 and 30 dB.
STUDY_CORRELATIONS = [0.7, 0.9, 0.95]


def study_res(rng):
    res = []
    for rho in STUDY_CORRELATIONS:
        for cancelling in (False, True):
            for modulation in range(4):
                for snr_db in study.CORRELATED_SNR:
                    h, y, sigma2, _ = study.correlated_channel(rng, modulation, snr_db, rho, cancelling)
                    res.append((h, y, sigma2, [modulation] * 4))
    return res


# WIDENED RESULTS AT THEIR BOUNDS
# The new inverse column of each pass (w, 18 bits at Q11, range 64), the MMSE estimate x (18 bits at
# Q11) and the first chain of each filter sum xp (30 bits at Q12). No closed form gives an RE that
# puts one of them on its bound, so they are found by search. Kronecker channels at correlation 0.95
# and 0.99, random and cancelling symbols, every modulation and 20 to 30 dB, are drawn from their own
# generator and run through the model. For each widened result and sign the first REs whose value
# equals the bound are kept, then the REs whose largest magnitude comes closest below the bound.
BOUND_CORRELATIONS = [0.95, 0.99]
BOUND_DRAWS = 3000
WORD_BOUND = (1 << (lp.WORD_BITS - 1)) - 1
WIDE_BOUND = (1 << (lp.WIDE_BITS - 1)) - 1


def widened_results(values):
    column = [name for name in values if name.startswith("m_") and name.split("_")[2].endswith("3")]
    estimate = [f"x_{layer}_{part}" for layer in range(4) for part in ("re", "im")]
    first_chain = [f"xp_{layer}_{part}" for layer in range(4) for part in ("re", "im")]
    return {"w": (column, WORD_BOUND), "x": (estimate, WORD_BOUND), "xp": (first_chain, WIDE_BOUND)}


def bound_res(rng, held_count=2, inside_count=2, report=None):
    held = {}
    inside = {}
    for draw in range(BOUND_DRAWS):
        rho = BOUND_CORRELATIONS[draw % len(BOUND_CORRELATIONS)]
        modulation = (draw // 2) % 4
        snr_db = float(rng.uniform(20.0, 30.0))
        h, y, sigma2, _ = study.correlated_channel(rng, modulation, snr_db, rho, bool(rng.integers(0, 2)))
        entry = (h, y, sigma2, [modulation] * 4)
        values = model_values(entry)
        for kind, (names, bound) in widened_results(values).items():
            for sign in (1, -1):
                target = bound if sign > 0 else -bound - 1
                hits = [name for name in names if values[name] == target]
                if hits and len(held.setdefault((kind, sign), [])) < held_count:
                    held[(kind, sign)].append((draw, hits[0], entry))
            name = max(names, key=lambda item: abs(values[item]))
            if abs(values[name]) < bound:
                inside.setdefault(kind, []).append((bound - abs(values[name]), draw, name, entry))

    chosen = {}
    for (kind, sign), found in sorted(held.items()):
        for draw, name, entry in found:
            chosen.setdefault(draw, entry)
            note(report, f"draw {draw}: {name} = {model_values(entry)[name]}, on its bound")
    for kind, found in sorted(inside.items()):
        for margin, draw, name, entry in sorted(found, key=lambda item: item[0])[:inside_count]:
            chosen.setdefault(draw, entry)
            note(report, f"draw {draw}: {name} {margin} LSB inside its bound")
    res = list(chosen.values())

    # x and xp follow y nearly in proportion, since the lane scales an RE from H and sigma^2 alone.
    # The RE that comes closest below each bound is therefore scaled up in y in steps of 0.025%,
    # and the step that leaves it closest inside is kept. Held REs do not serve here, because most
    # are near singular and the rounding of y moves them far.
    for kind in ("x", "xp"):
        _, draw, _, entry = min(inside[kind], key=lambda item: item[0])
        scaled, name, margin = just_inside(entry, kind)
        res.append(scaled)
        note(report, f"draw {draw} with y scaled: {name} {margin} LSB inside its bound")
    return res


def just_inside(entry, kind):
    h, y, sigma2, mods = entry

    def peak(factor):
        scaled_y = [tuple(int(np.clip(round(part * factor), -2048, 2047)) for part in pair) for pair in y]
        scaled = (h, scaled_y, sigma2, mods)
        values = model_values(scaled)
        names, bound = widened_results(values)[kind]
        name = max(names, key=lambda item: abs(values[item]))
        return scaled, name, bound - abs(values[name])

    candidates = [peak(factor) for factor in np.linspace(1.0, 1.05, 201)]
    return min((found for found in candidates if found[2] > 0), key=lambda found: found[2])


def note(report, line):
    if report is not None:
        report.append(line)


def model_values(entry):
    _, values, _ = model.run_program(model.pack_re(*entry[:3]))
    return values


# HOLDS SEEN AT THE OUTPUT
# Most REs that hold a widened result also hold x, or saturate their LLRs, so the LLR word would be
# the same had the result wrapped instead of holding. These REs are kept only where it differs: the
# model is run again with that group's results wrapped to their width, and the LLR word must change.
# Kronecker channels at 0.9, 0.95 and 0.99 are drawn from their own generator, as above.
OBSERVED_CORRELATIONS = [0.9, 0.95, 0.99]
OBSERVED_DRAWS = 6000


@contextmanager
def wrapped(chosen):
    """Results whose destination name passes chosen wrap to their width instead of holding."""
    saturate = lp.saturate
    mac_result = lp.mac_result
    current = [False]

    def wrap(value, mode):
        if current[0] and mode in (lp.SAT_WORD, lp.SAT_WIDE):
            return lp.to_signed(value, lp.WIDE_BITS if mode == lp.SAT_WIDE else lp.WORD_BITS)
        return saturate(value, mode)

    def mac(op, operand, context):
        current[0] = chosen(op.dest)
        return mac_result(op, operand, context)

    lp.saturate = wrap
    lp.mac_result = mac
    try:
        yield
    finally:
        lp.saturate = saturate
        lp.mac_result = mac_result


def observed_bound_res(rng, count=2, report=None):
    found = {"w": [], "x": [], "xp": []}
    for draw in range(OBSERVED_DRAWS):
        rho = OBSERVED_CORRELATIONS[draw % len(OBSERVED_CORRELATIONS)]
        modulation = (draw // len(OBSERVED_CORRELATIONS)) % 4
        snr_db = float(rng.uniform(20.0, 30.0))
        h, y, sigma2, _ = study.correlated_channel(rng, modulation, snr_db, rho, bool(rng.integers(0, 2)))
        entry = (h, y, sigma2, [modulation] * 4)
        values = model_values(entry)
        word = model.pack_re(h, y, sigma2, model.make_tag(0, entry[3], 0, 16))
        reference = None
        for kind, (names, bound) in widened_results(values).items():
            held = [name for name in names if values[name] in (bound, -bound - 1)]
            if not held or len(found[kind]) >= count:
                continue
            reference = reference if reference is not None else model.lane_llr(word)
            with wrapped(lambda name: study.group_of(name) == kind):
                changed = model.lane_llr(word) != reference
            if changed:
                found[kind].append((draw, entry))
                note(report, f"draw {draw}: {held[0]} = {values[held[0]]}, on its bound, seen at the output")
        if all(len(entries) >= count for entries in found.values()):
            break
    for kind, entries in found.items():
        if len(entries) < count:
            note(report, f"{kind}: {len(entries)} of {count} REs found in {OBSERVED_DRAWS} draws")
    chosen = {draw: entry for entries in found.values() for draw, entry in entries}
    return [chosen[draw] for draw in sorted(chosen)]


# LAST ENTRY (0, 1) HELD AT AN OUTPUT SHIFT OF 11
# Column 2 is an integer combination of columns 0 and 1, so the third pivot is clamped and entry
# (0, 1) leaves the third pass at or near the wide bound. Column 3 lies near the span of columns 0 and
# 1, so the last pivot is small but not clamped. Where the last pass then forms entry (0, 1) with an
# output shift of 11 and holds it, its accumulator reaches bit 40, which at 8 multipliers is the
# lowest bit of unit 0's saturation test there. An RE is kept only where the LLR word changes when
# that result wraps.
HELD_ENTRY = ["m_4_01_re", "m_4_01_im"]
HELD_SHIFT = 11
HELD_TRIES = 8


def dependent_columns(rng):
    def column(scale):
        return scale * (rng.normal(size=4) + 1j * rng.normal(size=4))

    first = np.round(column(1.0))
    second = np.round(column(10 ** rng.uniform(-0.7, 0.0)))
    last = first * complex(*rng.normal(size=2)) + second * complex(*rng.normal(size=2)) \
        + column(rng.uniform(0.1, 0.8))
    peak = max(np.abs(np.concatenate([part.real, part.imag])).max() for part in (first, second, last))
    scale = rng.uniform(600.0, 2047.0) / peak
    first = np.round(first * scale)
    second = np.round(second * scale)
    weights = rng.integers(-3, 4, size=4)
    combined = np.round((first * complex(weights[0], weights[1]) + second * complex(weights[2], weights[3]))
                        / int(rng.integers(1, 4)))
    columns = np.stack([first, second, combined, np.round(last * scale)], axis=1)
    if np.abs(np.concatenate([columns.real.ravel(), columns.imag.ravel()])).max() > 2047:
        return None
    return [(int(columns[rx, layer].real), int(columns[rx, layer].imag)) for rx in range(4) for layer in range(4)]


def held_entry_res(rng, count=4, report=None):
    ops = {op.dest: op for op in lp.PROGRAM if op.kind == "mac"}
    res = []
    draws = 0
    while len(res) < count:
        draws += 1
        h = dependent_columns(rng)
        if h is None:
            continue
        _, values, context = model.run_program(model.pack_re(h, [(0, 0)] * 4, 0))
        held = [name for name in HELD_ENTRY if values[name] in (WIDE_BOUND, -WIDE_BOUND - 1)
                and ops[name].out_static + lp.dyn_value(ops[name].out_dyn, context) == HELD_SHIFT]
        if not held:
            continue
        for _ in range(HELD_TRIES):
            y = [tuple(int(v) for v in rng.integers(-1500, 1501, size=2)) for _ in range(4)]
            mods = [int(m) for m in rng.integers(0, 4, size=4)]
            word = model.pack_re(h, y, 0, model.make_tag(0, mods, 0, 16))
            reference = model.lane_llr(word)
            with wrapped(lambda name: name == held[0]):
                changed = model.lane_llr(word) != reference
            if changed:
                res.append((h, y, 0, mods, 16))
                note(report, f"draw {draws}: {held[0]} = {values[held[0]]} at output shift {HELD_SHIFT}, "
                             f"seen at the output")
                break
    return res


# ILL-CONDITIONED KRONECKER REs
# The first REs above a condition number of 1,000 of the agreement check's committed Kronecker cases,
# for each modulation and symbol pattern. They sit where the rounding of the inverse's pass loop
# decides the signs of large LLRs, so the engine must follow the model exactly there.
ILL_CONDITIONED_EACH = 8


def ill_conditioned_res():
    res = []
    for index, (_, fields, mods) in enumerate(write_cases.read_kronecker_cases(write_cases.KRONECKER_CASES)):
        kind = (mods[0], (index // 4) % 2)
        taken = sum(1 for entry in res if entry[5] == kind)
        condition = write_cases.condition_number(fields[0], fields[2])
        if taken < ILL_CONDITIONED_EACH and condition > write_cases.ILL_CONDITIONED:
            res.append(fields + (list(mods), 16, kind))
    return [entry[:5] for entry in res]


def write(path, rng, res, header):
    lines_in = [f"// Generated by model/engine_cases.py: {header}, RE word per line"]
    lines_out = [f"// Generated by model/engine_cases.py: {header}, tag and LLR word per line"]
    for entry in res:
        h, y, sigma2 = entry[:3]
        mods = entry[3] if len(entry) > 3 else [int(m) for m in rng.integers(0, 4, size=4)]
        scale = entry[4] if len(entry) > 4 else int(rng.choice([16, 16, 16, 8, 32, 255, 1, 0]))
        y_flat = [v for pair in y for v in pair]
        tag = model.make_tag(model.scale_shift(y_flat), mods, int(rng.integers(0, 2)), scale)
        word = model.pack_re(h, y, sigma2, tag)
        lines_in.append(f"{word:0128x}")
        lines_out.append(f"{tag << 192 | model.lane_llr(word):053x}")
    Path(str(path) + "_re.hex").write_text("\n".join(lines_in) + "\n")
    Path(str(path) + "_llr.hex").write_text("\n".join(lines_out) + "\n")
    print(f"{path}: {len(res)} REs")


def main():
    parser = argparse.ArgumentParser(description="Writes the lane_engine unit cases.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests/cases/lane_engine"))
    parser.add_argument("--count", type=int, default=400)
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)
    res = []
    for index in range(args.count):
        modulation = index % 4
        amplitude = float(np.exp(rng.uniform(np.log(0.01), np.log(0.35))))
        res.append(channel_re(rng, [modulation] * 4, SNR[modulation] + rng.uniform(-4.0, 6.0), amplitude))
    write(folder / "random", rng, res, "random channels, every modulation")
    # the correlated and saturated channels draw from their own generators, so earlier cases stay as they were
    correlated_rng = np.random.default_rng(11)
    correlated = [fields + ([modulation] * 4,) for modulation in range(4)
                  for fields in write_cases.correlated_set(correlated_rng, modulation)]
    saturated = saturated_inverse_res(np.random.default_rng(13))
    report = []
    widths = study_res(np.random.default_rng(19)) + bound_res(np.random.default_rng(17), report=report) \
        + observed_bound_res(np.random.default_rng(29), report=report)
    print("\n".join(report))
    regression = [fields + (list(mods), 16) for _, fields, mods in write_cases.regression_res()]
    cross_update = [fields + (list(mods), 16)
                    for _, fields, mods in write_cases.regression_res(write_cases.CROSS_UPDATE_RES)]
    gram = gram_res(np.random.default_rng(31))
    held_report = []
    held = held_entry_res(np.random.default_rng(37), report=held_report)
    print("\n".join(held_report))
    write(folder / "extreme", rng, extreme_res(rng) + correlated + saturated + widths + regression + gram
          + ill_conditioned_res() + held + cross_update,
          "sigma^2 = 0, rank-one H, y = 0, full-scale H, correlated H with cancelling symbols, "
          "saturated inverse diagonal, Kronecker-correlated H, widened results at and inside their bounds, "
          "regression REs at LLR scale 16, Gram exponent at both ends of k, ill-conditioned Kronecker REs "
          "at LLR scale 16, last entry (0, 1) held at output shift 11, cross-update REs at LLR scale 16")


if __name__ == "__main__":
    main()
