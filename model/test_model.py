# ============================================================================
# test_model.py  Tests of the reference model
# ============================================================================

import bisect
import random
import shutil
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

import ddb_model as model
import gen_cases

HERE = Path(__file__).resolve().parent
TOP = (1 << 31) - 1
BOTTOM = -(1 << 31)


# ============================================================================
# Number format against a search over representable values
# ============================================================================

WINDOW_LOW = -3
WINDOW_HIGH = 4


@pytest.fixture(scope="module")
def representable():
    entries = []
    for exponent in range(WINDOW_LOW, WINDOW_HIGH + 1):
        scale = 4 ** (exponent - WINDOW_LOW)
        for mantissa in range(8192, 32768):
            entries.append((mantissa * scale, mantissa, exponent))
            entries.append((-mantissa * scale - scale, -mantissa - 1, exponent))
    entries.sort()
    keys = [entry[0] for entry in entries]
    return keys, entries


def nearest_representable(value: Fraction, representable) -> model.Number:
    keys, entries = representable
    if value == 0:
        return model.ZERO

    # the set of values is closed under scaling by 4
    shift = 0
    while abs(value) > 32768 * Fraction(4) ** (WINDOW_HIGH - 1):
        value /= 4
        shift += 1
    while abs(value) < 8192 * Fraction(4) ** (WINDOW_LOW + 1):
        value *= 4
        shift -= 1

    scaled = value * Fraction(4) ** -WINDOW_LOW
    index = bisect.bisect_left(keys, scaled)
    candidates = [entries[index - 1], entries[index]]
    distances = [abs(entry[0] - scaled) for entry in candidates]
    if distances[0] < distances[1]:
        chosen = candidates[0]
    elif distances[1] < distances[0]:
        chosen = candidates[1]
    else:
        chosen = candidates[0] if candidates[0][1] % 2 == 0 else candidates[1]
    return model.Number(chosen[1], chosen[2] + shift)


def format_mismatches(values, representable) -> list:
    mismatches = []
    for value in values:
        expected = nearest_representable(Fraction(value), representable)
        found = model.to_format(value)
        if found != expected:
            mismatches.append((value, found, expected))
    return mismatches


def directed_values() -> list:
    values = [0, 1, -1, 2, -2, 3, 8191, 8192, 32767, 32768, -32768, -32769, -8192, -8193]
    points = [8192, 32767, Fraction(131069, 4), Fraction(65535, 2), Fraction(131071, 4), 32768,
              -32768, Fraction(-65537, 2), -8192, Fraction(-32769, 4), Fraction(-16385, 2),
              Fraction(-32771, 4), -8193, Fraction(16383, 2), Fraction(32767, 4),
              Fraction(40001, 2), Fraction(40003, 2), Fraction(-40001, 2), Fraction(-40003, 2),
              Fraction(1, 3), Fraction(-2, 3), Fraction(40000, 3)]
    for exponent in (-40, -7, -3, -1, 0, 1, 2, 5, 12, 40):
        values.extend(point * Fraction(4) ** exponent for point in points)
    return values


def random_values(seed: int) -> list:
    rng = random.Random(seed)
    values = []
    for _ in range(2000):
        value = rng.getrandbits(rng.randint(1, 70))
        values.append(value if rng.random() < 0.5 else -value)
    for _ in range(1000):
        numerator = rng.getrandbits(rng.randint(1, 60)) * rng.choice((1, -1))
        denominator = rng.choice((rng.randint(1, 1 << 40), 1 << rng.randint(0, 60)))
        values.append(Fraction(numerator, denominator))

    # ties and carries at random exponents
    for _ in range(500):
        exponent = rng.randint(-30, 30)
        mantissa = rng.choice((rng.randint(8192, 32767), 32767, -8193, rng.randint(-32768, -8193)))
        half = Fraction(rng.choice((1, -1)), rng.choice((2, 4)))
        values.append((mantissa + half) * Fraction(4) ** exponent)
    return values


def test_format_directed(representable):
    assert format_mismatches(directed_values(), representable) == []


def test_format_random(representable):
    assert format_mismatches(random_values(7), representable) == []


def test_format_carry_cases():
    assert model.to_format(Fraction(65535, 2)) == model.Number(8192, 1)
    assert model.to_format(Fraction(131071, 4) * 16) == model.Number(8192, 3)
    assert model.to_format(Fraction(131069, 4)) == model.Number(32767, 0)
    assert model.to_format(Fraction(-16385, 2)) == model.Number(-32768, -1)
    assert model.to_format(Fraction(-32769, 4) * 4) == model.Number(-32768, 0)
    assert model.to_format(Fraction(-32771, 4)) == model.Number(-8193, 0)
    assert model.to_format(TOP) == model.Number(8192, 9)
    assert model.to_format(BOTTOM) == model.Number(-32768, 8)


def test_format_ties_to_even():
    assert model.to_format(Fraction(40001, 2)) == model.Number(20000, 0)
    assert model.to_format(Fraction(40003, 2)) == model.Number(20002, 0)
    assert model.to_format(Fraction(-40001, 2)) == model.Number(-20000, 0)
    assert model.to_format(Fraction(-40003, 2)) == model.Number(-20002, 0)
    assert model.to_format(32770) == model.Number(8192, 1)
    assert model.to_format(32774) == model.Number(8194, 1)


def test_format_results_normalized():
    for value in directed_values() + random_values(11):
        number = model.to_format(value)
        assert model.is_normalized(number)
        assert model.unpack_number(model.pack_number(number)) == number
        step = number.exponent + (number.mantissa == -32768)
        assert abs(number.value() - Fraction(value)) <= Fraction(4) ** step / 2


def test_pack_number():
    assert model.pack_number(model.Number(-32768, -5)) == 0xFB8000
    assert model.pack_number(model.Number(8192, 59)) == 0x3B2000
    assert model.pack_number(model.ZERO) == 0
    assert model.unpack_number(0x802000) == model.Number(8192, -128)


def test_truncating_rounding_is_caught(representable, monkeypatch):
    monkeypatch.setattr(model, "_round_ratio", lambda numerator, denominator: numerator // denominator)
    assert len(format_mismatches(directed_values(), representable)) > 20
    assert len(format_mismatches(random_values(7), representable)) > 1000


def test_unfolded_carry_is_caught(representable, monkeypatch):
    original = model._round_ratio
    monkeypatch.setattr(model, "_round_ratio",
                        lambda numerator, denominator: min(original(numerator, denominator), 32767))
    assert format_mismatches([Fraction(65535, 2), Fraction(131071, 4)], representable) != []


# ============================================================================
# Interpolation, residual and accumulation
# ============================================================================

def test_interpolation_fraction_zero():
    assert model.interpolate(10, 20, 30, 40, 0, 0) == 2560
    assert model.interpolate(255, 0, 0, 0, 0, 0) == 65280
    assert model.interpolate(0, 255, 255, 255, 0, 0) == 0


def test_interpolation_fraction_fifteen():
    assert model.interpolate(10, 20, 30, 40, 15, 15) == 9760
    assert model.interpolate(10, 20, 30, 40, 0, 15) == 4960
    assert model.interpolate(10, 20, 30, 40, 15, 0) == 7360
    assert model.interpolate(255, 255, 255, 255, 15, 15) == 65280
    assert model.interpolate(0, 0, 0, 255, 15, 15) == 225 * 255


def test_residual_and_products():
    assert model.residual(0, 65535) == -65535
    assert model.residual(65280, 0) == 65280
    assert model.products(-32768, 32767, -65535) == (2147450880, -2147385345)


def test_saturation_both_ends():
    high = 2147450880
    low = -2147385345
    assert model.accumulate([high] * 4) == TOP
    assert model.accumulate([low] * 4) == BOTTOM
    assert model.accumulate([high, high, low, low]) == TOP + 2 * low
    assert model.accumulate([low, low, high, high]) == BOTTOM + 2 * high
    assert model.accumulate([TOP, 1, -1, 0]) == TOP - 1
    assert model.accumulate([1, 2, 3, 4]) == 10


def test_sums_at_ports_reach_saturation():
    rows = 5
    images = [[[0] * model.COLUMNS for _ in range(rows)] for _ in range(model.SLICES)]
    config = model.frame_config((0, 0, 0, 0), 0, rows)
    beat = model.ReferenceBeat((-32768,) * 4, (32767,) * 4, (65535,) * 4, 0, 0, 0)
    assert model.pixel_sums(images, config, beat, 2, 100) == (TOP, BOTTOM)


# ============================================================================
# Gram scaling
# ============================================================================

def test_gram_field_rounding():
    cases = {6: 2, 2: 0, 10: 2, 14: 4, -6: -2, -2: 0, -10: -2, 5: 1, 7: 2, 1 << 32: 1 << 30}
    for total, expected in cases.items():
        assert model.gram_field(total) == expected
    assert model.gram_fields((-32768,) * 4, (32767,) * 4) == (1 << 30, -1073709056, 32767 * 32767)


def test_gram_adds_one_exponent_step():
    rng = random.Random(3)
    for _ in range(2000):
        field = rng.randint(BOTTOM, TOP)
        plain = model.to_format(field)
        scaled = model.to_format(4 * field)
        assert scaled == (model.ZERO if field == 0 else model.Number(plain.mantissa, plain.exponent + 1))
    assert model.to_format(4 * TOP) == model.Number(8192, 10)
    assert model.to_format(4 * BOTTOM) == model.Number(-32768, 9)


# ============================================================================
# Solve and exponent ranges
# ============================================================================

def test_solve_hand_worked():
    result = model.solve(100, -50, 1, 0, 1, model.Threshold(1, 9))
    assert result.s1 == model.Number(25600, -4)
    assert result.g11 == model.Number(16384, -6)
    assert result.det == model.Number(16384, -5)
    assert result.n1 == model.Number(25600, -3)
    assert result.n2 == model.Number(-12800, -3)
    assert result.amp == model.Number(12500, 2)
    assert result.dsq == model.Number(16384, -3)
    assert not result.singular and not result.flagged
    assert model.solve(100, -50, 1, 0, 1, model.Threshold(1, 0)).flagged


def test_solve_threshold_equality_not_flagged():
    result = model.solve(1 << 20, 0, 1, 0, 1, model.Threshold(0, 0))
    ratio = result.amp.value() / result.dsq.value()
    assert ratio == 1 << 36
    assert not model.solve(1 << 20, 0, 1, 0, 1, model.Threshold(16384, 11)).flagged
    assert model.solve(1 << 20, 0, 1, 0, 1, model.Threshold(16383, 11)).flagged
    assert model.solve(0, 0, 1, 0, 1, model.Threshold(0, -128)).flagged is False


def test_solve_singular():
    assert model.solve(0, 0, 0, 0, 0, model.Threshold(32767, 127)).singular
    assert model.solve(1, 1, 5, 6, 5, model.Threshold(32767, 127)).flagged
    collinear = model.gram_fields((1024, 2048, -512, 0), (-2048, -4096, 1024, 0))
    assert model.solve(1, 1, *collinear, model.Threshold(0, 0)).det == model.ZERO
    extreme = model.gram_fields((-32768,) * 4, (32767,) * 4)
    assert model.solve(1, 1, *extreme, model.Threshold(0, 0)).det.mantissa < 0


# Every result is an integer on a lattice (s in Z, G in 4Z, det in 16Z, n in 4Z,
# amp in 16Z, dsq in 256Z), so the smallest exponents sit far above the table of
# the interface document. The largest follow from |s| <= 2^31 and |G| <= 2^33.
EXPONENT_RANGES = {
    "s": (-7, 9), "g": (-6, 10), "det": (-5, 26), "n": (-6, 26), "amp": (-5, 59), "dsq": (-3, 60),
}
LATTICE = {"s": 1, "g": 4, "det": 16, "n": 4, "amp": 16, "dsq": 256}
BOUNDS = {
    "s": (1 << 31, -(1 << 31)), "g": (1 << 33, -(1 << 33)), "det": (1 << 66, -(1 << 67)),
    "n": (1 << 65, -(1 << 65)), "amp": (1 << 131, 0), "dsq": (1 << 134, 0),
}
EXTREME_INPUTS = [
    (1, 0, 1, 0, 1), (-1, 0, 1, 0, 1), (0, 1, 1, 0, 1),
    (TOP, TOP, TOP, BOTTOM, TOP), (BOTTOM, BOTTOM, TOP, BOTTOM, TOP),
    (1, 1, TOP, BOTTOM, BOTTOM), (1, 0, TOP, 0, TOP), (1, 0, 0, 1, 0),
]


def results_by_kind(result: model.SolveResult) -> dict:
    return {
        "s": [result.s1, result.s2], "g": [result.g11, result.g12, result.g22], "det": [result.det],
        "n": [result.n1, result.n2], "amp": [result.amp], "dsq": [result.dsq],
    }


def wide_inputs(seed: int, count: int):
    rng = random.Random(seed)
    for _ in range(count):
        values = []
        for _ in range(5):
            width = rng.randint(0, 32)
            value = rng.getrandbits(width) if width else 0
            values.append(max(min(value if rng.random() < 0.5 else -value, TOP), BOTTOM))
        yield tuple(values)


def test_exponent_ranges_attained():
    seen = {kind: set() for kind in EXPONENT_RANGES}
    for inputs in EXTREME_INPUTS:
        for kind, numbers in results_by_kind(model.solve(*inputs, model.Threshold(0, 0))).items():
            seen[kind].update(number.exponent for number in numbers if number.mantissa)
    for kind, (low, high) in EXPONENT_RANGES.items():
        assert (min(seen[kind]), max(seen[kind])) == (low, high), kind


def test_exponent_ranges_bound_every_result():
    for inputs in list(wide_inputs(5, 4000)) + EXTREME_INPUTS:
        result = model.solve(*inputs, model.Threshold(0, 0))
        for kind, numbers in results_by_kind(result).items():
            low, high = EXPONENT_RANGES[kind]
            positive, negative = BOUNDS[kind]
            for number in numbers:
                value = number.value()
                assert value.denominator == 1 and value % LATTICE[kind] == 0, kind
                assert negative <= value <= positive, kind
                if number.mantissa:
                    assert low <= number.exponent <= high, kind


def test_exponent_ranges_follow_from_bounds():
    for kind, (low, high) in EXPONENT_RANGES.items():
        positive, negative = BOUNDS[kind]
        exponents = [model.to_format(positive).exponent]
        if negative:
            exponents.append(model.to_format(negative).exponent)
        assert model.to_format(LATTICE[kind]).exponent == low, kind
        assert max(exponents) == high, kind


def test_squared_results_never_tie_or_carry():
    events = {gen_cases.rounding_event(mantissa * mantissa) for mantissa in range(8192, 32769)}
    assert events <= {"exact", "inexact"}

    # amp / 16 is a sum of two squares, which rules out a tie to the odd side
    squares = {first * first + second * second for first in range(363) for second in range(first, 363)}
    odd_sides = {2 * (2 * mantissa + 1) for mantissa in range(8193, 32768, 2)}
    even_sides = {2 * (2 * mantissa + 1) for mantissa in range(8192, 32768, 2)}
    assert not odd_sides & squares
    assert even_sides & squares


# ============================================================================
# Registers
# ============================================================================

def test_shift_clamp():
    assert model.decode_shift(model.store_shift(model.encode_shift(3, 0, 0, 0))).dy == 2
    assert model.decode_shift(model.store_shift(model.encode_shift(-4, 0, 0, 0))).dy == -2
    assert model.decode_shift(model.store_shift(model.encode_shift(-3, 7, 0, 0))) == model.Shift(-2, 4, 0, 0)
    assert model.decode_shift(model.store_shift(model.encode_shift(0, -8, 15, 1))) == model.Shift(0, -4, 15, 1)
    assert model.decode_shift(model.store_shift(model.encode_shift(0, 5, 0, 0))).dx == 4
    assert model.decode_shift(model.store_shift(model.encode_shift(0, -5, 0, 0))).dx == -4
    assert model.store_shift(0xFFFF0008) == 0
    assert model.store_shift(0x00003F42) == 0x3F42
    for dy in range(-2, 3):
        for dx in range(-4, 5):
            word = model.encode_shift(dy, dx, 9, 6)
            assert model.store_shift(word) == word


def test_threshold_and_frame_length():
    assert model.store_threshold(0xFFFFFFFF) == 0x00FF7FFF
    assert model.decode_threshold(0x00FF7FFF) == model.Threshold(32767, -1)
    assert model.decode_threshold(0x00800000) == model.Threshold(0, -128)
    assert model.decode_threshold(0x007F0001).value() == Fraction(4) ** 127
    assert [model.store_frame_length(value) for value in (0, 1, 4, 5, 6, 4095, 0x1003, 0x1006)] == \
        [5, 5, 5, 5, 6, 4095, 5, 6]


# ============================================================================
# Image store and streams
# ============================================================================

def random_images(rng, rows: int):
    return [[[rng.randint(0, 255) for _ in range(model.COLUMNS)] for _ in range(rows)]
            for _ in range(model.SLICES)]


def test_read_words_match_pixels():
    rng = random.Random(9)
    images = random_images(rng, 5)
    image = images[0]
    for dy in range(-2, 3):
        for dx in range(-4, 5):
            for row in range(5):
                for column in range(model.COLUMNS):
                    direct = (model.image_pixel(image, row + dy, column + dx),
                              model.image_pixel(image, row + dy, column + dx + 1),
                              model.image_pixel(image, row + dy + 1, column + dx),
                              model.image_pixel(image, row + dy + 1, column + dx + 1))
                    assert model.neighbourhood_from_words(image, row, column, dy, dx) == direct


def test_edge_words():
    row = list(range(256))
    assert model.read_word(row, 0) == 0x0706050403020100
    assert model.read_word(row, -1) == 0x0302010000000000
    assert model.read_word(row, 62) == 0xFFFEFDFCFBFAF9F8
    assert model.read_word(row, 63) == 0x00000000FFFEFDFC
    assert model.read_word(row, 64) == 0
    assert model.read_word(None, 5) == 0


def test_camera_beats_round_trip():
    rng = random.Random(4)
    images = random_images(rng, 5)
    beats = model.camera_beats(images)
    assert len(beats) == 5 * 128
    assert beats[5] & 0xFF == images[1][0][8]
    assert beats[5] >> 56 == images[1][0][15]
    assert model.images_from_beats(beats, 5) == images


def test_reference_round_trip():
    beat = model.ReferenceBeat((-32768, 1, -1, 32767), (2, -3, 4, -5), (0, 65535, 256, 1), TOP, BOTTOM, -7)
    word = model.pack_reference(beat)
    assert word & 0xFFFF == 0x8000
    assert (word >> 32) & 0xFFFF == 0
    assert (word >> 80) & 0xFFFF == 0xFFFF
    assert (word >> 192) & 0xFFFFFFFF == 0x7FFFFFFF
    assert (word >> 224) & 0xFFFFFFFF == 0x80000000
    assert word >> 256 == 0xFFFFFFF9
    assert model.unpack_reference(word) == beat


# ============================================================================
# Records and channel
# ============================================================================

def test_record_packing():
    record = model.Record(255, 4095, True, 1, model.Number(-32768, -5), model.Number(16384, -6),
                          model.Number(-8193, 25), model.Number(8192, 59))
    word = model.pack_record(record)
    assert word == 0x3B2000_19DFFF_FA4000_FB8000_00000000 | (1 << 21) | (1 << 20) | (4095 << 8) | 255
    assert (word >> 22) & 0x3FF == 0
    assert model.unpack_record(word) == record


def test_channel_singular_frame():
    rows = 5
    images = [[[0] * model.COLUMNS for _ in range(rows)] for _ in range(model.SLICES)]
    frames = [model.Frame(images, (0, 0, 0, 0), 0, 3), model.Frame(images, (0, 0, 0, 0), 0, 5)]
    beats = [model.ReferenceBeat((0,) * 4, (0,) * 4, (0,) * 4, 0, 0, 0)] * (2 * rows * model.COLUMNS)
    records = [model.unpack_record(word) for word in model.run_channel(frames, beats)]
    assert len(records) == 2 * rows * model.COLUMNS
    assert records[0] == model.Record(0, 0, True, 0, model.ZERO, model.ZERO, model.ZERO, model.ZERO)
    assert records[-1] == model.Record(255, 4, True, 1, model.ZERO, model.ZERO, model.ZERO, model.ZERO)


def test_channel_rejects_wrong_frame_length():
    images = [[[0] * model.COLUMNS for _ in range(6)] for _ in range(model.SLICES)]
    beats = [model.ReferenceBeat((0,) * 4, (0,) * 4, (0,) * 4, 0, 0, 0)] * (6 * model.COLUMNS)
    with pytest.raises(ValueError):
        model.run_channel([model.Frame(images, (0, 0, 0, 0), 0, 5)], beats)


def test_case_check_catches_edited_file(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(HERE.parent / "tests" / "cases", copy)
    records = copy / "config" / "records.hex"
    lines = records.read_text().splitlines()
    lines[1] = f"{int(lines[1], 16) ^ 1:032x}"
    records.write_text("\n".join(lines) + "\n")
    finished = subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--check", "--cases", str(copy)],
                              capture_output=True, text=True, timeout=300)
    assert finished.returncode == 1
    assert "check: config/records.hex differs" in finished.stdout
    assert finished.stdout.count("differs") == 1
