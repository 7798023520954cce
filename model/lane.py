"""Lane reference model: logarithm, unwrap terms and moments."""

import math
from fractions import Fraction

from lane_front import (atan_entry, cordic_vector, front, narrow, round_half_even,
                        saturate, wrap)

# input normalization
IN_WIDTH = 18
GUARD = 5

# magnitude vectorings, gain kept
MAGNITUDE_COUNT = 10
XY_WIDTH = 25
Z_WIDTH = 26
SCALE_SHIFT = 14

# half angle vectoring
THETA_WIDTH = 25
THETA_DROP = 2
THETA_COUNT = 18
HALF_ANGLE_WIDTH = 22
HALF_ANGLE_FRACTION = 22
THETA_SHIFT = HALF_ANGLE_FRACTION - 17
THETA_MAX = 1 << 15

# axis defined when the rounded |v| is nonzero
NONZERO_MIN = 44

# reciprocal
MANTISSA_WIDTH = 25
SEED_INDEX_WIDTH = 8
SEED_FRACTION = 12
GAIN_FRACTION = 18
NEWTON_SHIFT = 17
SCALED_V_WIDTH = 21
AXIS_SHIFT = 23
AXIS_ONE = 1 << 14
ROTATION_SHIFT = 14

# unwrapped vector and moments
UNWRAPPED_WIDTH = 22
MOMENT_WIDTH = 40
RUNNING_WIDTH = 48
K_LIMIT = 15
TURN = 1 << 16
HALF_TURN_PRODUCT = 1 << 29


def cordic_gain(count: int) -> float:
    gain = 1.0
    for index in range(count):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * index))
    return gain


GAIN = cordic_gain(MAGNITUDE_COUNT)
Z_SCALE = round(GAIN * (1 << SCALE_SHIFT))
W_SCALE = round(GAIN * GAIN * (1 << SCALE_SHIFT))


def seed_table() -> list[tuple[int, int]]:
    """(y0, c0) per index: y0 = 1/m at the interval centre, c0 = K^2 y0."""
    table = []
    for index in range(1 << SEED_INDEX_WIDTH):
        centre = 1 + Fraction(2 * index + 1, 1 << (SEED_INDEX_WIDTH + 1))
        seed = round(Fraction(1 << SEED_FRACTION) / centre)
        gain = round(GAIN * GAIN * seed * (1 << (GAIN_FRACTION - SEED_FRACTION)))
        table.append((seed, gain))
    return table


SEED_TABLE = seed_table()


def bit_length_signed(value: int, width: int) -> int:
    """Bits below the sign that a two's complement value needs."""
    magnitude = value ^ (-1 if value < 0 else 0)
    return magnitude.bit_length()


def normalize(w: int, x: int, y: int, z: int) -> tuple[int, tuple[int, int, int, int]]:
    """Shift all four left by the common count of redundant sign bits."""
    used = 0
    for value in (w, x, y, z):
        used = max(used, bit_length_signed(value, IN_WIDTH))
    shift = IN_WIDTH - 1 - used
    return shift, tuple(wrap(value << shift, IN_WIDTH) for value in (w, x, y, z))


def magnitude(w: int, x: int, y: int, z: int) -> tuple[int, int]:
    """K^2 |v| 2^GUARD and the scaled w for the half angle."""
    xy, _, _ = cordic_vector(x << GUARD, y << GUARD, XY_WIDTH, HALF_ANGLE_WIDTH,
                             HALF_ANGLE_FRACTION, 0, MAGNITUDE_COUNT, True)
    z_scaled = (z * Z_SCALE) >> (SCALE_SHIFT - GUARD)
    length, _, _ = cordic_vector(xy, z_scaled, Z_WIDTH, HALF_ANGLE_WIDTH,
                                 HALF_ANGLE_FRACTION, 0, MAGNITUDE_COUNT, False)
    w_scaled = (w * W_SCALE) >> (SCALE_SHIFT - GUARD)
    return length, w_scaled


def half_angle(w_scaled: int, length: int) -> int:
    """theta in 2^-16 turn from atan2(|v|, w)."""
    _, _, angle = cordic_vector(w_scaled >> THETA_DROP, length >> THETA_DROP, THETA_WIDTH, HALF_ANGLE_WIDTH,
                                HALF_ANGLE_FRACTION, 0, THETA_COUNT, False)
    return max(0, min(THETA_MAX, round_half_even(angle, THETA_SHIFT)))


def reciprocal(length: int) -> tuple[int, int]:
    """Normalizing shift e and H = K^2 / m in 2^-16, with B << e = m 2^22."""
    shift = MANTISSA_WIDTH - length.bit_length()
    mantissa = length << shift
    index = (mantissa >> (MANTISSA_WIDTH - 1 - SEED_INDEX_WIDTH)) & ((1 << SEED_INDEX_WIDTH) - 1)
    seed, gain = SEED_TABLE[index]
    product = mantissa * seed
    error = ((1 << (MANTISSA_WIDTH - 1 + SEED_FRACTION)) - product) >> NEWTON_SHIFT
    correction = (gain * error) >> (MANTISSA_WIDTH - 1 + SEED_FRACTION - NEWTON_SHIFT)
    return shift, gain + correction


def axis(v: tuple[int, int, int], length: int) -> tuple[int, int, int]:
    """n = v/|v| in 2^-14, clamped to +-1."""
    shift, scale = reciprocal(length)
    result = []
    for value in v:
        scaled = value << shift
        assert -(1 << (SCALED_V_WIDTH - 1)) <= scaled < 1 << (SCALED_V_WIDTH - 1)
        rounded = round_half_even(scaled * scale, AXIS_SHIFT)
        result.append(max(-AXIS_ONE, min(AXIS_ONE, rounded)))
    return tuple(result)


def principal(bin96: int) -> tuple[tuple[int, int, int], tuple[int, int, int], int, int]:
    """(r, n, nz, |r|) of a bin: r and |r| in 2^-16 turn, n in 2^-14."""
    _, (w, x, y, z) = normalize(*front(bin96))
    length, w_scaled = magnitude(w, x, y, z)
    if length < NONZERO_MIN:
        return (0, 0, 0), (0, 0, 0), 0, 0
    theta = half_angle(w_scaled, length)
    n = axis((x, y, z), length)
    r = tuple(narrow(theta * component, ROTATION_SHIFT, 16) for component in n)
    return r, n, 1, theta


def terms(absr: int, ax_n, nb_r, nb_n) -> tuple[int, int]:
    """d = clamp(round(nb_r . ax_n - |r|), -1, 1) and s = sign(nb_n . ax_n), +1 at 0."""
    offset = sum(r * n for r, n in zip(nb_r, ax_n)) - (absr << ROTATION_SHIFT)
    if offset > HALF_TURN_PRODUCT:
        d = 1
    elif offset < -HALF_TURN_PRODUCT:
        d = -1
    else:
        d = 0
    s = -1 if sum(a * b for a, b in zip(nb_n, ax_n)) < 0 else 1
    return d, s


def step_k(k_previous: int, d: int, s: int) -> int:
    return max(-K_LIMIT, min(K_LIMIT, s * k_previous + d))


def unwrapped(r, k: int, ax_n) -> tuple[int, int, int]:
    """R = r + 4 k n in 2^-16 turn."""
    return tuple(wrap(component + 4 * k * n, UNWRAPPED_WIDTH) for component, n in zip(r, ax_n))


class Moments:
    """S0 = sum R and S1 = sum f R per component, held in 48 bits and saturated to 40 when copied."""

    def __init__(self) -> None:
        self.running = [0] * 6
        self.snapshot = [0] * 6

    def add(self, big_r, f: int, first: bool, last: bool) -> bool:
        terms_in = list(big_r) + [f * component for component in big_r]
        for index, term in enumerate(terms_in):
            base = 0 if first else self.running[index]
            self.running[index] = wrap(base + term, RUNNING_WIDTH)
        if last:
            self.snapshot = [saturate(value, MOMENT_WIDTH) for value in self.running]
        return last
