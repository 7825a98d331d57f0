# Reference model tests

import random
import sys
import zlib
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rse_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def load_cases():
    cases = []
    for path in sorted(CASES.glob("*.txt")):
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if "->" not in text:
                raise ValueError(f"{path.name}:{number}: no '->' in {text!r}")
            inputs, expected = text.split("->")
            cases.append(pytest.param(inputs.split(), expected.split(), id=f"{path.stem}:{number}"))
    return cases


def number(text):
    return int(text, 0)


def check_block(inputs, expected):
    hop, scale, rnd8 = inputs[0], number(inputs[1]), number(inputs[2])
    codes = [0] * 32
    shards = [0] * 32
    residuals = [0] * 32
    for item in inputs[3:]:
        element, code, shard, residual = (number(part) for part in item.split(":"))
        codes[element], shards[element], residuals[element] = code, shard, residual
    new_scale, out_codes, out_words = model.reduce_block(
        codes, scale, shards, residuals, [rnd8] * 32,
        first_hop=hop == "first", last_hop=hop == "last")
    assert new_scale == number(expected[0])
    if new_scale == 0xFF:
        want_codes = [0x7F] * 32
        want_words = [0x7FC0] * 32
    else:
        want_codes = [0] * 32
        want_words = [0] * 32
    for item in expected[1:]:
        element, code, word = (number(part) for part in item.split(":"))
        want_codes[element], want_words[element] = code, word
    assert [f"{c:02X}" for c in out_codes] == [f"{c:02X}" for c in want_codes]
    assert [f"{w:04X}" for w in out_words] == [f"{w:04X}" for w in want_words]


@pytest.mark.parametrize("inputs, expected", load_cases())
def test_case(inputs, expected):
    kind, args = inputs[0], inputs[1:]
    if kind == "decode":
        got = [model.decode(number(args[0]), number(args[1]))]
    elif kind == "add":
        got = [model.fp32_add(number(args[0]), number(args[1]))]
    elif kind == "sum":
        partial = model.fp32_add(number(args[0]), model.bf16_to_fp32(number(args[1])))
        got = [model.fp32_add(partial, model.bf16_to_fp32(number(args[2])))]
    elif kind == "bf16":
        got = [model.bf16_rne(number(args[0]))]
    elif kind == "scale":
        scale = model.block_scale([number(args[0])] + [0] * 31)
        got = [0xFF if scale is None else scale]
    elif kind == "quant":
        s, scale, rnd8 = (number(arg) for arg in args)
        code = model.requantize(s, scale, rnd8)
        residual = model.bf16_rne(model.fp32_sub(s, model.dequantize(code, scale)))
        got = [code, residual]
    elif kind == "lfsr":
        lanes = model.Lanes(number(args[0]))
        lane = number(args[1])
        got = [lanes.draw(lane) for _ in range(4)]
    elif kind == "crc":
        text = b"" if args[0] == "-" else args[0].encode()
        got = [zlib.crc32(text)]
    elif kind == "block":
        check_block(args, expected)
        return
    else:
        raise ValueError(f"unknown case kind {kind}")
    assert [hex(value) for value in got] == [hex(number(value)) for value in expected]


# Properties

def test_flit_crc_detects_flips():
    rng = random.Random(1)
    header = model.make_header(0x1234, 7, 0xABCDEF0123)
    blocks = [(rng.randrange(256), [rng.randrange(256) for _ in range(32)]) for _ in range(2)]
    flit = model.make_flit(header, blocks)
    assert model.flit_crc_ok(flit)
    assert model.flit_blocks(flit) == blocks
    for bit in rng.sample(range(640), 40):
        assert not model.flit_crc_ok(flit ^ (1 << bit))


def test_lane_striping():
    flit = sum(1 << (160 * lane + 80 * word) for lane in range(4) for word in range(2))
    assert model.lane_words(flit) == [(1, 1)] * 4
    words = model.lane_words(model.make_flit(model.make_header(3, 0, 0), [(0, [0] * 32)] * 2))
    assert words[0][0] & 0xF == 1


def test_dequantize_matches_decode():
    for code in range(256):
        if model.e4m3_is_nan(code):
            continue
        for scale in range(255):
            decoded = model.decode(code, scale)
            if model.fp32_is_inf(decoded):
                continue
            assert model.dequantize(code, scale) == decoded, (code, scale)


def test_stochastic_rounding_is_unbiased():
    rng = random.Random(2)
    for _ in range(200):
        s = rng.getrandbits(32) & 0x3FFFFFFF
        maximum = max(s, 0x3F800000)
        scale = model.block_scale([maximum] + [0] * 31)
        total = Fraction(0)
        for rnd8 in range(256):
            total += model.e4m3_value(model.requantize(s, scale, rnd8))[1]
        shifted = model.fp32_value(s)[1] * model.pow2(127 - scale)
        exponent = max(model.floor_log2(shifted), -6) - 3 if shifted else -9
        steps = shifted / model.pow2(exponent)
        truncated = Fraction(int(steps * 256), 256) * model.pow2(exponent)
        if truncated <= 448 - model.pow2(exponent):
            assert total / 256 == truncated


def test_requantize_within_one_step():
    rng = random.Random(3)
    for _ in range(2000):
        sums = [rng.getrandbits(32) for _ in range(32)]
        sums = [s for s in sums if not (model.fp32_is_nan(s) or model.fp32_is_inf(s))]
        scale = model.block_scale(sums)
        for s in sums:
            code = model.requantize(s, scale, rng.randrange(256))
            value = model.e4m3_value(code)[1]
            shifted = model.fp32_value(s)[1] * model.pow2(127 - scale)
            assert value <= 448
            exponent = max(model.floor_log2(shifted), -6) - 3 if shifted else -9
            assert abs(value - shifted) < model.pow2(exponent) or value == 448
            assert code >> 7 == s >> 31


def test_lfsr_never_reaches_zero():
    for seed in (0, 1, 0x9E3779B9, 0xFFFFFFFF):
        lanes = model.Lanes(seed)
        for _ in range(1000):
            for lane in range(16):
                lanes.draw(lane)
        assert all(lanes.states)


def test_first_hop_flit():
    stage = [0x3F80, 0, 0, 0]
    out_flit, drain = model.reduce_flit(0, stage, model.HOPS["first"], model.Lanes(5), 9, 2, 0x55)
    assert model.flit_crc_ok(out_flit)
    assert model.field(out_flit, 0, 4) == 1
    assert model.field(out_flit, 8, 16) == 9
    assert model.field(out_flit, 24, 16) == 2
    assert model.field(out_flit, 40, 40) == 0x55
    (scale0, codes0), (scale1, codes1) = model.flit_blocks(out_flit)
    assert (scale0, codes0[0], scale1) == (0x77, 0x78, 0)
    assert drain == [0, 0, 0, 0]


def test_failed_crc_flit():
    good = model.make_flit(model.make_header(1, 0, 0), [(127, [0x38] * 32)] * 2)
    out_flit, drain = model.reduce_flit(good ^ (1 << 100), [0] * 4, model.HOPS["middle"],
                                        model.Lanes(0), 1, 0, 0)
    assert model.flit_blocks(out_flit) == [(0xFF, [0x7F] * 32)] * 2
    assert drain == [int("7FC0" * 16, 16)] * 4


def test_last_hop_transmits_nothing():
    flit = model.make_flit(model.make_header(1, 0, 0), [(127, [0x38] * 32)] * 2)
    out_flit, drain = model.reduce_flit(flit, [0] * 4, model.HOPS["last"], model.Lanes(0), 1, 0, 0)
    assert out_flit is None
    assert drain == [int("3F80" * 16, 16)] * 4


def test_command_line(capsys):
    assert model.main(["flit", "--hop", "first", "--stage", "0x3F80", "0", "0", "0"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[0].startswith("flit 0x")
    assert len(lines) == 1 + 4 + 4
