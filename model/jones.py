"""Jones snapshot synthesis."""

from dataclasses import dataclass, field

import numpy as np

BINS = 512
BINS_PER_BEAT = 4
BEATS = BINS // BINS_PER_BEAT
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048


def frequency(index: int) -> int:
    return 2 * index - (BINS - 1)


@dataclass
class Channel:
    """Physical state of the link for one snapshot.

    sop is the rotation vector at the band centre in turns, pmd the change of the
    rotation vector per bin in turns, phase the common phase per bin in turns
    (a callable of the bin index or a constant), amplitude the matrix scale in
    input LSBs and noise the standard deviation of each I and Q sample in LSBs.
    """

    sop: tuple[float, float, float] = (0.0, 0.0, 0.0)
    pmd: tuple[float, float, float] = (0.0, 0.0, 0.0)
    phase: object = 0.0
    amplitude: float = 1500.0
    noise: float = 0.0
    seed: int = 0
    overrides: dict = field(default_factory=dict)

    def rotation(self, index: int) -> np.ndarray:
        if index in self.overrides:
            return np.asarray(self.overrides[index], dtype=float)
        offset = index - (BINS - 1) / 2
        return np.asarray(self.sop, dtype=float) + offset * np.asarray(self.pmd, dtype=float)

    def common_phase(self, index: int) -> float:
        if callable(self.phase):
            return float(self.phase(index))
        return float(self.phase)


def matrix(rotation: np.ndarray, phase: float, amplitude: float) -> np.ndarray:
    """J11, J12, J21, J22 of A e^(i phi) (w I - i v.sigma) for rotation vector r."""
    angle = float(np.linalg.norm(rotation))
    w = np.cos(np.pi * angle)
    if angle > 0.0:
        x, y, z = np.sin(np.pi * angle) * rotation / angle
    else:
        x = y = z = 0.0
    scale = amplitude * np.exp(2j * np.pi * phase)
    return scale * np.array([w - 1j * z, -1j * x - y, -1j * x + y, w + 1j * z])


def quantize(value: float) -> int:
    """Round half to even and saturate to 12-bit two's complement."""
    return int(min(SAMPLE_MAX, max(SAMPLE_MIN, np.rint(value))))


def pack_bin(entries: np.ndarray) -> int:
    word = 0
    for entry, value in enumerate(entries):
        real = quantize(value.real) & 0xFFF
        imag = quantize(value.imag) & 0xFFF
        word |= (real | (imag << 12)) << (24 * entry)
    return word


def snapshot(channel: Channel) -> list[int]:
    """512 packed 96-bit bins of one snapshot."""
    generator = np.random.default_rng(channel.seed)
    bins = []
    for index in range(BINS):
        entries = matrix(channel.rotation(index), channel.common_phase(index),
                         channel.amplitude)
        if channel.noise > 0.0:
            entries = entries + channel.noise * (generator.standard_normal(4)
                                                 + 1j * generator.standard_normal(4))
        bins.append(pack_bin(entries))
    return bins


def snapshot_bin(channel: Channel, index: int) -> int:
    """One packed bin of a snapshot, with the same noise as in the whole snapshot."""
    return snapshot(channel)[index]


def beats(bins: list[int]) -> list[int]:
    """128 beats of 384 bits, bin j of a beat in bits 96j+95:96j."""
    words = []
    for beat in range(BEATS):
        word = 0
        for lane_bin in range(BINS_PER_BEAT):
            word |= bins[BINS_PER_BEAT * beat + lane_bin] << (96 * lane_bin)
        words.append(word)
    return words


def principal_rotation(rotation) -> np.ndarray:
    """The same rotation with its angle folded to at most half a turn."""
    rotation = np.asarray(rotation, dtype=float)
    angle = float(np.linalg.norm(rotation))
    if angle == 0.0:
        return rotation
    folded = angle % 1.0
    axis = rotation / angle
    if folded > 0.5:
        return (folded - 1.0) * axis
    return folded * axis
