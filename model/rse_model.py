#!/usr/bin/env python3
# Reduce-scatter port reference model

import argparse
import sys
import zlib
from fractions import Fraction

FP32_QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
E4M3_QNAN = 0x7F
E4M3_MAX = 0x7E
ALIGN_WORD = 0xC3C35A5AA5A53C3C0F0F
LFSR_TAPS = 0x80200003
SEED_STEP = 0x9E3779B9
FLIT_DATA = 1
HOPS = {"first": 0, "middle": 1, "last": 2}
MIN_NORMAL = Fraction(1, 2 ** 126)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def pow2(exponent):
    return Fraction(2) ** exponent


# FP32 words

def fp32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp32_is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def fp32_value(bits):
    """Return (sign, magnitude) of a finite FP32 word, with subnormals flushed."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return sign, Fraction(0)
    mantissa = (bits & 0x7FFFFF) | 0x800000
    return sign, mantissa * pow2(exponent - 150)


def fp32_round(sign, magnitude):
    """Round an exact magnitude to FP32 with RNE, overflow to Inf and flush below 2^-126."""
    if magnitude == 0 or magnitude < MIN_NORMAL:
        return sign << 31
    exponent = floor_log2(magnitude)
    scaled = magnitude / pow2(exponent - 23)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)


def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else FP32_QNAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b
    sign_a, mag_a = fp32_value(a)
    sign_b, mag_b = fp32_value(b)
    exact = (-mag_a if sign_a else mag_a) + (-mag_b if sign_b else mag_b)

    # Give an exact zero the IEEE round-to-nearest sign
    if exact == 0:
        if mag_a == 0 and mag_b == 0 and sign_a and sign_b:
            return 0x80000000
        return 0
    return fp32_round(1 if exact < 0 else 0, abs(exact))


def fp32_sub(a, b):
    if fp32_is_nan(b):
        return FP32_QNAN
    return fp32_add(a, b ^ 0x80000000)


def bf16_to_fp32(half):
    return (half & 0xFFFF) << 16


def bf16_rne(bits):
    if fp32_is_nan(bits):
        return BF16_QNAN
    if (bits >> 23) & 0xFF == 0:
        return (bits >> 16) & 0x8000
    lsb = (bits >> 16) & 1
    return ((bits + 0x7FFF + lsb) >> 16) & 0xFFFF


# E4M3 and E8M0

def e4m3_is_nan(code):
    return code & 0x7F == 0x7F


def e4m3_value(code):
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    if exponent == 0:
        magnitude = mantissa * pow2(-9)
    else:
        magnitude = (8 + mantissa) * pow2(exponent - 10)
    return code >> 7, magnitude


def decode(code, scale):
    if scale == 0xFF or e4m3_is_nan(code):
        return FP32_QNAN
    sign, magnitude = e4m3_value(code)
    exponent = (code >> 3) & 0xF
    if exponent != 0 and (exponent - 7) + (scale - 127) >= 128:
        return (sign << 31) | 0x7F800000
    return fp32_round(sign, magnitude * pow2(scale - 127))


def block_scale(sums):
    """Return the new scale of a block, or None for a block holding NaN or Inf."""
    if any(fp32_is_nan(s) or fp32_is_inf(s) for s in sums):
        return None
    maximum = max(fp32_value(s)[1] for s in sums)
    if maximum == 0:
        return 0
    return min(max(floor_log2(maximum) - 8 + 127, 0), 254)


def e4m3_encode(sign, magnitude):
    if magnitude == 0:
        return sign << 7
    if magnitude < pow2(-6):
        return (sign << 7) | int(magnitude / pow2(-9))
    exponent = floor_log2(magnitude)
    mantissa = int(magnitude / pow2(exponent - 3)) - 8
    return (sign << 7) | ((exponent + 7) << 3) | mantissa


def requantize(s, scale, rnd8):
    sign, magnitude = fp32_value(s)
    shifted = magnitude * pow2(127 - scale)
    if shifted == 0:
        ulp_exponent = -9
    else:
        ulp_exponent = max(floor_log2(shifted), -6) - 3
    steps = shifted / pow2(ulp_exponent)
    whole = steps.numerator // steps.denominator
    fraction = int((steps - whole) * 256)
    if fraction + rnd8 >= 256:
        whole += 1
    result = whole * pow2(ulp_exponent)
    if result > 448:
        result = Fraction(448)
    return e4m3_encode(sign, result)


def dequantize(code, scale):
    sign, magnitude = e4m3_value(code)
    return fp32_round(sign, magnitude * pow2(scale - 127))


def reduce_block(codes, scale, shards, residuals, rnds, first_hop=False, last_hop=False):
    """Reduce one block of 32 elements; return (new scale, codes, residual or result words)."""
    sums = []
    for code, shard, residual in zip(codes, shards, residuals):
        x = 0 if first_hop else decode(code, scale)
        s = fp32_add(fp32_add(x, bf16_to_fp32(shard)), bf16_to_fp32(residual))
        sums.append(s)
    new_scale = block_scale(sums)
    if new_scale is None:
        return 0xFF, [E4M3_QNAN] * len(codes), [BF16_QNAN] * len(codes)
    out_codes = []
    out_words = []
    for s, rnd8 in zip(sums, rnds):
        q = requantize(s, new_scale, rnd8)
        out_codes.append(q)
        if last_hop:
            out_words.append(bf16_rne(s))
        else:
            out_words.append(bf16_rne(fp32_sub(s, dequantize(q, new_scale))))
    return new_scale, out_codes, out_words


# Stochastic rounding source

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_seed(seed, lane):
    state = (seed ^ (SEED_STEP * (lane + 1))) & 0xFFFFFFFF
    return state if state else 1


class Lanes:
    def __init__(self, seed, lanes=16):
        self.lanes = lanes
        self.states = [lfsr_seed(seed, lane) for lane in range(lanes)]

    def draw(self, lane):
        rnd8 = self.states[lane] & 0xFF
        self.states[lane] = lfsr_step(self.states[lane])
        return rnd8


# Flit format

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def flit_crc(flit):
    return zlib.crc32((flit & ((1 << 608) - 1)).to_bytes(76, "little"))


def flit_crc_ok(flit):
    return field(flit, 608, 32) == flit_crc(flit)


def make_header(job_id, flit_index, user, kind=FLIT_DATA):
    return kind | (job_id << 8) | (flit_index << 24) | (user << 40)


def make_flit(header, blocks):
    """Build a 640-bit flit from its header and two (scale, codes) blocks, CRC included."""
    flit = header & ((1 << 80) - 1)
    for block, (scale, codes) in enumerate(blocks):
        base = 80 + 264 * block
        for index, code in enumerate(codes):
            flit |= (code & 0xFF) << (base + 8 * index)
        flit |= (scale & 0xFF) << (base + 256)
    return flit | (flit_crc(flit) << 608)


def flit_blocks(flit):
    blocks = []
    for block in range(2):
        base = 80 + 264 * block
        codes = [field(flit, base + 8 * index, 8) for index in range(32)]
        blocks.append((field(flit, base + 256, 8), codes))
    return blocks


def lane_words(flit):
    """Return [(word 0, word 1)] for lanes 0 to 3."""
    return [(field(flit, 160 * lane, 80), field(flit, 160 * lane + 80, 80)) for lane in range(4)]


def reduce_flit(in_flit, stage_words, hop, lanes, job_id, flit_index, user):
    """Reduce one flit; return (outgoing flit or None on the last hop, four drain words).

    in_flit is ignored on the first hop. stage_words are the four 512-bit staging words.
    lanes is a Lanes object, stepped four times per lane.
    """
    count = lanes.lanes
    groups = 64 // count
    per_block = groups // 2
    first_hop = hop == HOPS["first"]
    last_hop = hop == HOPS["last"]
    if first_hop:
        blocks = [(0, [0] * 32), (0, [0] * 32)]
    else:
        blocks = flit_blocks(in_flit)
        if not flit_crc_ok(in_flit):
            blocks = [(0xFF, codes) for _, codes in blocks]

    # Gather operands and random bytes in the lane order
    shards = [[0] * 32, [0] * 32]
    residuals = [[0] * 32, [0] * 32]
    rnds = [[0] * 32, [0] * 32]
    for group in range(groups):
        block = group // per_block
        for lane in range(count):
            element = count * (group % per_block) + lane
            word = stage_words[group * count // 16]
            slot = (group * count) % 16 + lane
            shards[block][element] = field(word, 16 * slot, 16)
            residuals[block][element] = field(word, 256 + 16 * slot, 16)
            rnds[block][element] = lanes.draw(lane)

    out_blocks = []
    out_words = []
    for block in range(2):
        scale, codes = blocks[block]
        result = reduce_block(codes, scale, shards[block], residuals[block], rnds[block],
                              first_hop=first_hop, last_hop=last_hop)
        out_blocks.append((result[0], result[1]))
        out_words.append(result[2])

    # Pack drain words, 16 elements each
    drain = []
    for word_index in range(4):
        block = word_index // 2
        word = 0
        for slot in range(16):
            word |= out_words[block][16 * (word_index % 2) + slot] << (16 * slot)
        drain.append(word)
    if last_hop:
        return None, drain
    return make_flit(make_header(job_id, flit_index, user), out_blocks), drain


# Command line

def parse_int(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compute one flit of a reduce-scatter port.")
    sub = parser.add_subparsers(dest="command", required=True)

    flit = sub.add_parser("flit", help="reduce one flit")
    flit.add_argument("--hop", choices=sorted(HOPS), default="middle")
    flit.add_argument("--seed", type=parse_int, default=0)
    flit.add_argument("--job", type=parse_int, default=0)
    flit.add_argument("--index", type=parse_int, default=0, help="flit index within the job")
    flit.add_argument("--user", type=parse_int, default=0)
    flit.add_argument("--in", dest="in_flit", type=parse_int, default=0, help="incoming 640-bit flit")
    flit.add_argument("--stage", type=parse_int, nargs=4, default=[0, 0, 0, 0],
                      metavar="WORD", help="four 512-bit staging words")

    crc = sub.add_parser("crc", help="CRC-32 of a flit's bits [607:0]")
    crc.add_argument("flit", type=parse_int)

    element = sub.add_parser("decode", help="decode one E4M3 element at an E8M0 scale")
    element.add_argument("code", type=parse_int)
    element.add_argument("scale", type=parse_int)

    args = parser.parse_args(argv)
    if args.command == "crc":
        print(f"0x{flit_crc(args.flit):08X}")
        return 0
    if args.command == "decode":
        print(f"0x{decode(args.code, args.scale):08X}")
        return 0

    # Step the lane sources to this flit of the job
    lanes = Lanes(args.seed)
    for _ in range(4 * args.index):
        for lane in range(lanes.lanes):
            lanes.draw(lane)
    out_flit, drain = reduce_flit(args.in_flit, args.stage, HOPS[args.hop], lanes,
                                  args.job, args.index, args.user)
    if out_flit is None:
        print("flit none")
    else:
        print(f"flit 0x{out_flit:0160X}")
        for lane, (word0, word1) in enumerate(lane_words(out_flit)):
            print(f"lane {lane} 0x{word0:020X} 0x{word1:020X}")
    for index, word in enumerate(drain):
        print(f"drain {index} 0x{word:064X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
