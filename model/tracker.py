"""Elbaite-PTM tracker, logs, telemetry and register model."""

from dataclasses import dataclass, field
from math import isqrt

WINDOW_DEPTH = 64
LOG_DEPTH = 256
TURN = 65536
SPEED_MAX = 0xFFFF
COUNTER_MAX = 0xFFFFFFFF
PTM_ID = 0x50544D01

OKAY = 0
SLVERR = 2
DECERR = 3


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_vector(word):
    """Split a {z, y, x} 48-bit word into signed 16-bit components (x, y, z)."""
    return tuple(to_signed(word >> (16 * c), 16) for c in range(3))


def join_vector(vector):
    return sum((v & 0xFFFF) << (16 * c) for c, v in enumerate(vector))


def divide_round(numerator, divisor):
    """Quotient of non-negative integers, rounded half to even."""
    quotient, remainder = divmod(numerator, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    return quotient


def sqrt_round(value):
    """Square root of a non-negative integer, rounded to nearest (ties cannot occur)."""
    root = isqrt(value)
    if value - root * root > root:
        root += 1
    return root


def clamp_window(window):
    return min(max(window, 1), WINDOW_DEPTH)


@dataclass
class Config:
    tracker_enable: int = 0
    summary_enable: int = 0
    threshold: int = 0xFFFF
    window: int = 16
    speed_shift: int = 0
    dgd_shift: int = 0


def branch_rotation(sop, previous):
    """Rotation from the previous SOP to the branch of sop nearest it.

    Returns (delta vector, branch) with branch 0 or -1 turns along sop's axis.
    """
    square = sum(a * a for a in sop)
    length = sqrt_round(square)
    excess = square - sum(a * p for a, p in zip(sop, previous))
    branch = -1 if excess > 0 and 2 * excess > TURN * length else 0
    moved = list(sop)
    if branch:
        for c, a in enumerate(sop):
            step = divide_round(abs(a) * TURN, length)
            moved[c] = a - step if a >= 0 else a + step
    delta = [m - p for m, p in zip(moved, previous)]
    return delta, branch


def speed_of(delta, elapsed):
    """Speed in 2^-16 turn per 256 cycles, rounded half to even and saturated."""
    magnitude = sqrt_round(sum(d * d for d in delta) << 16)
    if elapsed == 0 or (magnitude >> 16) >= elapsed:
        return SPEED_MAX
    return min(divide_round(magnitude, elapsed), SPEED_MAX)


def make_record(ts, speed, sop, dgd):
    return (ts & ((1 << 48) - 1)) | (speed << 48) | (join_vector(sop) << 64) | (dgd << 112)


class Tracker:
    """Per-snapshot tracker state: previous SOP, window, event."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.previous_valid = False
        self.previous_ts = 0
        self.previous_sop = (0, 0, 0)
        self.previous_dgd = 0
        self.window = [None] * WINDOW_DEPTH
        self.window_pointer = 0
        self.event_open = False
        self.peak = None

    def window_maximum(self, window):
        best = 0
        for age in range(window):
            entry = self.window[(self.window_pointer - 1 - age) % WINDOW_DEPTH]
            if entry is not None and entry > best:
                best = entry
        return best

    def snapshot(self, config, ts, sop, pmd, dgd):
        """Process one fit result; return a dict of everything it produces."""
        window = clamp_window(config.window)
        out = {"alarm": None, "record": None, "hist": [], "branch": 0}
        speed = 0
        speed_valid = False

        if not config.tracker_enable:
            self.previous_valid = False
            self.window = [None] * WINDOW_DEPTH
        elif self.previous_valid:
            delta, out["branch"] = branch_rotation(sop, self.previous_sop)
            elapsed = (ts - self.previous_ts) & ((1 << 48) - 1)
            speed = speed_of(delta, elapsed)
            speed_valid = True
            change = abs(dgd - self.previous_dgd)
            self.window[self.window_pointer] = speed
            self.window_pointer = (self.window_pointer + 1) % WINDOW_DEPTH
            out["hist"].append(min(speed >> config.speed_shift, 255))
            out["hist"].append(256 + min(change >> config.dgd_shift, 255))
            if not self.event_open and speed > config.threshold:
                self.event_open = True
                self.peak = (ts, speed, sop, dgd)
                out["alarm"] = ts
            elif self.event_open and speed > self.peak[1]:
                self.peak = (ts, speed, sop, dgd)

        if config.tracker_enable:
            self.previous_valid = True
            self.previous_ts = ts
            self.previous_sop = tuple(sop)
            self.previous_dgd = dgd

        maximum = self.window_maximum(window)
        if self.event_open and maximum <= config.threshold:
            self.event_open = False
            out["record"] = make_record(*self.peak)
            self.peak = None

        out["window_maximum"] = maximum
        out["summary"] = {
            "ts": ts, "speed_valid": int(speed_valid), "speed": speed,
            "sop": tuple(sop), "pmd": tuple(pmd), "dgd": dgd,
        }
        out["summary_send"] = bool(config.summary_enable)
        out["event_open"] = self.event_open
        return out


class Histogram:
    """512 saturating 32-bit counters, two to a 64-bit SRAM word."""

    def __init__(self):
        self.counters = [0] * 512

    def update(self, counter):
        self.counters[counter] = min(self.counters[counter] + 1, COUNTER_MAX)

    def write(self, counter, data, strobe):
        value = self.counters[counter]
        for byte in range(4):
            if strobe >> byte & 1:
                mask = 0xFF << (8 * byte)
                value = (value & ~mask) | (data & mask)
        self.counters[counter] = value

    def clear(self):
        self.counters = [0] * 512

    def word(self, address):
        return self.counters[2 * address] | (self.counters[2 * address + 1] << 32)


class EventLog:
    """Circular record log with the overrun drop rule."""

    def __init__(self):
        self.records = [None] * LOG_DEPTH
        self.write_pointer = 0
        self.read_pointer = 0
        self.unsent = 0
        self.lost = 0
        self.wrapped = False

    def write(self, record):
        slot = self.write_pointer
        self.records[slot] = record
        if self.unsent == LOG_DEPTH:
            self.read_pointer = (self.read_pointer + 1) % LOG_DEPTH
            self.lost = min(self.lost + 1, 0xFFFF)
        else:
            self.unsent += 1
        self.write_pointer = (slot + 1) % LOG_DEPTH
        if self.write_pointer == 0:
            self.wrapped = True
        return slot

    def take(self):
        """Telemetry read of the oldest unsent record: (slot, record) or None."""
        if self.unsent == 0:
            return None
        slot = self.read_pointer
        self.read_pointer = (slot + 1) % LOG_DEPTH
        self.unsent -= 1
        return slot, self.records[slot]


def alarm_beats(ts):
    return [(0x3 << 60) | ts]


def record_beats(slot, record):
    ts = record & ((1 << 48) - 1)
    return [(0x2 << 60) | (slot << 48) | ts, record & ((1 << 64) - 1), record >> 64]


def summary_beats(summary):
    beat0 = (0x1 << 60) | (summary["speed_valid"] << 56) | summary["ts"]
    beat1 = join_vector(summary["sop"]) | (summary["dgd"] << 48)
    beat2 = join_vector(summary["pmd"]) | (summary["speed"] << 48)
    return [beat0, beat1, beat2]


class Telemetry:
    """Message formation at message level.

    With ready held low the port holds two beats (output and skid register); the
    engine then stops inside the message whose beat does not fit. With ready always
    high every message leaves before the next snapshot.
    """

    def __init__(self, held=False):
        self.held = held
        self.sent = {"alarm": [], "record": [], "summary": []}
        self.port_beats = 0
        self.alarm_pending = None
        self.summary_pending = None
        self.summary_drops = 0
        self.current = None

    def capacity(self):
        return 2 - self.port_beats if self.held else None

    def step(self, log):
        """Start and push messages until the port is full or nothing waits."""
        while True:
            if self.current is None:
                if self.alarm_pending is not None:
                    self.current = ("alarm", alarm_beats(self.alarm_pending), 0)
                    self.alarm_pending = None
                elif log.unsent:
                    slot, record = log.take()
                    self.current = ("record", record_beats(slot, record), 0)
                elif self.summary_pending is not None:
                    self.current = ("summary", summary_beats(self.summary_pending), 0)
                    self.summary_pending = None
                else:
                    return
            kind, beats, index = self.current
            if self.held:
                room = 2 - self.port_beats
                if room == 0:
                    return
                self.port_beats += 1
            index += 1
            if index == len(beats):
                self.sent[kind].append(beats)
                self.current = None
            else:
                self.current = (kind, beats, index)

    def release(self, log):
        """Ready goes high for good: everything waiting drains."""
        self.held = False
        self.port_beats = 0
        self.step(log)


class ControlModel:
    """Tracker, histograms, event log, telemetry and registers together."""

    def __init__(self, lanes=2, telemetry_held=False):
        self.lanes = lanes
        self.config = Config()
        self.tracker = Tracker()
        self.histogram = Histogram()
        self.log = EventLog()
        self.telemetry = Telemetry(held=telemetry_held)
        self.snapshots_accepted = 0
        self.stream_errors = 0
        self.result = None
        self.latch_log = [0, 0, 0]
        self.latch_result = [0] * 5
        self.history = []

    # snapshot flow
    def snapshot(self, ts, sop, pmd, dgd):
        out = self.tracker.snapshot(self.config, ts, sop, pmd, dgd)
        for counter in out["hist"]:
            self.histogram.update(counter)
        if out["alarm"] is not None:
            self.telemetry.alarm_pending = out["alarm"]
        if out["record"] is not None:
            out["slot"] = self.log.write(out["record"])
        if out["summary_send"]:
            if self.telemetry.summary_pending is not None:
                self.telemetry.summary_drops = min(self.telemetry.summary_drops + 1, 0xFFFF)
            self.telemetry.summary_pending = out["summary"]
        self.result = out["summary"]
        self.telemetry.step(self.log)
        self.history.append(out)
        return out

    def accept(self):
        self.snapshots_accepted = (self.snapshots_accepted + 1) & 0xFFFFFFFF

    def stream_error(self):
        self.stream_errors = min(self.stream_errors + 1, COUNTER_MAX)

    # host access
    def host_write(self, address, data, strobe=0xF):
        """Return the AXI response of a register write."""
        config = self.config

        def merge(old, width):
            value = old
            for byte in range(4):
                if strobe >> byte & 1:
                    mask = 0xFF << (8 * byte)
                    value = (value & ~mask) | (data & mask)
            return value & ((1 << width) - 1)

        if address == 0x04:
            ctrl = merge(config.tracker_enable | (config.summary_enable << 1), 2)
            config.tracker_enable = ctrl & 1
            config.summary_enable = ctrl >> 1 & 1
        elif address == 0x0C:
            config.threshold = merge(config.threshold, 16)
        elif address == 0x10:
            config.window = merge(config.window, 7)
        elif address == 0x14:
            value = merge(config.speed_shift | (config.dgd_shift << 8), 12)
            config.speed_shift = value & 0xF
            config.dgd_shift = value >> 8 & 0xF
        elif address == 0x18:
            if strobe & 1 and data & 1:
                self.histogram.clear()
        elif 0x1000 <= address < 0x2000:
            return SLVERR
        elif 0x2000 <= address < 0x2800:
            self.histogram.write((address - 0x2000) >> 2, data, strobe)
        elif address in READ_ONLY:
            pass
        else:
            return DECERR
        return OKAY

    def host_read(self, address):
        """Return (data, response); None for data the model cannot predict."""
        config = self.config
        result = self.result
        if address == 0x00:
            return PTM_ID, OKAY
        if address == 0x04:
            return config.tracker_enable | (config.summary_enable << 1), OKAY
        if address == 0x08:
            status = int(self.tracker.event_open) | (int(self.lanes == 2) << 1)
            return status | (self.log.unsent << 16), OKAY
        if address == 0x0C:
            return config.threshold, OKAY
        if address == 0x10:
            return config.window, OKAY
        if address == 0x14:
            return config.speed_shift | (config.dgd_shift << 8), OKAY
        if address == 0x18:
            return 0, OKAY
        if address == 0x1C:
            return self.snapshots_accepted, OKAY
        if address == 0x20:
            return self.stream_errors, OKAY
        if address == 0x24:
            return self.log.lost | (self.telemetry.summary_drops << 16), OKAY
        if address == 0x28:
            return self.log.write_pointer | (int(self.log.wrapped) << 16), OKAY
        if address in (0x30, 0x34):
            return None, OKAY
        if address == 0x40:
            words = result_words(result)
            self.latch_result = words[1:]
            return words[0], OKAY
        if 0x44 <= address <= 0x54:
            return self.latch_result[(address - 0x44) >> 2], OKAY
        if 0x1000 <= address < 0x2000:
            slot = (address >> 4) & 0xFF
            word = (address >> 2) & 3
            if word == 0:
                record = self.log.records[slot]
                if record is None:
                    return None, OKAY
                self.latch_log = [(record >> (32 * j)) & 0xFFFFFFFF for j in (1, 2, 3)]
                return record & 0xFFFFFFFF, OKAY
            return self.latch_log[word - 1], OKAY
        if 0x2000 <= address < 0x2800:
            return self.histogram.counters[(address - 0x2000) >> 2], OKAY
        return 0, DECERR


READ_ONLY = {0x00, 0x08, 0x1C, 0x20, 0x24, 0x28, 0x30, 0x34, 0x40, 0x44, 0x48, 0x4C, 0x50, 0x54}


def result_words(result):
    """RESULT_TS_LO .. PMD_Z as 32-bit words."""
    if result is None:
        return [0] * 6
    sop = [v & 0xFFFF for v in result["sop"]]
    pmd = [v & 0xFFFF for v in result["pmd"]]
    return [
        result["ts"] & 0xFFFFFFFF,
        (result["ts"] >> 32) | (result["speed_valid"] << 31),
        sop[0] | (sop[1] << 16),
        sop[2] | (result["dgd"] << 16),
        pmd[0] | (pmd[1] << 16),
        pmd[2] | (result["speed"] << 16),
    ]
