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


class Ingest:
    """Beat counting and bank use of the ingest and the deal."""

    def __init__(self, lanes: int = 2) -> None:
        self.lanes = lanes
        self.count = 0
        self.discarding = False
        self.next_bank = 0
        self.bank_free_at = [0, 0]
        self.deal_free_at = 0

    def ready(self, timestamp: int) -> bool:
        """fde_tready in the write slot of this timestamp."""
        return timestamp % 2 == 0 and timestamp >= self.bank_free_at[self.next_bank]

    def first_ready(self, timestamp: int) -> int:
        """The first write slot at or after timestamp with fde_tready high."""
        timestamp += timestamp % 2
        return max(timestamp, self.bank_free_at[self.next_bank])

    def beat(self, timestamp: int, last: bool) -> str:
        """Take an accepted beat: discarded, data, error or snapshot."""
        if self.discarding:
            self.discarding = not last
            return "discarded"
        final = self.count == BEATS - 1
        if last and not final:
            self.count = 0
            return "error"
        if final and not last:
            self.count = 0
            self.discarding = True
            return "error"
        if not last:
            self.count += 1
            return "data"
        self.count = 0
        self._complete(timestamp)
        return "snapshot"

    def _complete(self, timestamp: int) -> None:
        # With one lane the deal starts a snapshot at most every 512 cycles and
        # frees its bank once it has read word 127, which lets the next beat into
        # that bank be accepted 512 cycles after the deal's start.
        if self.lanes == 1:
            deal_start = max(timestamp, self.deal_free_at)
            self.deal_free_at = deal_start + ONE_LANE_BANK_CYCLES
            self.bank_free_at[self.next_bank] = self.deal_free_at
        self.next_bank ^= 1


def schedule(beats: list[Beat], lanes: int) -> list[Beat]:
    """Move beats onto write slots with fde_tready high, delaying the rest alike."""
    ingest = Ingest(lanes)
    delay = 0
    placed = []
    for beat in beats:
        offset = beat.offset + delay
        ready = ingest.first_ready(FIRST_READY_TS + offset) - FIRST_READY_TS
        delay += ready - offset
        placed.append(Beat(ready, beat.data, beat.last))
        ingest.beat(FIRST_READY_TS + ready, beat.last)
    return placed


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
        self.ingest = Ingest(lanes)
        self.collected = []
        self.last_offset = None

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

        # the bench expects every beat to be accepted in its own cycle
        if not self.ingest.ready(timestamp):
            raise ValueError(f"beat at offset {beat.offset} meets fde_tready low (no free bank)")

        outcome = self.ingest.beat(timestamp, beat.last)
        if outcome == "discarded":
            return
        self.collected.append(beat.data)
        if outcome == "error":
            self.collected = []
            self.control.stream_error()
        elif outcome == "snapshot":
            words = self.collected
            self.collected = []
            self._snapshot(words, timestamp)

    def _snapshot(self, words: list[int], timestamp: int) -> None:
        self.control.accept()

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
