#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mimodet_model as model  # noqa: E402

# CASE FILE FORMAT
# Input items are 160 bits: op [159:156], tuser [153], tlast [152], RE number [151:128], data [127:0].
# Expected items are 112 bits: kind [111:108], block start [107], REs closed [106:98],
# block's first RE number [97:74] on its first beat, tuser [66:65], tlast [64], tdata [63:0].
MAGIC = 0x4D494D4F

OP_HEADER = 0
OP_BEAT = 1
OP_WAIT_OUTPUT = 2
OP_RESET = 3
OP_PACE = 4
OP_READY = 5
OP_WAIT = 6
OP_SKIP_END = 7
OP_END = 15

KIND_HEADER = 0
KIND_BEAT = 1
KIND_RESET = 3
KIND_WINDOW_START = 4
KIND_WINDOW_STOP = 5
KIND_CHOICE = 6
KIND_OPTION = 7
KIND_OPTION_END = 8
KIND_CHOICE_END = 9
KIND_END = 15

PACE_FULL = 0
PACE_GAPS = 1
PACE_RATE = 2

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_BURST = 3

# INTERFACE CONSTANTS
LOSS_FREE_BEATS = 12        # an RE followed by this many beats before an ingress reset is kept
FRAMING_CYCLES = 100        # idle input core cycles after which every beat taken has been framed
QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
BITS_PER_SYMBOL = {QPSK: 2, QAM16: 4, QAM64: 6, QAM256: 8}
DEFAULT_CONFIG = ((QPSK,) * 4, 16, 1)
BLOCK_MAX = 256
LLRS_PER_BEAT = 10
TAG_LSB = 492
TAG_MASK = ((1 << 20) - 1) << TAG_LSB
SNR_FOR = {QPSK: 10.0, QAM16: 17.0, QAM64: 23.0, QAM256: 30.0}


def mod_code(mods):
    return sum(m << (2 * layer) for layer, m in enumerate(mods))


def mods_of(code):
    return tuple((code >> (2 * layer)) & 3 for layer in range(4))


def to_field(value):
    return int(value) & 0xFFF


def spec_shift(y_parts):
    total = sum(abs(int(v)) for v in y_parts)
    if total == 0 or total >= 1 << 13:
        return 0
    return max(s for s in range(8) if total << s < 1 << 14)


def llr_field(word, layer, index):
    return (word >> (6 * (8 * layer + index))) & 0x3F


# RE CONTENTS
def pack_re(h_parts, y_parts, sigma2, reserved):
    word = 0
    for entry in range(16):
        re_part, im_part = h_parts[entry]
        word |= (to_field(re_part) | to_field(im_part) << 12) << (24 * entry)
    for rx in range(4):
        re_part, im_part = y_parts[rx]
        word |= (to_field(re_part) | to_field(im_part) << 12) << (384 + 24 * rx)
    word |= (int(sigma2) & 0xFFF) << 480
    word |= (int(reserved) & 0xFFFFF) << TAG_LSB
    return word


def quantize(values):
    return np.clip(np.round(np.asarray(values) * 2048.0), -2048, 2047).astype(int)


def constellation_point(rng, modulation):
    levels = 1 << (BITS_PER_SYMBOL[modulation] // 2)
    axis = 2 * rng.integers(0, levels, size=2) - (levels - 1)
    norm = np.sqrt(2.0 * (levels * levels - 1) / 3.0)
    return complex(axis[0], axis[1]) / norm


def random_re(rng, mods, snr_db=None, amplitude=None):
    if amplitude is None:
        # Most REs sit where an AGC would put them. The faint ones reach the larger shifts, but their
        # sigma^2 rounds to a few LSBs or to 0, which saturates their LLRs.
        low, high = (0.05, 0.4) if rng.uniform() < 0.8 else (0.004, 0.05)
        amplitude = float(np.exp(rng.uniform(np.log(low), np.log(high))))
    if snr_db is None:
        snr_db = max(SNR_FOR[m] for m in mods) + rng.uniform(-4.0, 4.0)
    h = amplitude * (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) / np.sqrt(2.0)
    x = np.array([constellation_point(rng, m) for m in mods])
    noise_var = 4.0 * amplitude * amplitude / 10.0 ** (snr_db / 10.0)
    noise = np.sqrt(noise_var / 2.0) * (rng.normal(size=4) + 1j * rng.normal(size=4))
    y = h @ x + noise
    h_parts = [(re_part, im_part) for re_part, im_part in zip(quantize(h.real).ravel(), quantize(h.imag).ravel())]
    y_parts = list(zip(quantize(y.real), quantize(y.imag)))
    sigma2 = int(np.clip(np.round(noise_var * 2048.0), 0, 4095))
    return h_parts, y_parts, sigma2


# CORRELATED CHANNELS
# Every entry of H is 0.25 plus a small diagonal d, and the symbols of the four layers cancel, so
# y = d x. A shift taken from y alone would carry H and G far past full scale. The lane normalises
# each RE from H and sigma^2 and only returns the top's shift, so the LLRs must still be right.
CANCELLING = [(1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1), (1, 1j, -1, -1j)]
AGREEMENT_THRESHOLD = 2.0    # floating-point LLRs of this magnitude or more must agree in sign


def correlated_re(rng, modulation, pattern, diagonal, snr_db=None):
    h = 0.25 * np.ones((4, 4)) + diagonal * np.eye(4)
    if modulation == QPSK:
        point = (1 + 1j) / np.sqrt(2.0)
    else:
        point = constellation_point(rng, modulation)
    y = h @ (np.array(pattern) * point)
    noise_var = 0.0
    if snr_db is not None:
        noise_var = float(np.sum(np.abs(h[0]) ** 2)) / 10.0 ** (snr_db / 10.0)
        y = y + np.sqrt(noise_var / 2.0) * (rng.normal(size=4) + 1j * rng.normal(size=4))
    h_parts = [(int(a), int(b)) for a, b in zip(quantize(h.real).ravel(), quantize(h.imag).ravel())]
    y_parts = [(int(a), int(b)) for a, b in zip(quantize(y.real), quantize(y.imag))]
    sigma2 = int(np.clip(np.round(noise_var * 2048.0), 0, 4095))
    return h_parts, y_parts, sigma2


def correlated_set(rng, modulation):
    return [correlated_re(rng, modulation, pattern, diagonal, snr_db)
            for diagonal in (0.05, 0.02) for pattern in CANCELLING for snr_db in (None, 30.0)]


def sign_agreement(res):
    """Compares the large LLRs of (fields, mods) items with floating point.

    Returns (agreeing, compared, misses), a miss being (item, layer, LLR, model value, floating-point value).
    """
    compared = 0
    misses = []
    for item, ((h_parts, y_parts, sigma2), mods) in enumerate(res):
        y_flat = [v for pair in y_parts for v in pair]
        tag = model.make_tag(model.scale_shift(y_flat), mods, 0, 16)
        word = model.pack_re(h_parts, y_parts, sigma2, tag)
        fixed = model.lane_llr(word)
        with np.errstate(all="ignore"):
            reference = model.float_llr(h_parts, y_parts, sigma2, mods, 16)
        for layer, modulation in enumerate(mods):
            for index in range(BITS_PER_SYMBOL[modulation]):
                # H = 0 leaves mu = 0, where the reference has no value
                if np.isnan(reference[layer][index]) or abs(reference[layer][index]) < AGREEMENT_THRESHOLD:
                    continue
                value = llr_field(fixed, layer, index)
                value = value - 64 if value >= 32 else value
                compared += 1
                if np.sign(value) != np.sign(reference[layer][index]):
                    misses.append((item, layer, index, value, float(reference[layer][index])))
    return compared - len(misses), compared, misses


def craft_re(rng, h=None, y=None, sigma2=None):
    if h is None:
        h = [tuple(rng.integers(-600, 600, size=2)) for _ in range(16)]
    if y is None:
        y = [tuple(rng.integers(-900, 900, size=2)) for _ in range(4)]
    if sigma2 is None:
        sigma2 = int(rng.integers(0, 200))
    return h, y, sigma2


# REGRESSION REs
# RE words, as sent, with the modulation code of their block. The first lost every LLR of layers 0
# and 1 to the rounding of the LLR weight. The next two are at sigma^2 of 1 LSB, where the inverse's
# precision flipped layer 0's LLR 1 of the second and zeroed layer 1's LLR 1 of the third. The last
# three are Kronecker channels at sigma^2 of 1 or 2 LSB and condition numbers of 5,345, 7,014 and
# 3,280, where the rounding of the inverse's pass loop zeroes layer 3's LLR 2 of the fourth, flips
# layer 1's LLR 0 of the fifth and zeroes layer 1's LLR 1 of the sixth.
REGRESSION_RES = [
    (0x5F, "aae3c07ad1c800f51197ca600d271800ba6f290260e80ac1540adf301aafe8022db6f61f81fa82190c"
           "50f9fd630dfe2e64eec04302a043cca1561a121b14d0e0"),
    (0xA8, "93d93001d6e4b5e2e03cacf22d800a7a231ef3e09145fae0861f428efd019ccb9011e85141e89fffe7"
           "7faee40d2f1970d82e8ebfff626af0892ff35e66eda2e3"),
    (0x00, "1000100132580007720a0be9cdea900202500feb6c2e50be29f20289f83fe3137182f23118e4b059f9"
           "0e66fe1e733cbf58fef16a1ca055fa40330370912b517c"),
    (0x5D, "00000001b7749bc8e513ce84a2d58303223d3b26bcd9273ce42bbc361c9d601ded2a20fcfb29cc35188d"
           "0017fd0418fcf31c3c35190db216bde713fdb216ad38"),
    (0x20, "000000026b46f864d7ff5f37ff3337ff4262ef3192c82943f437341b3cc3f83323b331a54d3b94b037f3"
           "c02fb34f2d050234e45c2924ff2054bd1d16c529d69a"),
    (0xAA, "0000000130459b2b258609f556167537274db12acdbb1ece602c0f382a4ddc2e0dcc1c2ea7297f862eee"
           "f030feac202f7627e0312d5ea231ce74204f3a257f87"),
]


# Six more, at sigma^2 of 1 LSB. In the first four (i.i.d., condition numbers 1,014, 423 and 751,
# Kronecker 302) a cross update of pass 3 outgrew the range that the exponent of its column left it,
# was held, and layers came out at +-31 with wrong signs. The last two are Kronecker REs at condition
# numbers of 12,655 and 16,894, where large LLRs of layer 2 came out 0.
CROSS_UPDATE_RES = [
    (0x55, "000000011aedb41420dbc2f1190a4fd223af73036fe90e20c1e9ad66e613f9f42db6177f78ffb12cf02fc4fb14cb"
           "d09cc9d6e1bdf850c61feff3fec028d6d07b"),
    (0xA8, "00000001f862092501dd254d24f02ed606514410106c0a3eb61faea1e99102f6f120f3413be0ee1f158e7ce6a1ed"
           "060245f9af1add8ddb0471990d210ce81ed7"),
    (0xA6, "0000000111816f3d31f034e0801fe15ff2618d01ae48fcf15cfede42e1d1dd1a6e44ffb281ea80f4ea218af87279"
           "f70e6be3e11eff5001f8eefb120159dce08a"),
    (0xAB, "000000012dbf37049eabe0d0d7cdd0ba0a90f1d21e63dfae62eb3ed913e1b0082fd614ffc30d122a056136fd0116"
           "0800883171cad71eece24f4df16f3614c0e7"),
    (0x00, "000000010dcf960c7eb5005da0032df6be6117b9e220bed0abd41000b0a132b1222faf9179c49fe6a6e1b4a9c263"
           "a851d9c04f7d98d0b1a031a3a1d1fcb5dfc4"),
    (0x4A, "0000000177f25d73f1d875c2417251ca5801315aa17a5b81515a216657b0e55a51315bd0f85a20fd5891205be172"
           "5da12f5cf12c5680da5931345b60e45ae0e5"),
]


# Three Kronecker REs at sigma^2 of 1 LSB and condition numbers of 12,038, 4,043 and 14,275, the
# only REs with a large LLR of 0 in a draw of 20,000 Kronecker REs at sigma^2 of 1 to 3 LSB and
# condition numbers above 1,000: layer 2 LLR 1 of the first two and layer 3 LLR 0 of the third come
# out 0 against -2.01, +3.09 and -2.11. No result is held. In the first, z or G computed exactly
# gives the LLR its sign; in the second, only the Schur products of the first pass; in the third, G.
# They are judged by the agreement check only.
DRAWN_RES = [
    (0xAA, "000000017ff0bd7ff03278a0687ff0f0b94eebb02e6ca65e7ab09e64bb9f2ab24ea9a88ee3b0fedfc05ecbba8e74"
           "b1aeccba0eccb96e5cb3be27aaae73b39e81"),
    (0x00, "000000018000138008f4800a03b6c8e14771874002ab37326438f1df27e30c3cb4af46a4464723e42b93002773ff"
           "2943ce2ec2ec20c26d0a141bf7549d00e25c"),
    (0xFF, "00000001a3e800aec800bb6800bcb8020cf4af1295b113d5e70b054d03e4af09a5fd0ba6420665adfdf45e0195a002"
           "75ff0075a105b3dd04f4f508b56a04550d"),
]

def regression_res(listed=REGRESSION_RES):
    """(word, fields, mods) of each regression RE."""
    res = []
    for code, text in listed:
        word = int(text, 16)
        h_parts, y_parts, sigma2, _ = model.unpack_re(word)
        res.append((word, (h_parts, y_parts, sigma2), mods_of(code)))
    return res


# SPECIFICATION RECEIVER
# Applies the interface rules to the beat stream in order: RE framing, configuration packets taken
# at block starts, block closing, the tag, and the layer-major readout of every closed block.
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.inputs = []
        self.expected = []
        self.resets = 0
        self.re_count = 0
        self.dropped = 0
        self.packets = 0
        self.rejected = 0
        self.shifts = [0] * 8
        self.beats_since = []
        self.reset_receiver(core=True)

    def reset_receiver(self, core):
        self.dropping = False
        self.partial = []
        if core:
            self.pending = DEFAULT_CONFIG
            self.block = None

    # stimulus
    def add_input(self, op, data=0, tlast=0, tuser=0, number=0):
        self.inputs.append((op, tuser, tlast, number, data))

    def beat(self, data, tlast, tuser=0):
        number = 0
        if tuser:
            self.take_packet(data)
        elif self.dropping:
            if tlast:
                self.dropping = False
        else:
            self.partial.append(data)
            if len(self.partial) == 4 and tlast:
                number = self.take_re(self.partial)
                self.partial = []
            elif len(self.partial) == 4:
                self.partial = []
                self.dropping = True
                self.dropped += 1
            elif tlast:
                self.partial = []
                self.dropped += 1
        self.add_input(OP_BEAT, data, tlast, tuser, number)
        self.beats_since.append(number)

    def packet(self, mods, scale, length, tlast=1):
        reserved = int(self.rng.integers(0, 1 << 62)) | int(self.rng.integers(0, 1 << 41)) << 62
        data = mod_code(mods) | (scale & 0xFF) << 8 | (length & 0x1FF) << 16 | reserved << 25
        self.beat(data & ((1 << 128) - 1), tlast, 1)

    def take_packet(self, data):
        length = (data >> 16) & 0x1FF
        self.packets += 1
        if length == 0 or length > BLOCK_MAX:
            self.rejected += 1
            return
        self.pending = (mods_of(data), (data >> 8) & 0xFF, length)

    def send_re(self, fields, beats=4, last_on=3, insert=None):
        word = pack_re(*fields, reserved=self.rng.integers(0, 1 << 20))
        return self.send_word(word, beats, last_on, insert)

    def send_word(self, word, beats=4, last_on=3, insert=None):
        for index in range(beats):
            if insert is not None and insert[0] == index:
                insert[1]()
            self.beat((word >> (128 * index)) & ((1 << 128) - 1), int(index == last_on))
        return word

    def re(self, mods=None, insert=None, **kwargs):
        if mods is None:
            mods = self.block[0][0] if self.block else self.pending[0]
        return self.send_re(random_re(self.rng, mods, **kwargs), insert=insert)

    def take_re(self, beats):
        word = sum(beat << (128 * index) for index, beat in enumerate(beats))
        if self.block is None:
            self.block = (self.pending, [])
        config, members = self.block
        mods, scale, length = config
        y_parts = [((word >> (384 + 24 * rx)) & 0xFFF, (word >> (396 + 24 * rx)) & 0xFFF) for rx in range(4)]
        y_signed = [v - 4096 if v >= 2048 else v for pair in y_parts for v in pair]
        shift = spec_shift(y_signed)
        model_shift = model.scale_shift(np.array(y_signed, dtype=np.int64))
        if int(model_shift) != shift:
            raise ValueError(f"{self.name}: model shift {model_shift} against {shift} for y {y_signed}")
        self.shifts[shift] += 1
        block_end = int(len(members) + 1 == length)
        tag = shift | mod_code(mods) << 3 | block_end << 11 | scale << 12
        llr = model.lane_llr((word & ~TAG_MASK) | tag << TAG_LSB)
        self.check_llr(llr, mods)
        self.re_count += 1
        members.append((self.re_count, llr))
        if block_end:
            self.close_block()
        return self.re_count

    def check_llr(self, llr, mods):
        for layer, modulation in enumerate(mods):
            for index in range(8):
                value = llr_field(llr, layer, index)
                if index >= BITS_PER_SYMBOL[modulation] and value != 0:
                    raise ValueError(f"{self.name}: model LLR {index} of layer {layer} is not 0")
                if value == 0x20:
                    raise ValueError(f"{self.name}: model LLR outside [-31, 31]")

    def close_block(self):
        config, members = self.block
        self.expected += block_beats(config[0], members)
        self.block = None

    # An ingress reset that cuts a block keeps some of the REs sent before it and closes the block with
    # a pad RE. Only REs followed by fewer than 12 beats may be lost, so the block must hold an RE
    # older than that, and the expectation lists every count of REs that can remain.
    def cut_block(self):
        (mods, scale, _), members = self.block
        recent = self.beats_since[-LOSS_FREE_BEATS:]
        at_risk = sum(1 for number, _ in members if number in recent)
        if len(members) - at_risk < 1:
            raise ValueError(f"{self.name}: the cut block must keep an RE that no ingress reset can lose")
        # the pad's tag carries an LLR scale of 0, so every LLR of the pad is 0
        tag = mod_code(mods) << 3 | 1 << 11
        pad = (0, model.lane_llr(tag << TAG_LSB))
        if pad[1] != 0:
            raise ValueError(f"{self.name}: the pad RE's LLRs are not all 0")
        self.expected.append((KIND_CHOICE, 0, 0, 0, 0, 0, 0))
        for kept in range(len(members) - at_risk, len(members) + 1):
            self.expected.append((KIND_OPTION, 0, 0, members[0][0], 0, 0, kept | len(members) << 16))
            self.expected += block_beats(mods, members[:kept] + [pad])
            self.expected.append((KIND_OPTION_END, 0, 0, 0, 0, 0, 0))
        self.expected.append((KIND_CHOICE_END, 0, 0, 0, 0, 0, 0))
        self.block = None

    # sequencing
    # An idle source offers nothing during the reset and its next beat from the release on, so that
    # beat is taken in the first cycle of tready. Both resets together act as a core reset.
    def reset(self, core, stop_clock=False, hold=8, idle=False, both=False):
        if not core and self.block is not None:
            self.cut_block()
        self.add_input(OP_RESET, int(core) | int(stop_clock) << 1 | int(idle) << 3 | int(both) << 4
                       | (hold & 0xFF) << 8)
        self.expected.append((KIND_RESET, 0, 0, 0, 0, 0, int(core)))
        self.resets += 1
        self.beats_since = []
        self.reset_receiver(core)

    # With the LLR output stopped, the bench sends these REs until the input has stalled, resets ingress
    # there and skips the rest, so each of them is either taken before the reset or lost. Blocks of one
    # RE keep that exact.
    def stalled_ingress_reset(self, count, stop_cycles, hold=8):
        if self.block is not None or self.pending[2] != 1:
            raise ValueError(f"{self.name}: a stalled ingress reset needs blocks of one RE")
        self.add_input(OP_RESET, 1 << 2 | (hold & 0xFF) << 8)
        self.ready(READY_LOW, hold=stop_cycles, after=READY_HIGH)
        for _ in range(count):
            self.re()
        self.add_input(OP_SKIP_END)
        self.expected.append((KIND_RESET, 0, 0, 0, 0, 0, 0))
        self.resets += 1
        self.reset_receiver(False)

    def drain(self):
        self.add_input(OP_WAIT_OUTPUT, len(self.expected))

    def wait_for_beat(self, index):
        self.add_input(OP_WAIT_OUTPUT, index)

    # An idle input lets the RE assembler frame every beat taken, which no ingress reset can then lose.
    # That holds while the lanes take REs, as in every run that waits this long.
    def wait(self, cycles):
        self.add_input(OP_WAIT, cycles)
        if cycles >= FRAMING_CYCLES:
            self.beats_since = []

    def pace(self, mode, gap_percent=0, gap_max=0, period_ps=0):
        self.add_input(OP_PACE, mode | gap_percent << 8 | gap_max << 16 | period_ps << 32)

    def ready(self, mode, percent=100, hold=0, after=READY_HIGH, low=0, high=0):
        self.add_input(OP_READY, mode | percent << 8 | hold << 16 | after << 48 | low << 64 | high << 96)

    def window(self, start):
        self.expected.append((KIND_WINDOW_START if start else KIND_WINDOW_STOP, 0, 0, 0, 0, 0, 0))

    # output
    def check_reset_choices(self):
        beats = [item for item in self.expected]
        for position, item in enumerate(beats):
            if item[0] != KIND_RESET or item[6] == 1 or position + 1 == len(beats):
                continue
            after = beats[position + 1]
            if after[0] != KIND_BEAT:
                raise ValueError(f"{self.name}: an ingress reset must be followed by a beat")
            before = [b for b in beats[max(0, position - 64):position] if b[0] == KIND_BEAT and b[1]]
            if any(b[6] == after[6] and b[4] == after[4] for b in before):
                raise ValueError(f"{self.name}: the first block after a reset repeats an earlier one")

    def write(self, folder):
        if self.block is not None or self.partial or self.dropping:
            raise ValueError(f"{self.name}: the stream ends inside a block or an RE")
        self.check_reset_choices()
        header = "// Generated by model/write_cases.py\n"
        inputs = [(OP_HEADER, 0, 0, 0, len(self.inputs) + 2 | MAGIC << 32)] + self.inputs + [(OP_END, 0, 0, 0, 0)]
        with open(folder / f"{self.name}_in.hex", "w") as out:
            out.write(header)
            for op, tuser, tlast, number, data in inputs:
                value = op << 156 | tuser << 153 | tlast << 152 | number << 128 | data
                out.write(f"{value:040x}\n")
        expected = [(KIND_HEADER, 0, 0, 0, 0, 0, len(self.expected) + 2 | MAGIC << 32)] + self.expected
        expected.append((KIND_END, 0, 0, 0, 0, 0, 0))
        with open(folder / f"{self.name}_out.hex", "w") as out:
            out.write(header)
            for kind, first, closed, number, layer, last, data in expected:
                value = kind << 108 | first << 107 | closed << 98 | number << 74 | layer << 65 | last << 64 | data
                out.write(f"{value:028x}\n")
        beats = sum(1 for item in self.expected if item[0] == KIND_BEAT)
        print(f"{self.name}: {self.re_count} REs, {beats} LLR beats, {self.dropped} REs dropped, "
              f"{self.packets} packets ({self.rejected} rejected), {self.resets} resets, shifts {self.shifts}")


def block_beats(mods, members):
    """Expected beats of one closed block: layer-major, ten LLRs a beat, members as (number, llr)."""
    items = []
    first = True
    for layer in range(4):
        count = BITS_PER_SYMBOL[mods[layer]]
        llrs = [llr_field(llr, layer, index) for _, llr in members for index in range(count)]
        beats = [llrs[start:start + LLRS_PER_BEAT] for start in range(0, len(llrs), LLRS_PER_BEAT)]
        for position, group in enumerate(beats):
            data = sum(value << (6 * slot) for slot, value in enumerate(group))
            last = position == len(beats) - 1
            closed = len(members) if last and layer == 3 else 0
            number = members[0][0] if first else 0
            items.append((KIND_BEAT, int(first), closed, number, layer, int(last), data))
            first = False
    return items


def random_mods(rng):
    return tuple(int(m) for m in rng.integers(0, 4, size=4))


ROTATIONS = [(QPSK, QAM16, QAM64, QAM256), (QAM16, QAM64, QAM256, QPSK),
             (QAM64, QAM256, QPSK, QAM16), (QAM256, QPSK, QAM16, QAM64)]


# RUNS
def workload():
    case = Case("workload", 101)
    plan = [(QAM256,) * 4, (QPSK,) * 4, (QAM16,) * 4, (QAM64,) * 4] + ROTATIONS
    scales = [2, 16, 8, 4, 4, 6, 8, 3]
    length = 128
    case.pace(PACE_FULL)
    for block, mods in enumerate(plan):
        if block == 2:
            case.window(True)
        if block == len(plan) - 1:
            case.window(False)
        case.packet(mods, scales[block], length)
        for _ in range(length):
            case.re()
    return case


def latency():
    case = Case("latency", 102)
    case.pace(PACE_FULL)
    plan = [(QAM256,) * 4] * 8 + ROTATIONS + [(QPSK,) * 4] * 4 + [(QAM64,) * 4] * 4
    for mods in plan:
        case.packet(mods, 16, 1)
        case.re()
        case.drain()
        case.wait(int(case.rng.integers(5, 60)))
    return case


def loaded():
    case = Case("loaded", 103)
    case.packet((QAM256,) * 4, 4, 1)
    case.pace(PACE_RATE, period_ps=22371)
    for _ in range(160):
        case.re()
    return case


def config():
    case = Case("config", 104)
    rng = case.rng
    case.pace(PACE_GAPS, gap_percent=10, gap_max=6)

    # reset values, then length 1 with every modulation on every layer
    for _ in range(3):
        case.re()
    for mods in ROTATIONS + [random_mods(rng) for _ in range(8)]:
        case.packet(mods, 16, 1)
        case.re()

    # a shorter length arriving mid-block waits for the next block
    case.packet((QAM256,) * 4, 16, 16)
    for index in range(16):
        if index == 10:
            case.packet((QPSK, QAM256, QAM16, QAM64), 16, 4)
        case.re()
    for _ in range(4):
        case.re()

    # just before the last RE, just after the first RE, and inside the last RE
    case.packet((QAM64,) * 4, 16, 6)
    for index in range(6):
        if index == 5:
            case.packet((QAM16, QAM16, QAM256, QPSK), 40, 5)
        case.re()
    for index in range(5):
        if index == 1:
            case.packet((QPSK, QAM64, QAM64, QAM256), 9, 3)
        case.re()
    for index in range(3):
        if index == 2:
            case.re(insert=(2, lambda: case.packet((QAM256, QAM16, QPSK, QPSK), 16, 2)))
        else:
            case.re()
    for _ in range(2):
        case.re()

    # a packet inside a block's first RE applies to that block
    case.packet((QAM64,) * 4, 16, 3)
    case.re(insert=(1, lambda: case.packet((QAM16, QPSK, QAM256, QAM64), 12, 2)))
    case.re()
    case.re(insert=(3, lambda: case.packet((QPSK, QAM256, QAM64, QAM16), 20, 2)))
    case.re()

    # a packet during a drop is taken and its tlast does not end the drop
    case.send_re(random_re(rng, (QPSK,) * 4), last_on=-1)
    case.packet((QAM256, QAM64, QAM16, QPSK), 10, 3, tlast=1)
    case.beat(int(rng.integers(0, 1 << 62)), 0)
    case.packet((QAM16, QAM256, QAM256, QAM16), 14, 2, tlast=1)
    case.beat(int(rng.integers(0, 1 << 62)), 1)
    for _ in range(4):
        case.re()

    # rejected lengths and the last of several packets
    case.packet((QAM16,) * 4, 16, 3)
    case.packet((QAM64,) * 4, 200, 5)
    for length in (0, 257, 300, 511):
        case.packet(random_mods(rng), int(rng.integers(0, 256)), length)
    for _ in range(5):
        case.re()
    case.packet((QPSK,) * 4, 16, 0)
    for _ in range(5):
        case.re()

    # LLR scale
    for scale in (0, 1, 8, 15, 17, 32, 100, 255):
        case.packet((QAM256, QAM64, QAM16, QPSK), scale, 2)
        for _ in range(2):
            case.re()

    # full block of 256
    case.packet((QAM16, QAM64, QAM256, QPSK), 16, 256)
    for _ in range(256):
        case.re()

    # blocks of 40 and a short last block
    case.packet((QAM256,) * 4, 24, 40)
    for _ in range(40 * 3):
        case.re()
    case.packet((QAM256, QAM256, QAM64, QAM64), 24, 7)
    for _ in range(7):
        case.re()
    return case


# A Kronecker channel at correlation 0.95, 256-QAM, 29.8 dB and sigma^2 of 1 LSB. Its largest unscaled
# inverse diagonal is (G^-1)_00, with its leading one at bit 24 of the wide word, and three of its LLRs
# change when that position is read two bits too high.
# Drawn REs whose LLRs change when one input of the exponent unit's cross mode reads its leading one
# with bit 3 set (at 8 multipliers): the first six where that input's value enters the largest
# position so, one for each input, the next five where only its comparison with the largest so far
# does (inputs 3, 4, 5, 1 and 2; input 0 compares with nothing before it). The top's extreme run sends
# each once to each lane.
HEADROOM_RES = [
    (0xAA, "0000000820af9f3e5f607ffc4155d18b0b10e71041b8042fa90e304304d1521331aaf04fd305cfb4f5350c0c92b6"
           "f70443f7c486e5712c026203fd22cfe25380"),
    (0x39, "0000000119ff2c15fe52012e99fc5cc514cf0c0c2dd2e5fff0089eb617ad04f8f2230f0ff409cce5fa5fe119f0f4"
           "ff6f61decfac090def061fd1dd6f31000f71"),
    (0xFF, "000000011fca9c1d6d5518ecea038e7de8dcc9da8dc9eb4df1e33e98f65db2ef5e7afececcf18f58f29de2e86e7b"
           "f48ee0edcfd5f10ec9ec2f7afbbfd4f210f8"),
    (0x7F, "000000011bb178f33cd7074f901fef901ff15c4b0311191f87db3e0ac86ebef010672b510ebfee21e432201c6dad"
           "18c0c2c4f14d49e06438efb818cc0eebf12a"),
    (0x55, "00000000fdbef1fd9f08fcef10f9af0df32031f44044f54037f6b00cf4c026f61042f77034f8c00ff5503ef68055"
           "f7a04df88026f5c05ff6f074f82065f8d03f"),
    (0xFF, "00000000f06e4cf28e1afb3e99f74e2b09e0020b60320e007f0ea09509f01c0ba0460df08b0f309e06a02b081050"
           "09e08909c0970ae0490c30640db08a0d608a"),
    (0xFF, "00000000ed7f74f40f2cfeaf97fd0f4ffd3f64018f1afddf8800afaaff9f46057eec02df6405ff99fc7fdf031f53"
           "005f83057fc9fd5fdb048f3501cf6d063f9c"),
    (0x8C, "0000000002401bffeff8003ff2ff7010018fffffb00a009ff800cffe001ffc007ffc006fe5ffa01300b004ff7006"
           "feffe2ff9007ffcff4ffeff3ffeffa001016"),
    (0x55, "00000000024fce035fc5037fe101cfedf9d033f7200bf5b012f6100bfb7065f8504af6804bf75025ff202ffd1010"
           "fbb011fd3ff4fdd02dfb1014fb3020fd2019"),
    (0x86, "00000000fb5f88f1bfaffdbf00051003046022f890450010070e605802308bfe6f71fed027fe3f67f84028012000"
           "fa4fadfdcff3f8efdd02b02e042018011fe7"),
    (0xFF, "00000000c6bfc4dcb021ec2005ffff93245137fd0166064f63d97f9219a0df09009401deede15f9a0d0071012055"
           "08ef33f6cf6bec608af6f02115af990a9f6d"),
]

LEADING_ONE_RE = ("10dfd69293c9a2dae612ddff21ce28d1a228111c1c01551b71693851103420d02cb12429f0c73320432c"
                  "1fc62310122520782a9fb9241f40192f811bc")


def extreme():
    case = Case("extreme", 105)
    rng = case.rng
    case.pace(PACE_GAPS, gap_percent=5, gap_max=4)
    full = [(-2048, 2047), (2047, -2048), (-2048, -2048), (2047, 2047)]

    def full_scale_h():
        return [full[int(i)] for i in rng.integers(0, 4, size=16)]

    def rank_one_h(scale=400):
        u = rng.integers(-scale, scale, size=4)
        v = rng.integers(-4, 5, size=4)
        return [(int(u[rx] * v[layer]) // 4, int(u[rx] * v[(layer + 1) % 4]) // 4)
                for rx in range(4) for layer in range(4)]

    def equal_columns_h():
        column = [tuple(int(v) for v in rng.integers(-800, 800, size=2)) for _ in range(4)]
        return [column[rx] for rx in range(4) for _ in range(4)]

    def y_with_sum(total):
        parts = [0] * 8
        for index in range(8):
            share = total // (8 - index)
            parts[index] = share
            total -= share
        signs = rng.choice([-1, 1], size=8)
        return [(int(signs[2 * rx] * parts[2 * rx]), int(signs[2 * rx + 1] * parts[2 * rx + 1]))
                for rx in range(4)]

    zero_y = [(0, 0)] * 4
    cases = []
    for _ in range(4):
        cases.append(craft_re(rng, sigma2=0))
        cases.append(craft_re(rng, h=rank_one_h()))
        cases.append(craft_re(rng, h=rank_one_h(), sigma2=0))
        cases.append(craft_re(rng, h=equal_columns_h(), sigma2=1))
        cases.append(craft_re(rng, y=zero_y))
        cases.append(craft_re(rng, h=full_scale_h()))
        cases.append(craft_re(rng, h=full_scale_h(), sigma2=0))
        cases.append(craft_re(rng, h=full_scale_h(), y=[full[int(i)] for i in rng.integers(0, 4, size=4)]))
    cases.append(craft_re(rng, h=[(0, 0)] * 16, sigma2=0))
    cases.append(craft_re(rng, h=[(0, 0)] * 16, y=zero_y, sigma2=0))
    cases.append(craft_re(rng, h=rank_one_h(), y=zero_y, sigma2=0))
    cases.append(craft_re(rng, h=full_scale_h(), y=[(-2048, -2048)] * 4, sigma2=4095))
    cases.append(craft_re(rng, sigma2=4095))
    for total in (1, 127, 128, 4095, 4096, 8191, 8192, 16384):
        cases.append(craft_re(rng, y=y_with_sum(total)))
    plan = [(QAM256,) * 4, ROTATIONS[0], (QPSK,) * 4, ROTATIONS[2]]
    block = 4
    for start in range(0, len(cases), block):
        chunk = cases[start:start + block]
        mods = plan[(start // block) % len(plan)]
        scale = 255 if (start // block) % 5 == 4 else 16
        case.packet(mods, scale, len(chunk))
        for fields in chunk:
            case.send_re(fields)

    # correlated channels with cancelling symbols, one block for each modulation
    case.correlated = []
    for modulation in (QPSK, QAM16, QAM64, QAM256):
        res = correlated_set(rng, modulation)
        case.packet((modulation,) * 4, 16, len(res))
        for fields in res:
            case.send_re(fields)
            case.correlated.append((fields, (modulation,) * 4))

    # the width study's correlated channels and the widened results at their bounds, one block for
    # each modulation, drawn as in the lane's engine cases
    import engine_cases
    widths = engine_cases.study_res(np.random.default_rng(19)) + engine_cases.bound_res(np.random.default_rng(17)) \
        + engine_cases.observed_bound_res(np.random.default_rng(29))
    for modulation in (QPSK, QAM16, QAM64, QAM256):
        res = [entry[:3] for entry in widths if entry[3][0] == modulation]
        case.packet((modulation,) * 4, 16, len(res))
        for fields in res:
            case.send_re(fields)

    # the regression REs, each in a block of its own
    for word, _, mods in regression_res():
        case.packet(mods, 16, 1)
        case.send_word(word)

    # the leading-one RE once in each lane
    case.packet((QAM256,) * 4, 16, 4)
    for _ in range(4):
        case.send_word(int(LEADING_ONE_RE, 16))

    # the cross-update REs, each in a block of its own
    for word, _, mods in regression_res(CROSS_UPDATE_RES):
        case.packet(mods, 16, 1)
        case.send_word(word)

    # the headroom REs, each once in each lane
    for word, _, mods in regression_res(HEADROOM_RES):
        case.packet(mods, 16, 4)
        for _ in range(4):
            case.send_word(word)
    return case


# The bench checks the RTL against the model bit for bit. This checks the model against floating
# point on the correlated REs of the extreme run, the width study's extreme inputs, i.i.d. Rayleigh
# REs, Kronecker REs and the regression REs, up to a Gram condition number of 10^6. Every large LLR
# of an RE with sigma^2 of 1 LSB or more must agree in sign. Noiseless REs are listed, not judged:
# their reference is zero forcing with unbounded LLRs, and on near-singular 64-QAM and 256-QAM
# channels the model's signs differ from it.
AGREEMENT_CONDITION = 1e6
CASES_DIR = Path(__file__).resolve().parent.parent / "tests/cases/model_agreement"
IID_CASES = CASES_DIR / "iid_channels.txt"
IID_SEED = 31
IID_DRAWS = 2750
IID_BAND_DB = 10
KRONECKER_CASES = CASES_DIR / "kronecker_channels.txt"
KRONECKER_SEED = 41
KRONECKER_DRAWS = 4000
ILL_CONDITIONED = 1e3        # the check needs Kronecker REs above this condition number
KRONECKER_BANDS = (0.7, 0.9, 0.95)


def condition_number(h_parts, sigma2):
    hm = np.array([complex(a, b) for a, b in h_parts]).reshape(4, 4) / 2048.0
    return float(np.linalg.cond(hm.conj().T @ hm + sigma2 / 2048.0 * np.eye(4)))


# I.I.D. CASES
# Rayleigh REs from 0 to 40 dB and an amplitude of 0.1 to 0.4, with a random modulation on each
# layer. They are drawn once and committed, since the check must judge the same REs on every run.
def iid_draws():
    rng = np.random.default_rng(IID_SEED)
    draws = []
    for _ in range(IID_DRAWS):
        snr_db = float(rng.uniform(0.0, 40.0))
        amplitude = float(rng.uniform(0.1, 0.4))
        mods = random_mods(rng)
        word = pack_re(*random_re(rng, mods, snr_db=snr_db, amplitude=amplitude), reserved=0)
        draws.append((snr_db, amplitude, mods, word))
    return draws


def write_iid_cases(path):
    lines = [f"# Generated by python3 model/write_cases.py --write-agreement-cases: {IID_DRAWS} i.i.d. Rayleigh "
             f"REs, seed {IID_SEED}",
             "# SNR (dB), amplitude, modulation code, RE word"]
    for snr_db, amplitude, mods, word in iid_draws():
        lines.append(f"{snr_db:.3f} {amplitude:.4f} {mod_code(mods):02x} {word:0128x}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{path}: {IID_DRAWS} REs")


def case_lines(path, count, kind, accept=lambda fields: True):
    """Line number and fields of each case of a cases file, whose last field is the RE word."""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != count or len(fields[-1]) != 128 or not accept(fields):
            raise ValueError(f"line {number} is not {kind} case")
        yield number, fields


def read_iid_cases(path):
    """(SNR, fields, mods) of each RE of an i.i.d. cases file."""
    res = []
    for number, fields in case_lines(path, 4, "an i.i.d."):
        snr_db = float(fields[0])
        if not 0.0 <= snr_db <= 40.0:
            raise ValueError(f"line {number}: SNR {snr_db} dB outside 0 to 40 dB")
        h_parts, y_parts, sigma2, _ = model.unpack_re(int(fields[3], 16))
        res.append((snr_db, (h_parts, y_parts, sigma2), mods_of(int(fields[2], 16))))
    return res


def iid_band(snr_db):
    low = min(int(snr_db // IID_BAND_DB) * IID_BAND_DB, 40 - IID_BAND_DB)
    return f"{low}-{low + IID_BAND_DB}dB"


# KRONECKER CASES
# The width study's Kronecker channels from 20 to 40 dB, one modulation on all four layers, random and
# cancelling symbols in turn. Only REs with sigma^2 of 1 LSB or more are kept, since the rule covers
# no other. Half of them draw the correlation from 0.5 to 0.99 and half from 0.9 to 0.99, because
# most REs above a condition number of 1,000 come from high correlation.
def kronecker_draws():
    import fixed_point_study as study
    rng = np.random.default_rng(KRONECKER_SEED)
    draws = []
    for slot in range(KRONECKER_DRAWS):
        modulation = slot % 4
        cancelling = (slot // 4) % 2 == 1
        low = 0.9 if (slot // 8) % 2 else 0.5
        sigma2 = 0
        while sigma2 < 1:
            rho = round(float(rng.uniform(low, 0.99)), 4)
            snr_db = round(float(rng.uniform(20.0, 40.0)), 3)
            h_parts, y_parts, sigma2, _ = study.correlated_channel(rng, modulation, snr_db, rho, cancelling)
        word = pack_re(h_parts, y_parts, sigma2, reserved=0)
        draws.append((rho, snr_db, cancelling, (modulation,) * 4, word))
    return draws


def write_kronecker_cases(path):
    draws = kronecker_draws()
    ill_conditioned = 0
    for *_, word in draws:
        h_parts, _, sigma2, _ = model.unpack_re(word)
        ill_conditioned += condition_number(h_parts, sigma2) > ILL_CONDITIONED
    lines = [f"# Generated by python3 model/write_cases.py --write-kronecker-cases: {KRONECKER_DRAWS} Kronecker "
             f"REs with sigma^2 of 1 LSB or more, seed {KRONECKER_SEED}, {ill_conditioned} of them above a "
             f"condition number of {ILL_CONDITIONED:g}",
             "# correlation, SNR (dB), symbols, modulation code, RE word"]
    for rho, snr_db, cancelling, mods, word in draws:
        symbols = "cancelling" if cancelling else "random"
        lines.append(f"{rho:.4f} {snr_db:.3f} {symbols} {mod_code(mods):02x} {word:0128x}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{path}: {KRONECKER_DRAWS} REs, {ill_conditioned} above a condition number of {ILL_CONDITIONED:g}")


def read_kronecker_cases(path):
    """(correlation, fields, mods) of each RE of a Kronecker cases file."""
    res = []
    for number, fields in case_lines(path, 5, "a Kronecker", lambda fields: fields[2] in ("random", "cancelling")):
        rho, snr_db = float(fields[0]), float(fields[1])
        if not 0.5 <= rho <= 0.99 or not 20.0 <= snr_db <= 40.0:
            raise ValueError(f"line {number}: correlation {rho} or SNR {snr_db} dB outside the draw")
        h_parts, y_parts, sigma2, _ = model.unpack_re(int(fields[4], 16))
        res.append((rho, (h_parts, y_parts, sigma2), mods_of(int(fields[3], 16))))
    return res


def kronecker_band(rho):
    edges = (0.5,) + KRONECKER_BANDS + (0.99,)
    upper = next((index for index in range(1, len(edges) - 1) if rho < edges[index]), len(edges) - 1)
    return f"{edges[upper - 1]:g}-{edges[upper]:g}"


# ROWS
# A row is (set, bits, channel, sigma^2 class, REs, worst condition, agreeing, compared), with bits 0
# for mixed modulations and a sigma^2 class of 1 for 1 LSB or more. A miss is one disagreeing LLR of a
# judged RE: (set, bits, channel, RE, sigma^2, condition, layer, LLR, model value, floating-point value),
# where RE counts the REs of its set from 0.
def agreement_rows(iid, kronecker):
    import engine_cases
    groups = {}

    def add(key, index, fields, mods):
        if condition_number(fields[0], fields[2]) <= AGREEMENT_CONDITION:
            groups.setdefault(key + (min(fields[2], 1),), []).append((index, fields, mods))

    for index, (fields, mods) in enumerate(extreme().correlated):
        diagonal = (fields[0][0][0] - fields[0][1][0]) / 2048.0
        add(("correlated", BITS_PER_SYMBOL[mods[0]], f"d={diagonal:.2f}"), index, fields, mods)
    for index, fields in enumerate(engine_cases.extreme_res(np.random.default_rng(11))):
        add(("extreme", 0, "-"), index, fields, (QAM256, QAM64, QAM16, QPSK))
    for index, (snr_db, fields, mods) in enumerate(iid):
        add(("iid", 0, iid_band(snr_db)), index, fields, mods)
    for index, (rho, fields, mods) in enumerate(kronecker):
        add(("kronecker", BITS_PER_SYMBOL[mods[0]], kronecker_band(rho)), index, fields, mods)
    for index, (_, fields, mods) in enumerate(regression_res(REGRESSION_RES + CROSS_UPDATE_RES + DRAWN_RES)):
        add(("regression", 0, "-"), index, fields, mods)

    rows = []
    misses = []
    for key, members in sorted(groups.items()):
        agreeing, compared, found = sign_agreement([(fields, mods) for _, fields, mods in members])
        conditions = [condition_number(fields[0], fields[2]) for _, fields, _ in members]
        rows.append((*key, len(members), max(conditions), agreeing, compared))
        if key[3] >= 1:
            for item, layer, llr, value, reference in found:
                index, fields, _ = members[item]
                misses.append((*key[:3], index, fields[2], conditions[item], layer, llr, value, reference))
    return rows, misses


def write_agreement_rows(path, rows, misses):
    lines = ["# rows of python3 model/write_cases.py --write-agreement-rows",
             "# set bits channel sigma2 REs condition agreeing compared"]
    lines += [" ".join(str(value) for value in row) for row in rows]
    if misses:
        lines.append("# miss set bits channel RE sigma2 condition layer LLR model floating-point")
        lines += ["miss " + " ".join(str(value) for value in miss) for miss in misses]
    Path(path).write_text("\n".join(lines) + "\n")


def read_agreement_rows(path):
    rows = []
    misses = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "miss":
            name, bits, channel, index, sigma2, condition, layer, llr, value, reference = fields[1:]
            misses.append((name, int(bits), channel, int(index), int(sigma2), float(condition), int(layer), int(llr),
                           int(value), float(reference)))
        else:
            name, bits, channel, sigma2, count, worst, agreeing, compared = fields
            rows.append((name, int(bits), channel, int(sigma2), int(count), float(worst), int(agreeing),
                         int(compared)))
    for row in rows:
        listed = sum(1 for miss in misses if miss[:3] == row[:3])
        if row[3] >= 1 and listed != row[7] - row[6]:
            raise ValueError(f"{row[7] - row[6]} LLRs of {' '.join(map(str, row[:3]))} differ, {listed} miss lines")
    return rows, misses


def judge_agreement(rows, misses):
    judged = [row for row in rows if row[3] >= 1]
    print("set         bits  channel    sigma^2   REs  condition  agree")
    for name, bits, channel, sigma2, count, worst, agreeing, compared in rows:
        state = "listed" if sigma2 < 1 and agreeing != compared else ("MISS" if agreeing != compared else "ok")
        sigma = "0" if sigma2 < 1 else ">= 1"
        print(f"{name:10s}  {bits or 'mixed':>5}  {channel:>9}  {sigma:>7}  {count:>4}  {worst:9.3g}"
              f"  {agreeing} of {compared}  {state}")
    for name, bits, channel, index, sigma2, condition, layer, llr, value, reference in misses:
        print(f"MISS {name} {bits or 'mixed'} {channel} RE {index}: sigma^2 {sigma2}, condition {condition:.4g}, "
              f"layer {layer}, LLR {llr}, model {value}, floating point {reference:.2f}")

    # one line a set with misses, which a row of signoff/pending can name
    for name in sorted({miss[0] for miss in misses}):
        found = [miss for miss in misses if miss[0] == name]
        res = {miss[1:4] for miss in found}
        conditions = [miss[5] for miss in found]
        variances = [miss[4] for miss in found]
        print(f"AGREEMENT MISS: {name}, {len(found)} of {sum(row[7] for row in judged if row[0] == name)} LLRs "
              f"differ in sign, in {len(res)} REs, condition {min(conditions):.0f} to {max(conditions):.0f}, "
              f"sigma^2 {min(variances)} to {max(variances)} LSB")

    agreeing = sum(row[6] for row in judged)
    compared = sum(row[7] for row in judged)
    iid = sum(row[4] for row in judged if row[0] == "iid")
    kronecker = sum(row[4] for row in judged if row[0] == "kronecker")
    ill_conditioned = [row for row in judged if row[0] == "kronecker" and row[5] > ILL_CONDITIONED]
    listed = [row for row in rows if row[3] < 1 and row[6] != row[7]]
    print(f"sigma^2 of 1 LSB or more: {agreeing} of {compared} LLRs with a floating-point magnitude of "
          f"{AGREEMENT_THRESHOLD:g} or more agree in sign, {iid} i.i.d. and {kronecker} Kronecker REs judged")
    print(f"noiseless REs, listed: {sum(row[7] - row[6] for row in listed)} LLRs of "
          f"{sum(row[7] for row in rows if row[3] < 1)} differ, in {len(listed)} groups")
    if compared == 0:
        print("model_agreement: FAIL, no LLR with sigma^2 of 1 LSB or more was compared")
        return False
    if iid == 0:
        print("model_agreement: FAIL, no i.i.d. RE with sigma^2 of 1 LSB or more up to condition 10^6 was judged")
        return False
    if not ill_conditioned:
        print("model_agreement: FAIL, no Kronecker RE with sigma^2 of 1 LSB or more above condition 10^3 "
              "was judged")
        return False
    if compared != agreeing:
        print(f"model_agreement: FAIL, {compared - agreeing} LLRs with sigma^2 of 1 LSB or more differ in sign")
        return False
    print("model_agreement: PASS")
    return True


def agreement(iid_path, kronecker_path, rows_file=None):
    if rows_file:
        try:
            loaded = read_agreement_rows(rows_file)
        except (OSError, ValueError) as error:
            print(f"model_agreement: FAIL, cannot read {rows_file}: {error}")
            return False
        return judge_agreement(*loaded)
    loaded = []
    for path, read in ((iid_path, read_iid_cases), (kronecker_path, read_kronecker_cases)):
        try:
            loaded.append(read(path))
        except (OSError, ValueError) as error:
            print(f"model_agreement: FAIL, cannot read {path}: {error}")
            return False
    return judge_agreement(*agreement_rows(*loaded))


def reset():
    case = Case("reset", 106)
    mods = (QAM256, QAM64, QAM16, QPSK)
    case.pace(PACE_FULL)
    case.packet(mods, 2, 1)

    def cut(fields, after, core, stop_clock=False):
        word = pack_re(*fields, reserved=0)
        for index in range(after + 1):
            case.beat((word >> (128 * index)) & ((1 << 128) - 1), int(index == 3))
        case.reset(core, stop_clock=stop_clock, hold=int(case.rng.integers(4, 16)))
        for index in range(after + 1, 4):
            case.beat((word >> (128 * index)) & ((1 << 128) - 1), int(index == 3))

    # ingress alone, mid-RE
    for _ in range(60):
        case.re()
    cut(random_re(case.rng, mods), 1, core=False)
    for _ in range(60):
        case.re()

    # core alone, mid-RE, then the reset configuration
    cut(random_re(case.rng, mods), 2, core=True)
    for _ in range(6):
        case.re()
    case.packet(mods, 2, 1)
    for _ in range(60):
        case.re()

    # ingress alone, between REs
    cut(random_re(case.rng, mods), 3, core=False)
    for _ in range(60):
        case.re()

    # core alone with clk_core stopped, a packet first after the release
    cut(random_re(case.rng, mods), 0, core=True, stop_clock=True)
    case.packet((QAM16, QAM256, QAM256, QAM64), 20, 1)
    for _ in range(60):
        case.re()

    # core alone while a long block is read out
    case.packet((QAM256,) * 4, 16, 48)
    for _ in range(48):
        case.re()
    case.wait_for_beat(len(case.expected) - 60)
    case.reset(True, hold=6)
    case.packet(mods, 2, 1)
    for _ in range(20):
        case.re()

    # ingress alone with the lanes busy
    for _ in range(40):
        case.re()
    cut(random_re(case.rng, mods), 2, core=False)
    for _ in range(40):
        case.re()

    # ingress alone inside a block: the block ends with a pad RE, and the next block starts whole
    case.packet((QAM64, QAM256, QPSK, QAM16), 11, 16)
    for _ in range(6):
        case.re()
    cut(random_re(case.rng, mods), 1, core=False)
    for _ in range(32):
        case.re()
    for _ in range(9):
        case.re()
    cut(random_re(case.rng, mods), 3, core=False)
    for _ in range(32):
        case.re()

    # core alone with the source idle, then a packet and a whole RE from the first cycle of tready
    case.packet((QAM256,) * 4, 16, 8)
    for _ in range(5):
        case.re()
    case.reset(True, hold=5, idle=True)
    case.packet((QAM16, QPSK, QAM256, QAM64), 12, 1)
    for _ in range(12):
        case.re()

    # ingress alone with the source idle, inside a block
    case.packet((QPSK, QAM16, QAM64, QAM256), 20, 12)
    for _ in range(7):
        case.re()
    case.reset(False, hold=5, idle=True)
    for _ in range(24):
        case.re()

    # pulses of about 200 ps on each reset alone
    case.packet(mods, 2, 1)
    for _ in range(30):
        case.re()
    case.reset(False, hold=0)
    for _ in range(30):
        case.re()
    case.reset(True, hold=0)
    case.packet(mods, 2, 1)
    for _ in range(30):
        case.re()

    # both resets together, inside a block, and a packet first after the later release
    case.packet((QAM16,) * 4, 7, 6)
    for _ in range(9):
        case.re()
    case.reset(True, hold=6, both=True)
    case.packet((QAM64, QPSK, QAM256, QAM16), 30, 3)
    for _ in range(30):
        case.re()

    # ingress alone inside a block after the input has been idle long enough to frame every beat, so
    # the block keeps all three REs and its pad
    case.packet((QAM256,) * 4, 16, 4)
    for _ in range(3):
        case.re()
    case.wait(FRAMING_CYCLES)
    case.reset(False, hold=3, idle=True)
    return case


def stall_reset():
    case = Case("stall_reset", 110)
    mods = (QAM256, QAM64, QAM16, QPSK)
    case.pace(PACE_FULL)
    case.packet(mods, 2, 1)
    for _ in range(20):
        case.re()

    # ingress alone with the output stopped, the lanes full and the FIFO full
    case.stalled_ingress_reset(640, stop_cycles=9000)
    for _ in range(40):
        case.re()
    return case


def gaps():
    case = Case("gaps", 107)
    rng = case.rng
    case.pace(PACE_GAPS, gap_percent=15, gap_max=40)
    case.ready(READY_RANDOM, percent=70)
    length = 5
    case.packet((QAM256,) * 4, 3, length)
    count = 0
    while count < 200:
        choice = rng.integers(0, 10)
        if choice == 0:
            # tlast early, the RE is dropped
            fields = random_re(rng, (QPSK,) * 4)
            beats = int(rng.integers(1, 4))
            case.send_re(fields, beats=beats, last_on=beats - 1)
        if choice == 1:
            # tlast missing, dropped up to the next tlast
            fields = random_re(rng, (QPSK,) * 4)
            case.send_re(fields, beats=4, last_on=-1)
            for _ in range(int(rng.integers(0, 5))):
                case.beat(int(rng.integers(0, 1 << 62)), 0)
            if rng.integers(0, 2):
                case.packet(random_mods(rng), int(rng.integers(1, 20)), length, tlast=1)
            case.beat(int(rng.integers(0, 1 << 62)), 1)
        if choice == 2:
            mods = random_mods(rng)
            where = int(rng.integers(1, 4))
            case.re(insert=(where, lambda m=mods: case.packet(m, int(rng.integers(1, 20)), length,
                                                             tlast=int(rng.integers(0, 2)))))
        else:
            case.re()
        count += 1
    while case.block is not None:
        case.re()
    return case


# The first stall fills both regroup halves, every lane's engine, result FIFO and queue, and holds
# llr_ready low with every lane's phases A, B and C full, for far longer than a lane interval. The
# decoder then reads in bursts, holding tready low while both halves fill, so the lanes stay backed up
# and their results meet older results still waiting in the result FIFO.
def backpressure():
    case = Case("backpressure", 109)
    case.pace(PACE_FULL)
    case.ready(READY_LOW, hold=6500, after=READY_BURST, low=150, high=30)
    case.packet((QAM256, QAM64, QAM256, QAM16), 3, 8)
    for _ in range(1400):
        case.re()
    case.ready(READY_HIGH)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests/cases/bench"))
    parser.add_argument("--agreement", action="store_true",
                        help="compare the model with floating point on the extreme, i.i.d., Kronecker and "
                             "regression REs")
    parser.add_argument("--agreement-rows", help="judge these agreement rows instead of running the model")
    parser.add_argument("--agreement-cases", default=str(IID_CASES), help="the i.i.d. cases of the comparison")
    parser.add_argument("--kronecker-cases", default=str(KRONECKER_CASES),
                        help="the Kronecker cases of the comparison")
    parser.add_argument("--write-agreement-cases", action="store_true", help="draw the i.i.d. cases again")
    parser.add_argument("--write-kronecker-cases", action="store_true", help="draw the Kronecker cases again")
    parser.add_argument("--write-agreement-rows", metavar="FILE", help="write the comparison's rows to FILE")
    args = parser.parse_args()
    if args.write_agreement_cases or args.write_kronecker_cases:
        if args.write_agreement_cases:
            write_iid_cases(args.agreement_cases)
        if args.write_kronecker_cases:
            write_kronecker_cases(args.kronecker_cases)
        return
    if args.write_agreement_rows:
        rows, misses = agreement_rows(read_iid_cases(args.agreement_cases), read_kronecker_cases(args.kronecker_cases))
        write_agreement_rows(args.write_agreement_rows, rows, misses)
        return
    if args.agreement or args.agreement_rows:
        sys.exit(0 if agreement(args.agreement_cases, args.kronecker_cases, args.agreement_rows) else 1)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for case in (workload(), latency(), loaded(), config(), extreme(), reset(), stall_reset(),
                 gaps(), backpressure()):
        case.write(folder)


if __name__ == "__main__":
    main()
