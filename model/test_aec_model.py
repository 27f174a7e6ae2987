import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aec_model as model
import gen_cases


def nearest(value):
    return math.floor(value + 0.5)


def differences(bases, last):
    return [high - low for low, high in zip(bases, bases[1:] + [last])]


def falling_differences(bases, last):
    return [low - high for low, high in zip(bases, bases[1:] + [last])]


# tables against their formulas
def test_reciprocal_table():
    bases = [nearest(2 ** 15 / (1 + index / 16)) for index in range(17)]
    assert model.RB == bases[:16]
    assert model.RS == falling_differences(model.RB, bases[16])


def test_logarithm_table():
    bases = [nearest(256 * math.log2(1 + index / 16)) for index in range(16)]
    assert model.LB == bases
    assert model.LS == differences(model.LB, 256)


def test_sigmoid_table():
    bases = [nearest(2 ** 15 / (1 + math.exp(-index / 2))) for index in range(17)]
    assert bases[16] == 32757
    assert model.SB == bases[:16]
    assert model.SS == differences(model.SB, 32757)


def test_tanh_table():
    bases = [nearest(2 ** 15 * math.tanh(index / 4)) for index in range(17)]
    assert bases[16] == 32746
    assert model.TB == bases[:16]
    assert model.TS == differences(model.TB, 32746)


# rounding and saturation
@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
    (12345, 0, 12345), (-12345, 0, -12345),
])
def test_rne(value, shift, expected):
    assert model.rne(value, shift) == expected


def test_saturation():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(-128, 8) == -128
    assert model.satu(-1, 32) == 0
    assert model.satu(1 << 32, 32) == 0xFFFFFFFF


# reciprocal, logarithm and activations at their ends
def test_reciprocal_of_zero():
    assert model.reciprocal(0) == (0, 0)


@pytest.mark.parametrize("exponent", range(32))
def test_reciprocal_of_power_of_two(exponent):
    mantissa, shift = model.reciprocal(1 << exponent)
    assert (mantissa, shift) == (32768, 31 - exponent)
    # 1/P = m / 2^15 x 2^(n-1), P = 2^exponent / 2^30
    assert mantissa << shift == 1 << (15 + 1 + 30 - exponent)


def test_reciprocal_range():
    for power in (1, 3, 0x40000001, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF):
        mantissa, shift = model.reciprocal(power)
        assert 16384 <= mantissa <= 32768
        assert 0 <= shift <= 31


def test_logarithm_ends():
    assert model.log2_pwl(0) == 0
    assert model.log2_pwl(1) == 0
    assert model.log2_pwl(1 << 20) == 256 * 20
    assert model.log2_pwl((1 << 40) - 1) == 256 * 39 + 244 + 12


def test_activation_ends():
    assert model.sigmoid(0) == 16384
    assert model.sigmoid(32767) == 32757
    assert model.sigmoid(-32768) == 11
    assert model.tanh_pwl(0) == 0
    assert model.tanh_pwl(16384) == 32746
    assert model.tanh_pwl(-32768) == -32746


def test_conjugate_at_minus_one():
    minimum = (-32768, -32768)
    assert model.update_weight((0, 0), (16384, 0), minimum) == (-8192, 8192)
    assert model.update_weight((0, 0), (0, 16384), minimum) == (-8192, -8192)
    assert model.update_weight((32767, -32768), minimum, minimum) == (32767, -32768)


# layouts
def test_gmem_layout():
    gru = gen_cases.make_gru(random.Random(7))
    rows = model.pack_gmem(gru)
    assert model.unpack_gmem(rows) == gru

    def byte(row, index):
        return model.signed(rows[row] >> (8 * index), 8)

    def word(row, lane):
        return model.signed(rows[row] >> (32 * lane), 32)

    # row 16q + g, byte 8t + l: neuron 8(q mod 4) + l, input 4g + t
    assert byte(16 * 5 + 3, 8 * 2 + 1) == gru["Wx_z"][9][14]
    assert byte(16 * 9 + 12, 8 * 3 + 7) == gru["Wh_n"][15][19]
    assert byte(192 + 8 * 2 + 5, 8 * 1 + 4) == gru["Wd"][20][21]
    assert word(224 + 6, 3) == gru["bx_z"][19]
    assert word(236 + 11, 0) == gru["bh_n"][24]
    assert word(248 + 3, 7) == gru["bd"][31]


def test_record_round_trip():
    record = gen_cases.make_record(random.Random(8))
    beats = model.pack_record(record)
    assert len(beats) == model.INPUT_BEATS
    assert model.unpack_record(beats) == record


def test_stream_errors():
    good = [0] * model.INPUT_BEATS
    stream = [(0, 0)] * 100 + [(1, 0)]
    stream += [(0, 0)] * 600 + [(1, 0)]
    stream += [(0, 0)] * 577 + [(1, 0)]
    records, discarded = model.split_records(stream)
    assert records == [good]
    assert discarded == 2


# committed vectors
CASES = sorted(folder.name for folder in gen_cases.CASES_FOLDER.iterdir() if folder.is_dir())


def test_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path, quiet=True)
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(gen_cases.CASES_FOLDER)
                       for path in gen_cases.CASES_FOLDER.rglob("*")
                       if path.is_file() and path.name != "README.rst")
    assert written == committed
    stale = [str(name) for name in written
             if (tmp_path / name).read_bytes() != (gen_cases.CASES_FOLDER / name).read_bytes()]
    assert stale == []


@pytest.mark.parametrize("case", CASES)
def test_case_replays(case, capsys):
    assert model.main([str(gen_cases.CASES_FOLDER / case)]) == 0
