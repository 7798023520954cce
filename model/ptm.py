"""Elbaite-PTM block model."""

from dataclasses import dataclass
from functools import lru_cache

import centre
import lane
import tracker

FIRST_READY_TS = 2
BEATS = 128
BINS = 512
BINS_PER_BEAT = 4
TIMESTAMP_MASK = (1 << 48) - 1
ONE_LANE_BANK_CYCLES = 512


@dataclass
class Beat:
    offset: int
    data: int
    last: bool


@lru_cache(maxsize=1 << 16)
def principal(bin96: int):
    return lane.principal(bin96)


def split_beat(data: int) -> list[int]:
    return [(data >> (96 * j)) & ((1 << 96) - 1) for j in range(BINS_PER_BEAT)]


class Block:
    """Core and host state of one ptm instance after its last reset."""

    def __init__(self, lanes: int = 2, telemetry_held: bool = False) -> None:
        if lanes not in (1, 2):
            raise ValueError("LANES must be 1 or 2")
        self.lanes = lanes
        self.control = tracker.ControlModel(lanes=lanes, telemetry_held=telemetry_held)
        self.unwrap = centre.Unwrap()
        self.telemetry_beats = []
        self.fits = []
        self._journal_telemetry()

        # ingest state
        self.collected = []
        self.discarding = False
        self.last_offset = None
        self.bank_free_at = [0, 0]
        self.next_bank = 0
        self.deal_free_at = 0

    def _journal_telemetry(self) -> None:
        journal = self.telemetry_beats

        class Journal(list):
            def append(self, beats):
                for index, beat in enumerate(beats):
                    journal.append((beat, index == len(beats) - 1))
                super().append(beats)

        sent = self.control.telemetry.sent
        for kind in sent:
            sent[kind] = Journal(sent[kind])

    # host access
    def write(self, address: int, data: int, strobe: int = 0xF) -> int:
        return self.control.host_write(address, data, strobe)

    def read(self, address: int):
        return self.control.host_read(address)

    # stream
    def beat(self, beat: Beat) -> None:
        """Apply one beat driven at its offset after the anchor."""
        if beat.offset % 2:
            raise ValueError(f"offset {beat.offset} is not a write slot")
        if self.last_offset is not None and beat.offset <= self.last_offset:
            raise ValueError(f"offset {beat.offset} does not increase")
        self.last_offset = beat.offset
        timestamp = FIRST_READY_TS + beat.offset

        # discard up to and including the next tlast after a missing one
        if self.discarding:
            if beat.last:
                self.discarding = False
            return

        if not self.collected and self.lanes == 1:
            self._check_one_lane_bank(timestamp)
        self.collected.append(beat.data)

        if beat.last and len(self.collected) < BEATS:
            self.collected = []
            self.control.stream_error()
            return
        if len(self.collected) == BEATS and not beat.last:
            self.collected = []
            self.discarding = True
            self.control.stream_error()
            return
        if beat.last:
            words = self.collected
            self.collected = []
            self._snapshot(words, timestamp)

    def _check_one_lane_bank(self, timestamp: int) -> None:
        # With one lane a bank is free only after its snapshot has been read in
        # full, and the model does not reproduce fde_tready stalls, so a stream
        # that would stall is refused.
        if timestamp < self.bank_free_at[self.next_bank]:
            raise ValueError(f"snapshot at {timestamp} arrives before a bank is free with one lane")

    def _snapshot(self, words: list[int], timestamp: int) -> None:
        self.control.accept()

        if self.lanes == 1:
            deal_start = max(timestamp, self.deal_free_at)
            self.deal_free_at = deal_start + ONE_LANE_BANK_CYCLES
            self.bank_free_at[self.next_bank] = self.deal_free_at
            self.next_bank ^= 1

        bins = []
        for word in words:
            bins.extend(split_beat(word))
        sop, pmd, dgd, detail = self.fit_bins(bins)
        self.fits.append({"ts": timestamp, "sop": sop, "pmd": pmd, "dgd": dgd, **detail})
        self.control.snapshot(timestamp & TIMESTAMP_MASK, sop, pmd, dgd)

    def fit_bins(self, bins: list[int]):
        """Fit one snapshot of 512 bins, continuing the unwrap state."""
        rotations = [principal(bin96) for bin96 in bins]
        steps = self.unwrap.snapshot(rotations)
        order = centre.deal_order(self.lanes)
        moments = [lane.Moments() for _ in range(self.lanes)]
        lane_bins = [[index for index in range(BINS) if order[index][0] == number]
                     for number in range(self.lanes)]
        unwrapped = [None] * BINS
        for number, indices in enumerate(lane_bins):
            for position, index in enumerate(indices):
                r = rotations[index][0]
                step = steps[index]
                big_r = lane.unwrapped(r, step["k"], step["ax_n"])
                unwrapped[index] = big_r
                moments[number].add(big_r, 2 * index - (BINS - 1),
                                    position == 0, position == len(indices) - 1)
        total = centre.lane_sum([m.snapshot for m in moments])
        sop, pmd, dgd = centre.fit(total[:3], total[3:])
        detail = {"k": [step["k"] for step in steps], "unwrapped": unwrapped,
                  "nz": [rotation[2] for rotation in rotations], "moments": total}
        return sop, pmd, dgd, detail

    def release_telemetry(self) -> None:
        """tlm_tready rises for good: every waiting message leaves."""
        self.control.telemetry.release(self.control.log)

    # results
    def histogram(self) -> list[int]:
        return list(self.control.histogram.counters)

    def log_records(self) -> list:
        """Record per slot, None for slots not written since reset."""
        return list(self.control.log.records)


def run(config, beats, lanes: int = 2, telemetry_held: bool = False) -> Block:
    """Apply register writes, then the stream, then release telemetry."""
    block = Block(lanes=lanes, telemetry_held=telemetry_held)
    for address, data in config:
        block.write(address, data)
    for beat in beats:
        block.beat(beat)
    block.release_telemetry()
    return block
