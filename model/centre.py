"""Centre reference model: deal order, unwrap and fit."""

import math

from lane import K_LIMIT, terms
from lane_front import narrow, round_half_even, saturate

BINS = 512
MOMENT_WIDTH = 40

# fit
INTERCEPT_SHIFT = 9
INTERCEPT_WIDTH = 24
TURN = 1 << 16
HALF_TURN = 1 << 15
SLOPE_DIVISOR = 1398096
QUOTIENT_BITS = 17
RESULT_WIDTH = 16


def deal_order(lanes: int) -> list[tuple[int, int]]:
    """(lane, cycle) of every bin, the cycle counted from the lanes' first bin."""
    order = []
    for index in range(BINS):
        if lanes == 2:
            order.append((index % 2, index // 2))
        else:
            order.append((0, index))
    return order


def clamp_k(value: int) -> int:
    return max(-K_LIMIT, min(K_LIMIT, value))


class Unwrap:
    """Branch counts across snapshots, with bin 0 of the previous snapshot as context."""

    def __init__(self) -> None:
        self.saved_r = (0, 0, 0)
        self.saved_axis = (0, 0, 0)
        self.saved_k = 0
        self.saved_valid = False

    def snapshot(self, bins) -> list[dict]:
        """bins: 512 tuples (r, n, nz, absr); returns the lane inputs of every bin."""
        result = []
        previous_r = self.saved_r
        previous_axis = self.saved_axis
        k = self.saved_k
        for index, (r, n, nz, absr) in enumerate(bins):
            axis = tuple(n) if nz else previous_axis
            d, s = terms(absr, axis, previous_r, previous_axis)
            if index == 0 and not self.saved_valid:
                k = 0
            else:
                k = clamp_k(s * k + d)
            result.append({"ax_n": axis, "nb_r": previous_r, "nb_n": previous_axis,
                           "d": d, "s": s, "k": k})
            if index == 0:
                first = (tuple(r), axis, k)
            previous_r = tuple(r)
            previous_axis = axis
        self.saved_r, self.saved_axis, self.saved_k = first
        self.saved_valid = True
        return result


def divide_round(numerator: int, divisor: int) -> int:
    """numerator / divisor rounded half to even, divisor > 0."""
    quotient, remainder = divmod(abs(numerator), divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    return quotient if numerator >= 0 else -quotient


def sqrt_round(value: int) -> int:
    """sqrt(value) rounded to nearest; an exact half cannot occur."""
    root = math.isqrt(value)
    return root + (1 if value - root * root > root else 0)


def lane_sum(lane_moments) -> list[int]:
    """Saturating sum of the lanes' six moments."""
    total = [0] * 6
    for moments in lane_moments:
        total = [saturate(a + b, MOMENT_WIDTH) for a, b in zip(total, moments)]
    return total


def fit(s0, s1) -> tuple[tuple[int, int, int], tuple[int, int, int], int]:
    """(sop, pmd, dgd) from the summed moments S0 and S1."""
    intercept = [narrow(value, INTERCEPT_SHIFT, INTERCEPT_WIDTH) for value in s0]
    theta = sqrt_round(sum(value * value for value in intercept))
    folded = theta % TURN
    if folded > HALF_TURN:
        folded -= TURN
    if theta == 0:
        sop = (0, 0, 0)
    else:
        sop = tuple(saturate(divide_round(value * folded, theta), RESULT_WIDTH)
                    for value in intercept)
    pmd = tuple(saturate(divide_round(value, SLOPE_DIVISOR), RESULT_WIDTH) for value in s1)
    dgd = sqrt_round(sum(value * value for value in pmd))
    return sop, pmd, dgd
