# ============================================================================
# ddb_model.py  Bit-exact reference model of the channel
# ============================================================================

from dataclasses import dataclass
from fractions import Fraction
from typing import NamedTuple

# ============================================================================
# Sizes
# ============================================================================

COLUMNS = 256
SLICES = 4
LANES = 4
GROUPS = COLUMNS // LANES
BEATS_PER_ROW = COLUMNS * SLICES // 8
STORED_WORDS = 63
MASK64 = (1 << 64) - 1

SUM_MAX = (1 << 31) - 1
SUM_MIN = -(1 << 31)

MANTISSA_LOW = 8192
MANTISSA_HIGH = 32768
EXPONENT_MIN = -128
EXPONENT_MAX = 127

FRAME_LENGTH_MIN = 5
FRAME_LENGTH_RESET = 16


# ============================================================================
# Number format
# ============================================================================

class Number(NamedTuple):
    mantissa: int
    exponent: int

    def value(self) -> Fraction:
        return Fraction(self.mantissa) * Fraction(4) ** self.exponent


ZERO = Number(0, 0)


def is_normalized(number: Number) -> bool:
    if number.mantissa == 0:
        return number.exponent == 0
    positive = MANTISSA_LOW <= number.mantissa < MANTISSA_HIGH
    negative = -MANTISSA_HIGH <= number.mantissa < -MANTISSA_LOW
    in_range = EXPONENT_MIN <= number.exponent <= EXPONENT_MAX
    return (positive or negative) and in_range


def _round_ratio(numerator: int, denominator: int) -> int:
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator:
        return quotient + 1
    if twice == denominator:
        return quotient + (quotient & 1)
    return quotient


def _scaled(numerator: int, denominator: int, exponent: int) -> tuple[int, int]:
    if exponent >= 0:
        return numerator, denominator << (2 * exponent)
    return numerator << (-2 * exponent), denominator


def to_format(value) -> Number:
    value = Fraction(value)
    if value == 0:
        return ZERO
    numerator = value.numerator
    denominator = value.denominator
    magnitude = abs(numerator)
    negative = numerator < 0

    # exponent estimate, then exact correction
    bits = magnitude.bit_length() - denominator.bit_length()
    exponent = (bits - 14) // 2
    while True:
        top, bottom = _scaled(magnitude, denominator, exponent)
        if negative:
            too_big = top > MANTISSA_HIGH * bottom
            too_small = top <= MANTISSA_LOW * bottom
        else:
            too_big = top >= MANTISSA_HIGH * bottom
            too_small = top < MANTISSA_LOW * bottom
        if too_big:
            exponent += 1
        elif too_small:
            exponent -= 1
        else:
            break

    # round once, then fold the two carry cases
    top, bottom = _scaled(numerator, denominator, exponent)
    mantissa = _round_ratio(top, bottom)
    if mantissa == MANTISSA_HIGH:
        mantissa = MANTISSA_LOW
        exponent += 1
    elif mantissa == -MANTISSA_LOW:
        mantissa = -MANTISSA_HIGH
        exponent -= 1

    if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
        raise OverflowError(f"exponent {exponent} outside the format")
    return Number(mantissa, exponent)


def pack_number(number: Number) -> int:
    return ((number.exponent & 0xFF) << 16) | (number.mantissa & 0xFFFF)


def unpack_number(word: int) -> Number:
    mantissa = signed(word & 0xFFFF, 16)
    exponent = signed((word >> 16) & 0xFF, 8)
    return Number(mantissa, exponent)


def signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ============================================================================
# Registers
# ============================================================================

class Shift(NamedTuple):
    dy: int
    dx: int
    fy: int
    fx: int


class Threshold(NamedTuple):
    mantissa: int
    exponent: int

    def value(self) -> Fraction:
        return Fraction(self.mantissa) * Fraction(4) ** self.exponent


def store_shift(written: int) -> int:
    dy = min(max(signed(written, 3), -2), 2)
    dx = min(max(signed(written >> 4, 4), -4), 4)
    fy = (written >> 8) & 0xF
    fx = (written >> 12) & 0xF
    return (dy & 0x7) | ((dx & 0xF) << 4) | (fy << 8) | (fx << 12)


def decode_shift(stored: int) -> Shift:
    return Shift(signed(stored, 3), signed(stored >> 4, 4), (stored >> 8) & 0xF, (stored >> 12) & 0xF)


def encode_shift(dy: int, dx: int, fy: int, fx: int) -> int:
    return (dy & 0x7) | ((dx & 0xF) << 4) | ((fy & 0xF) << 8) | ((fx & 0xF) << 12)


def store_threshold(written: int) -> int:
    return written & 0x00FF7FFF


def decode_threshold(stored: int) -> Threshold:
    return Threshold(stored & 0x7FFF, signed(stored >> 16, 8))


def encode_threshold(mantissa: int, exponent: int) -> int:
    return (mantissa & 0x7FFF) | ((exponent & 0xFF) << 16)


def store_frame_length(written: int) -> int:
    return max(written & 0xFFF, FRAME_LENGTH_MIN)


@dataclass(frozen=True)
class FrameConfig:
    shifts: tuple[Shift, ...]
    threshold: Threshold
    frame_length: int


def frame_config(shift_written, threshold_written: int, frame_length_written: int) -> FrameConfig:
    shifts = tuple(decode_shift(store_shift(word)) for word in shift_written)
    threshold = decode_threshold(store_threshold(threshold_written))
    return FrameConfig(shifts, threshold, store_frame_length(frame_length_written))


# ============================================================================
# Camera stream and image store
# ============================================================================

def camera_beats(images) -> list[int]:
    rows = len(images[0])
    beats = []
    for row in range(rows):
        for beat in range(BEATS_PER_ROW):
            pixels = images[beat % SLICES][row][8 * (beat // SLICES):8 * (beat // SLICES) + 8]
            beats.append(sum(pixel << (8 * index) for index, pixel in enumerate(pixels)))
    return beats


def images_from_beats(beats, rows: int):
    images = [[[0] * COLUMNS for _ in range(rows)] for _ in range(SLICES)]
    for index, data in enumerate(beats[:rows * BEATS_PER_ROW]):
        row, beat = divmod(index, BEATS_PER_ROW)
        for column in range(8):
            images[beat % SLICES][row][8 * (beat // SLICES) + column] = (data >> (8 * column)) & 0xFF
    return images


def image_pixel(image, row: int, column: int) -> int:
    if row < 0 or row >= len(image) or column < 0 or column >= COLUMNS:
        return 0
    return image[row][column]


def stored_word(row_pixels, word: int) -> int:
    assert 0 <= word < STORED_WORDS
    return sum(row_pixels[4 * word + index] << (8 * index) for index in range(8))


def read_word(row_pixels, word: int) -> int:
    if row_pixels is None:
        return 0

    # words -1 and 63 come from words 0 and 62 with zero fill
    if word == -1:
        return (stored_word(row_pixels, 0) << 32) & MASK64
    if word == STORED_WORDS:
        return stored_word(row_pixels, STORED_WORDS - 1) >> 32
    if 0 <= word < STORED_WORDS:
        return stored_word(row_pixels, word)
    return 0


def neighbourhood(top_word: int, bottom_word: int, dx: int, lane: int) -> tuple[int, int, int, int]:
    offset = dx % 4 + lane
    p00 = (top_word >> (8 * offset)) & 0xFF
    p01 = (top_word >> (8 * offset + 8)) & 0xFF
    p10 = (bottom_word >> (8 * offset)) & 0xFF
    p11 = (bottom_word >> (8 * offset + 8)) & 0xFF
    return p00, p01, p10, p11


def neighbourhood_from_words(image, row: int, column: int, dy: int, dx: int) -> tuple[int, int, int, int]:
    group, lane = divmod(column, LANES)
    word = group + dx // 4
    top = row + dy
    bottom = row + dy + 1
    top_pixels = image[top] if 0 <= top < len(image) else None
    bottom_pixels = image[bottom] if 0 <= bottom < len(image) else None
    return neighbourhood(read_word(top_pixels, word), read_word(bottom_pixels, word), dx, lane)


# ============================================================================
# Reference stream
# ============================================================================

@dataclass(frozen=True)
class ReferenceBeat:
    a: tuple[int, ...]
    b: tuple[int, ...]
    r: tuple[int, ...]
    g11: int
    g12: int
    g22: int


def pack_reference(beat: ReferenceBeat) -> int:
    word = 0
    for index in range(SLICES):
        word |= (beat.a[index] & 0xFFFF) << (48 * index)
        word |= (beat.b[index] & 0xFFFF) << (48 * index + 16)
        word |= (beat.r[index] & 0xFFFF) << (48 * index + 32)
    word |= (beat.g11 & 0xFFFFFFFF) << 192
    word |= (beat.g12 & 0xFFFFFFFF) << 224
    word |= (beat.g22 & 0xFFFFFFFF) << 256
    return word


def unpack_reference(word: int) -> ReferenceBeat:
    a = tuple(signed(word >> (48 * index), 16) for index in range(SLICES))
    b = tuple(signed(word >> (48 * index + 16), 16) for index in range(SLICES))
    r = tuple((word >> (48 * index + 32)) & 0xFFFF for index in range(SLICES))
    return ReferenceBeat(a, b, r, signed(word >> 192, 32), signed(word >> 224, 32), signed(word >> 256, 32))


def gram_field(total: int) -> int:
    return _round_ratio(total, 4)


def gram_fields(a, b) -> tuple[int, int, int]:
    g11 = gram_field(sum(value * value for value in a))
    g12 = gram_field(sum(x * y for x, y in zip(a, b)))
    g22 = gram_field(sum(value * value for value in b))
    return g11, g12, g22


# ============================================================================
# Pixel lanes
# ============================================================================

def interpolate(p00: int, p01: int, p10: int, p11: int, fy: int, fx: int) -> int:
    top = (16 - fx) * p00 + fx * p01
    bottom = (16 - fx) * p10 + fx * p11
    return (16 - fy) * top + fy * bottom


def residual(interpolated: int, reference: int) -> int:
    return interpolated - reference


def products(a: int, b: int, difference: int) -> tuple[int, int]:
    return a * difference, b * difference


def saturate(value: int) -> int:
    return min(max(value, SUM_MIN), SUM_MAX)


def accumulate(terms) -> int:
    total = saturate(terms[0])
    for term in terms[1:]:
        total = saturate(total + term)
    return total


def pixel_sums(images, config: FrameConfig, beat: ReferenceBeat, row: int, column: int) -> tuple[int, int]:
    first = []
    second = []
    for index in range(SLICES):
        shift = config.shifts[index]
        image = images[index]
        top = row + shift.dy
        left = column + shift.dx
        p00 = image_pixel(image, top, left)
        p01 = image_pixel(image, top, left + 1)
        p10 = image_pixel(image, top + 1, left)
        p11 = image_pixel(image, top + 1, left + 1)
        difference = residual(interpolate(p00, p01, p10, p11, shift.fy, shift.fx), beat.r[index])
        p, q = products(beat.a[index], beat.b[index], difference)
        first.append(p)
        second.append(q)
    return accumulate(first), accumulate(second)


# ============================================================================
# Solve and threshold
# ============================================================================

@dataclass(frozen=True)
class SolveResult:
    s1: Number
    s2: Number
    g11: Number
    g12: Number
    g22: Number
    det: Number
    n1: Number
    n2: Number
    amp: Number
    dsq: Number
    singular: bool
    flagged: bool


def solve(sum1: int, sum2: int, g11: int, g12: int, g22: int, threshold: Threshold) -> SolveResult:
    s1 = to_format(sum1)
    s2 = to_format(sum2)
    G11 = to_format(4 * g11)
    G12 = to_format(4 * g12)
    G22 = to_format(4 * g22)

    v11 = G11.value()
    v12 = G12.value()
    v22 = G22.value()
    det = to_format(v11 * v22 - v12 * v12)
    n1 = to_format(v22 * s1.value() - v12 * s2.value())
    n2 = to_format(v11 * s2.value() - v12 * s1.value())
    amp = to_format(n1.value() ** 2 + n2.value() ** 2)
    dsq = to_format(det.value() ** 2)

    singular = det.mantissa <= 0
    flagged = singular or amp.value() > threshold.value() * dsq.value()
    return SolveResult(s1, s2, G11, G12, G22, det, n1, n2, amp, dsq, singular, flagged)


# ============================================================================
# Records
# ============================================================================

class Record(NamedTuple):
    column: int
    row: int
    singular: bool
    parity: int
    det: Number
    n1: Number
    n2: Number
    amp: Number


def pack_record(record: Record) -> int:
    word = record.column & 0xFF
    word |= (record.row & 0xFFF) << 8
    word |= int(record.singular) << 20
    word |= (record.parity & 1) << 21
    word |= pack_number(record.det) << 32
    word |= pack_number(record.n1) << 56
    word |= pack_number(record.n2) << 80
    word |= pack_number(record.amp) << 104
    return word


def unpack_record(word: int) -> Record:
    return Record(
        word & 0xFF,
        (word >> 8) & 0xFFF,
        bool((word >> 20) & 1),
        (word >> 21) & 1,
        unpack_number((word >> 32) & 0xFFFFFF),
        unpack_number((word >> 56) & 0xFFFFFF),
        unpack_number((word >> 80) & 0xFFFFFF),
        unpack_number((word >> 104) & 0xFFFFFF),
    )


# ============================================================================
# Channel
# ============================================================================

@dataclass
class Frame:
    images: list
    shift_written: tuple[int, int, int, int]
    threshold_written: int
    frame_length_written: int

    def config(self) -> FrameConfig:
        return frame_config(self.shift_written, self.threshold_written, self.frame_length_written)


@dataclass(frozen=True)
class PixelResult:
    frame: int
    row: int
    column: int
    sum1: int
    sum2: int
    solve: SolveResult
    record: int | None


def channel_pixels(frames, reference_beats):
    position = 0
    for frame_index, frame in enumerate(frames):
        config = frame.config()
        rows = config.frame_length
        if any(len(image) != rows for image in frame.images):
            raise ValueError(f"frame {frame_index} holds images of another length than {rows} rows")

        for row in range(rows):
            for column in range(COLUMNS):
                word = reference_beats[position]
                position += 1
                beat = word if isinstance(word, ReferenceBeat) else unpack_reference(word)
                sum1, sum2 = pixel_sums(frame.images, config, beat, row, column)
                result = solve(sum1, sum2, beat.g11, beat.g12, beat.g22, config.threshold)

                record = None
                if result.flagged:
                    fields = Record(column, row, result.singular, frame_index % 2,
                                    result.det, result.n1, result.n2, result.amp)
                    record = pack_record(fields)
                yield PixelResult(frame_index, row, column, sum1, sum2, result, record)

    if position != len(reference_beats):
        raise ValueError(f"{len(reference_beats) - position} reference beats left over")


def run_channel(frames, reference_beats) -> list[int]:
    return [pixel.record for pixel in channel_pixels(frames, reference_beats) if pixel.record is not None]
