"""Block model tests against the physics of the snapshots."""

import math
import unittest

import numpy as np

import jones
import ptm
import tracker

TURN = 1 << 16
SLOPE_ONE = 1 << 20

# tolerances
SOP_TOLERANCE = 40
SLOPE_RELATIVE = 0.01
SLOPE_ABSOLUTE = 3
JUMP_TOLERANCE = 40


def unit(vector) -> np.ndarray:
    vector = np.asarray(vector, dtype=float)
    return vector / np.linalg.norm(vector)


AXIS = unit((1.0, 0.6, -0.4))
ACROSS = unit(np.cross(AXIS, (0.0, 0.0, 1.0)))


def fit_snapshots(channels, config=((0x04, 1),)):
    """Run the channels back to back through a fresh block."""
    block = ptm.Block()
    for address, data in config:
        block.write(address, data)
    offset = 0
    for channel in channels:
        for index, word in enumerate(jones.beats(jones.snapshot(channel))):
            block.beat(ptm.Beat(offset, word, index == jones.BEATS - 1))
            offset += 2
    return block


def sop_error(fitted, expected) -> float:
    """Rotation between two SOPs in 2^-16 turn, on the nearest branch."""
    delta, _ = tracker.branch_rotation(tuple(int(v) for v in fitted),
                                       tuple(int(round(v)) for v in expected))
    return math.sqrt(sum(d * d for d in delta))


def rotation_distance(first, second) -> float:
    """Rotation between two fitted SOPs in 2^-16 turn."""
    return sop_error(first, second)


class PhysicsTest(unittest.TestCase):

    def check_fit(self, fit, channel, label):
        expected_sop = jones.principal_rotation(channel.sop) * TURN
        error = sop_error(fit["sop"], expected_sop)
        print(f"  {label}: SOP error {error:.1f} LSB, DGD {fit['dgd']} "
              f"against {np.linalg.norm(channel.pmd) * SLOPE_ONE:.1f}", flush=True)
        self.assertLess(error, SOP_TOLERANCE, f"{label}: SOP off by {error:.1f} LSB")

        expected_pmd = np.asarray(channel.pmd) * SLOPE_ONE
        limit = SLOPE_RELATIVE * np.linalg.norm(expected_pmd) + SLOPE_ABSOLUTE
        for component, (got, want) in enumerate(zip(fit["pmd"], expected_pmd)):
            self.assertLess(abs(got - want), limit, f"{label}: PMD component {component}")
        self.assertLess(abs(fit["dgd"] - np.linalg.norm(expected_pmd)), limit, f"{label}: DGD")

    def test_phase_wrap_between_bins(self):
        sop = (-0.15, 0.22, 0.08)
        pmd = (5e-5, -2e-5, 4e-5)
        jump = lambda index: 0.46 if index <= 100 else 0.54
        channels = [jones.Channel(sop=sop, pmd=pmd, phase=jump, noise=1.0, seed=1),
                    jones.Channel(sop=sop, pmd=pmd, phase=lambda i: 0.013 * i, noise=1.0, seed=2)]
        block = fit_snapshots(channels)
        for index, (fit, channel) in enumerate(zip(block.fits, channels)):
            self.check_fit(fit, channel, f"snapshot {index}")

            # check every bin's unwrapped vector against the line
            for bin_index in range(jones.BINS):
                expected = channel.rotation(bin_index) * TURN
                error = np.linalg.norm(np.asarray(fit["unwrapped"][bin_index]) - expected)
                self.assertLess(error, 400, f"bin {bin_index} off by {error:.0f} LSB")

    def test_sop_drift_across_half_turn(self):
        angles = [0.47, 0.485, 0.5 - 1e-5, 0.515, 0.53]
        channels = [jones.Channel(sop=tuple(angle * AXIS), pmd=tuple(2e-5 * ACROSS),
                                  phase=0.15, noise=1.0, seed=10 + index)
                    for index, angle in enumerate(angles)]
        block = fit_snapshots(channels, config=((0x04, 1), (0x0C, 4000)))
        for index, (fit, channel) in enumerate(zip(block.fits, channels)):
            self.check_fit(fit, channel, f"snapshot {index}")

        # check each speed against the drift of 0.015 turn in 256 cycles
        for index, out in enumerate(block.control.history[1:], start=1):
            drift = (angles[index] - angles[index - 1]) * TURN
            speed = out["summary"]["speed"]
            print(f"  speed {index}: {speed} against {drift:.0f}", flush=True)
            self.assertTrue(out["summary"]["speed_valid"])
            self.assertLess(abs(speed - drift), 20, f"speed {index}")
            self.assertIsNone(out["alarm"])
        self.assertFalse(block.control.tracker.event_open)

    def test_first_snapshot_after_reset(self):
        first = jones.Channel(sop=(0.1, -0.2, 0.05), pmd=(2e-5, 0.0, 1e-5), noise=1.0, seed=20)
        second = jones.Channel(sop=(0.11, -0.2, 0.05), pmd=(2e-5, 0.0, 1e-5), noise=1.0, seed=21)
        config = ((0x04, 1), (0x0C, 0), (0x10, 1))
        block = fit_snapshots([first, second], config)
        opening, following = block.control.history

        # check that the first snapshot gives no speed, count or window entry
        self.assertEqual(opening["summary"]["speed_valid"], 0)
        self.assertEqual(opening["summary"]["speed"], 0)
        self.assertEqual(opening["hist"], [])
        self.assertIsNone(opening["alarm"])
        self.assertEqual(opening["window_maximum"], 0)
        self.check_fit(block.fits[0], first, "first snapshot")

        # check the second against the SOP step of 0.01 turn in 256 cycles
        expected = 0.01 * TURN
        self.assertEqual(following["summary"]["speed_valid"], 1)
        self.assertLess(abs(following["summary"]["speed"] - expected), 20)
        self.assertIsNotNone(following["alarm"])
        self.assertEqual(sum(block.histogram()), 2)

        # check a reset in the same state: the fresh block forgets the snapshot before
        again = fit_snapshots([second], config)
        self.assertEqual(again.control.history[0]["summary"]["speed_valid"], 0)
        self.assertEqual(again.fits[0]["k"][0], 0)

    def whole_turn_channel(self, turn_bin):
        slope = np.array([1 / 613, 1 / 6000, 0.0])
        sop = np.array([1.0, 0.0, 0.0]) + ((jones.BINS - 1) / 2 - turn_bin) * slope
        return jones.Channel(sop=tuple(sop), pmd=tuple(slope), phase=0.05, noise=0.0,
                             overrides={turn_bin: (1.0, 0.0, 0.0)})

    def test_whole_turn_bin_keeps_branch(self):
        for turn_bin in (330, 331):
            channel = self.whole_turn_channel(turn_bin)
            block = fit_snapshots([channel])
            fit = block.fits[0]
            self.assertEqual(fit["nz"][turn_bin], 0, "the whole-turn bin must have no axis")
            self.check_fit(fit, channel, f"whole turn at bin {turn_bin}")

            # check that every bin after it stays on the line
            # Within 0.05 turn of the whole turn the axis rests on a short v, so
            # only the branch is checked there (a wrong one is a whole turn off).
            for bin_index in range(jones.BINS):
                rotation = channel.rotation(bin_index)
                near_turn = abs(np.linalg.norm(rotation) - 1.0) < 0.05
                limit = 0.1 * TURN if near_turn else 200
                error = np.linalg.norm(np.asarray(fit["unwrapped"][bin_index]) - rotation * TURN)
                self.assertLess(error, limit, f"bin {bin_index} off by {error:.0f} LSB")

    def dispersed_channel(self, bin0_offset):
        direction = math.cos(2.8) * AXIS + math.sin(2.8) * ACROSS
        pmd = 0.8 / (jones.BINS - 1) * direction
        sop = 0.5 * AXIS + (jones.BINS - 1) / 2 * pmd
        return jones.Channel(sop=tuple(sop), pmd=tuple(pmd), phase=0.15, noise=0.0,
                             overrides={0: tuple((0.5 + bin0_offset) * AXIS)})

    def test_bin_zero_near_half_turn(self):
        # Bin 0 moves by one sample LSB across half a turn, as noise would move it.
        channels = [self.dispersed_channel(-3e-4), self.dispersed_channel(3e-4)]
        axes = [ptm.principal(jones.snapshot_bin(channel, 0))[1] for channel in channels]
        self.assertLess(float(np.dot(axes[0], axes[1])), 0, "bin 0 must flip its axis")

        block = fit_snapshots(channels)
        for index, (fit, channel) in enumerate(zip(block.fits, channels)):
            self.check_fit(fit, channel, f"snapshot {index}")
        jump = rotation_distance(block.fits[1]["sop"], block.fits[0]["sop"])
        print(f"  SOP moved {jump:.1f} LSB between the snapshots", flush=True)
        self.assertLess(jump, JUMP_TOLERANCE)
        self.assertEqual(block.fits[0]["dgd"], block.fits[1]["dgd"])

        # show the hazard: without the saved bin 0, k(0) restarts at 0
        forced = ptm.Block()
        sops = []
        for channel in channels:
            forced.unwrap.saved_valid = False
            sop, _, _, _ = forced.fit_bins(jones.snapshot(channel))
            sops.append(sop)
        forced_jump = rotation_distance(sops[1], sops[0]) / TURN
        print(f"  with k(0) forced to 0 the SOP moves {forced_jump:.3f} turn", flush=True)
        self.assertGreater(forced_jump, 0.1)


if __name__ == "__main__":
    unittest.main()
