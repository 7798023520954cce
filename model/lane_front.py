"""Lane front reference model: common phase removal."""

# atan(2^-i) in 2^-32 turn, i = 0..31
ATAN_TABLE = (
    536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245,
    2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
    41, 20, 10, 5, 3, 1, 1, 0,
)

# front formats
DET_WIDTH = 26
NORMAL_TOP = 16
VECTOR_WIDTH = 19
ROTATE_WIDTH = 19
ANGLE_WIDTH = 21
ANGLE_FRACTION = 20
VECTOR_COUNT = 16
ROTATE_COUNT = 15
PHASE_WIDTH = 16
ROTATE_START = 79594
TRIG_WIDTH = 17
TRIG_SHIFT = 2
OUT_WIDTH = 18
OUT_SHIFT = 11


def wrap(value: int, width: int) -> int:
    """Two's complement wrap to width bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value: int, width: int) -> int:
    """Clamp to the signed range of width bits."""
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_even(value: int, shift: int) -> int:
    """Divide by 2^shift, rounding half to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def narrow(value: int, shift: int, width: int) -> int:
    """Round half to even by shift bits, then saturate to width bits."""
    return saturate(round_half_even(value, shift), width)


def atan_entry(index: int, fraction: int) -> int:
    """atan(2^-index) in 2^-fraction turn."""
    if index >= len(ATAN_TABLE):
        return 0
    return round_half_even(ATAN_TABLE[index], 32 - fraction)


def cordic_vector(x: int, y: int, width: int, angle_width: int, fraction: int,
                  first: int, count: int, prerotate: bool) -> tuple[int, int, int]:
    """Vectoring CORDIC, gain not removed; returns (x, y, angle)."""
    angle = 0
    if prerotate:
        quarter = 1 << (fraction - 2)
        if y >= 0:
            x, y, angle = wrap(y, width), wrap(-x, width), quarter
        else:
            x, y, angle = wrap(-y, width), wrap(x, width), -quarter
        angle = wrap(angle, angle_width)
    for index in range(first, first + count):
        step = atan_entry(index, fraction)
        if y >= 0:
            x, y, angle = x + (y >> index), y - (x >> index), angle + step
        else:
            x, y, angle = x - (y >> index), y + (x >> index), angle - step
        x, y, angle = wrap(x, width), wrap(y, width), wrap(angle, angle_width)
    return x, y, angle


def cordic_rotate(x: int, y: int, angle: int, width: int, angle_width: int, fraction: int,
                  first: int, count: int) -> tuple[int, int]:
    """Rotation CORDIC by angle, gain not removed; returns (x, y)."""
    for index in range(first, first + count):
        step = atan_entry(index, fraction)
        if angle >= 0:
            x, y, angle = x - (y >> index), y + (x >> index), angle - step
        else:
            x, y, angle = x + (y >> index), y - (x >> index), angle + step
        x, y, angle = wrap(x, width), wrap(y, width), wrap(angle, angle_width)
    return x, y


def unpack_bin(bin96: int) -> list[tuple[int, int]]:
    """Split a bin into (I, Q) of J11, J12, J21, J22."""
    entries = []
    for entry in range(4):
        word = (bin96 >> (24 * entry)) & 0xFFFFFF
        entries.append((wrap(word, 12), wrap(word >> 12, 12)))
    return entries


def determinant(bin96: int) -> tuple[int, int]:
    """J11 J22 - J12 J21, exact (equal to P^2 + Qx^2 + Qy^2 + Qz^2)."""
    (a11, b11), (a12, b12), (a21, b21), (a22, b22) = unpack_bin(bin96)
    real = a11 * a22 - b11 * b22 - a12 * a21 + b12 * b21
    imag = a11 * b22 + b11 * a22 - a12 * b21 - b12 * a21
    return real, imag


def quaternion(bin96: int) -> list[tuple[int, int]]:
    """2P, 2Qx, 2Qy, 2Qz as (real, imag), exact."""
    (a11, b11), (a12, b12), (a21, b21), (a22, b22) = unpack_bin(bin96)
    return [
        (a11 + a22, b11 + b22),
        (-(b12 + b21), a12 + a21),
        (a21 - a12, b21 - b12),
        (b22 - b11, a11 - a22),
    ]


def ones_magnitude(value: int) -> int:
    return value if value >= 0 else ~value


def normalize(real: int, imag: int) -> tuple[int, int]:
    """Scale det by 2^(NORMAL_TOP - L), L the bit length of the larger part, rounding half to even."""
    length = (ones_magnitude(real) | ones_magnitude(imag)).bit_length()
    shift = DET_WIDTH - 1 - length
    drop = DET_WIDTH - 1 - NORMAL_TOP
    return (round_half_even(real << shift, drop), round_half_even(imag << shift, drop))


def twice_phase(bin96: int) -> int:
    """arg(det) in 2^-16 turn, 16-bit, wrapping at half a turn."""
    real, imag = normalize(*determinant(bin96))
    _, _, angle = cordic_vector(real, imag, VECTOR_WIDTH, ANGLE_WIDTH, ANGLE_FRACTION,
                                0, VECTOR_COUNT, True)
    return wrap(round_half_even(angle, ANGLE_FRACTION - 16), PHASE_WIDTH)


def trig(phase: int) -> tuple[int, int]:
    """cos phi and sin phi, 1.0 = 2^15, for phi = phase in 2^-17 turn."""
    angle = phase << (ANGLE_FRACTION - 17)
    x, y = cordic_rotate(ROTATE_START, 0, angle, ROTATE_WIDTH, ANGLE_WIDTH, ANGLE_FRACTION,
                         0, ROTATE_COUNT)
    return narrow(x, TRIG_SHIFT, TRIG_WIDTH), narrow(y, TRIG_SHIFT, TRIG_WIDTH)


def derotate(components: list[tuple[int, int]], cosine: int, sine: int) -> tuple[int, ...]:
    """Re(q e^-i phi) for each component, sign fixed so that w >= 0."""
    sums = [real * cosine + imag * sine for real, imag in components]
    rounded = [narrow(value, OUT_SHIFT, OUT_WIDTH) for value in sums]
    if sums[0] < 0:
        rounded = [saturate(-value, OUT_WIDTH) for value in rounded]
    return tuple(rounded)


def front(bin96: int) -> tuple[int, int, int, int]:
    """(w, x, y, z) of a bin, 32 times the component in input LSBs."""
    cosine, sine = trig(twice_phase(bin96))
    return derotate(quaternion(bin96), cosine, sine)
