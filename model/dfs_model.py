#!/usr/bin/env python3
# Petrolia-DFS reference model

import argparse
import copy
import math
import operator
import random
import sys

LATENCY = 21
FIT_LENGTH = 256

# The specification fixes this value, although round(2^42 / 2,796,160) is 1,572,888.
SLOPE_CONSTANT = 1572888
MASK32 = 0xFFFFFFFF

ID_VALUE = 0x44465301

# Register addresses
ID = 0x00
CTRL = 0x01
LAG = 0x02
PORT_STATUS = 0x03
THR_HIGH = 0x04
THR_LOW = 0x05
MIN_WIDTH = 0x06
CONT_GAP = 0x07
BURST_GAP = 0x08
BURST_TIMEOUT = 0x09
WINDOW = 0x0A
CHIRP_WIDTH_MIN = 0x0B
CHIRP_WIDTH_MAX = 0x0C
CHIRP_SLOPE_MIN = 0x0D
FREQ_TOL = 0x0E
WIDTH_TOL = 0x0F
DETECT_COUNT = 0x10
STATUS = 0x11
DROPPED0 = 0x20
DROPPED1 = 0x21
PULSES0 = 0x22
PULSES1 = 0x23
FIFO_OVERFLOWS = 0x24
RECORD_OVERRUNS = 0x25
SCREENED = 0x26
BURSTS = 0x27
BURSTS_LOST = 0x28
DETECTS = 0x29
TIME = 0x2A
RECORD_POINTERS = 0x2B
BURST_POINTER = 0x2C
PIECES_DISCARDED = 0x2D
BURST_INDEX = 0x48
BURST_WORD1 = 0x4A
BURST_VALID = 0x4B

# Writable registers: mask and reset value
SETTINGS = {
    CTRL: (0x3, 0),
    LAG: (0xF0F, 0),
    THR_HIGH: (0xFFFF, 0x0100),
    THR_LOW: (0xFFFF, 0x0080),
    MIN_WIDTH: (0xFFFF, 8),
    CONT_GAP: (0xFF, 16),
    BURST_GAP: (MASK32, 160000),
    BURST_TIMEOUT: (MASK32, 168192),
    WINDOW: (MASK32, 921600000),
    CHIRP_WIDTH_MIN: (0xFFFF, 3072),
    CHIRP_WIDTH_MAX: (0xFFFF, 8192),
    CHIRP_SLOPE_MIN: (0xFFFF, 256),
    FREQ_TOL: (0xFFFF, 2048),
    WIDTH_TOL: (0x7FF, 128),
    DETECT_COUNT: (0xFF, 8),
    BURST_INDEX: (0xFF, 0),
}


def sat16(value):
    return max(-32768, min(32767, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic_table(iterations):
    return [int(math.floor(math.atan(2.0 ** -i) * 32768 / math.pi + 0.5)) for i in range(iterations)]


RECIPROCAL = [0] + [int(math.floor(65536 / lag + 0.5)) for lag in range(1, 17)]


def lag_product(sample, delayed):
    i, q = sample
    i_old, q_old = delayed
    yr = i * i_old + q * q_old
    yi = q * i_old - i * q_old
    power = i * i + q * q
    return yr, yi, (power + 128) >> 8


def cordic_phase(yr, yi, table):
    # Pre-rotate into the right half plane
    if yr < 0:
        x, v, z = -yr, -yi, -32768
    else:
        x, v, z = yr, yi, 0

    # Normalize to 24 bits, then drop to the 22-bit working width
    m = x | abs(v)
    s = 0 if m == 0 else 23 - (m.bit_length() - 1)
    x = (x << s) >> 6
    v = (v << s) >> 6

    for i, angle in enumerate(table):
        if v >= 0:
            x, v, z = x + (v >> i), v - (x >> i), z + angle
        else:
            x, v, z = x - (v >> i), v + (x >> i), z - angle
    return wrap(z, 16)


def frequency(phase, lag):
    return (phase * RECIPROCAL[lag] + 32768) >> 16


def fit_slope(s0, s1):
    q = 2 * s1 - 255 * s0
    return sat16((q * SLOPE_CONSTANT + (1 << 31)) >> 32)


def fit_intercept(s0):
    return (s0 + 128) >> 8


def mean(total, count):
    return sat16((total * ((1 << 24) // count) + (1 << 23)) >> 24)


def direct_sums(window):
    return sum(window), sum(map(operator.mul, range(FIT_LENGTH), window))


class Lane:
    def __init__(self, index, table):
        self.index = index
        self.table = table
        self.delay = [(0, 0)] * 16
        self.history = [0] * FIT_LENGTH
        self.position = 0
        self.fitted = 0
        self.previous_lag = None
        self.open = False
        self.last_cut_end = None
        self.dropped = 0
        self.pulses = 0

    def restart(self):
        self.history = [0] * FIT_LENGTH
        self.position = 0
        self.fitted = 0

    def cycle(self, sample, cycle, line, settings):
        # Returns a pulse event or None
        taken = sample is not None
        if taken:
            lag = self.lag(settings)
            yr, yi, p16 = lag_product(sample, self.delay[lag - 1])
            self.delay = [sample] + self.delay[:15]
            freq = frequency(cordic_phase(yr, yi, self.table), lag)
            if lag != self.previous_lag:
                self.restart()
            self.previous_lag = lag
            self.history[self.position] = freq
            self.position = (self.position + 1) % FIT_LENGTH
            self.fitted = min(self.fitted + 1, FIT_LENGTH)

        event = None
        if self.open:
            if not taken or p16 < settings[THR_LOW]:
                event = self.close(cut=not taken, settings=settings)
            else:
                self.take(lag, freq)
                self.end_cycle = cycle
                self.end_line = line
        elif taken and p16 >= settings[THR_HIGH]:
            self.open = True
            self.width = 0
            self.freq_count = self.freq_sum = 0
            self.slope_count = self.slope_sum = self.intercept_sum = 0
            self.open_cycle = cycle
            self.take(lag, freq)
            self.end_cycle = cycle
            self.end_line = line
        return event

    def lag(self, settings):
        return ((settings[LAG] >> (8 * self.index)) & 0xF) + 1

    def take(self, lag, freq):
        window = self.history[self.position:] + self.history[:self.position]
        s0, s1 = direct_sums(window)
        self.last_slope = fit_slope(s0, s1)
        self.last_freq = freq
        if self.width == 0xFFFF:
            return
        k = self.width
        if k >= lag:
            self.freq_count += 1
            self.freq_sum += freq
        if k >= lag + 255 and self.fitted >= FIT_LENGTH:
            self.slope_count += 1
            self.slope_sum += self.last_slope
            self.intercept_sum += fit_intercept(s0)
        self.width += 1

    def close(self, cut, settings):
        self.open = False
        if self.width < max(settings[MIN_WIDTH], 8):
            self.dropped = (self.dropped + 1) & MASK32
            return None

        if self.slope_count:
            slope = mean(self.slope_sum, self.slope_count)
            freq = mean(self.intercept_sum, self.slope_count)
            short = 0
        elif self.freq_count:
            slope = self.last_slope
            freq = mean(self.freq_sum, self.freq_count)
            short = 1
        else:
            slope = self.last_slope
            freq = self.last_freq
            short = 1

        gap = None if self.last_cut_end is None else self.open_cycle - self.last_cut_end - 1
        cont = int(gap is not None and gap <= settings[CONT_GAP])
        self.last_cut_end = self.end_cycle if cut else None
        self.pulses = (self.pulses + 1) & MASK32
        return {"lane": self.index, "line": self.end_line, "cycle": self.end_cycle,
                "time": self.end_cycle + LATENCY, "slope": slope, "freq": freq,
                "width": self.width, "cut": int(cut), "cont": cont, "short": short,
                "cont_gap": gap}


class Chirp:
    def __init__(self, record):
        self.time = record["time"]
        self.width = record["width"]
        self.freq = record["freq"]
        self.slope = record["slope"]
        self.short = record["short"]
        self.cut = record["cut"]

    def join(self, record):
        total = self.width + record["width"]
        self.freq = truncate_divide(self.width * self.freq + record["width"] * record["freq"], total)
        if self.short:
            self.slope = record["slope"]
        elif not record["short"]:
            self.slope = truncate_divide(self.width * self.slope + record["width"] * record["slope"], total)
        self.short = self.short & record["short"]
        self.cut = record["cut"]
        self.width = min(total, 0xFFFF)
        self.time = record["time"]


def truncate_divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


class Burst:
    def __init__(self, lane, chirp):
        self.lane = lane
        self.first_time = chirp.time
        self.chirps = [chirp]

    def last_time(self):
        return self.chirps[-1].time

    def sign(self):
        if any(chirp.short for chirp in self.chirps):
            return 0
        rising = any(chirp.slope >= 0 for chirp in self.chirps)
        falling = any(chirp.slope < 0 for chirp in self.chirps)
        return rising | (falling << 1)


# Record writer, grouper and scorer on a time axis of clk_dfs cycles
class Backend:
    def __init__(self, settings, sweep_phase=0, grouper_delay=0, margin=300):
        self.settings = settings
        self.sweep_phase = sweep_phase
        self.grouper_delay = grouper_delay
        self.margin = margin
        self.queue = []
        self.open = [None, None]
        self.held = [None, None]
        self.target = [None, None]
        self.entries = [None] * 256
        self.valid = [False] * 256
        self.pointer = 0
        self.records_written = 0
        self.records_read = 0
        self.screened = 0
        self.pieces_discarded = 0
        self.bursts = 0
        self.bursts_lost = 0
        self.detects = 0
        self.detected = 0
        self.detect_events = []
        self.warnings = []

    def record(self, event):
        self.queue.append(event)
        self.records_written += 1

    def advance(self, now):
        # Handle records and timeouts in time order up to now
        while True:
            next_record = self.queue[0]["time"] + self.grouper_delay if self.queue else None
            timeouts = [(self.open[lane].last_time() + self.settings[BURST_TIMEOUT] + 1, lane)
                        for lane in (0, 1) if self.open[lane]]
            next_timeout = min(timeouts) if timeouts else None
            if next_timeout and next_record is not None and abs(next_record - next_timeout[0]) < self.margin \
                    and self.counts(self.queue[0], next_timeout[1]):
                self.warn("lane %d record at %d near lane %d timeout %d" % (self.queue[0]["lane"], next_record, next_timeout[1], next_timeout[0]))
            if next_timeout and (next_record is None or next_timeout[0] <= next_record) \
                    and next_timeout[0] <= now:
                self.close(next_timeout[1], next_timeout[0])
            elif next_record is not None and next_record <= now:
                self.handle(self.queue.pop(0), next_record)
            else:
                break
        if timeouts and next_timeout and abs(now - next_timeout[0]) < self.margin:
            self.warn("timeout %d near read at %d" % (next_timeout[0], now))

    def warn(self, text):
        self.warnings.append(text)

    def counts(self, record, timeout_lane):
        # Only a chirp of the same lane, or one that closes a burst, races a timeout
        burst = self.open[record["lane"]]
        if record["cont"] and self.target[record["lane"]] == "burst":
            return record["lane"] == timeout_lane
        chirp = self.chirp_of(record, self.target[record["lane"]])
        if not self.passes(chirp):
            return False
        if record["lane"] == timeout_lane:
            return True
        space = wrap(chirp.time - chirp.width - burst.last_time(), 32) if burst else 0
        return burst is not None and (len(burst.chirps) == 3 or space > self.settings[BURST_GAP])

    def chirp_of(self, record, target):
        # The chirp that a record makes, joined to the held piece of its lane if it continues it
        lane = record["lane"]
        if record["cont"] and target == "held":
            chirp = copy.copy(self.held[lane])
            chirp.join(record)
            return chirp
        return Chirp(record)

    def passes(self, chirp):
        settings = self.settings
        return settings[CHIRP_WIDTH_MIN] <= chirp.width <= settings[CHIRP_WIDTH_MAX] \
            and not chirp.short and abs(chirp.slope) >= settings[CHIRP_SLOPE_MIN]

    def handle(self, record, now):
        settings = self.settings
        lane = record["lane"]
        self.records_read += 1
        burst = self.open[lane]
        target = self.target[lane]
        self.target[lane] = None

        # Join a continuation to the cut chirp that ends the open burst
        if record["cont"] and target == "burst":
            burst.chirps[-1].join(record)
            if record["cut"]:
                self.target[lane] = "burst"
            return

        # Join a continuation to the held piece, or discard a held piece that nothing continues
        chirp = self.chirp_of(record, target)
        if target == "held" and not record["cont"]:
            self.pieces_discarded = (self.pieces_discarded + 1) & MASK32
        self.held[lane] = None

        # Screen, holding a cut chirp that fails
        if not self.passes(chirp):
            if chirp.cut:
                self.held[lane] = chirp
                self.target[lane] = "held"
            else:
                self.screened = (self.screened + 1) & MASK32
            return

        # Group
        start = (chirp.time - chirp.width) & MASK32
        if burst:
            space = wrap(start - burst.last_time(), 32)
            if len(burst.chirps) < 3 and space <= settings[BURST_GAP]:
                burst.chirps.append(chirp)
            else:
                self.close(lane, now)
                self.open[lane] = Burst(lane, chirp)
        else:
            self.open[lane] = Burst(lane, chirp)
        if chirp.cut:
            self.target[lane] = "burst"

    def entry_word(self, index, now):
        # Word 1 of a burst entry as the burst window reads it
        if not self.still_valid(index, now):
            return 0
        entry = self.entries[index]
        return entry["lane"] << 31 | entry["count"] << 29 | entry["sign"] << 27 | entry["width"] << 16 \
            | (entry["freq"] & 0xFFFF)

    def expired(self, entry, now):
        age = (now - entry["time"]) & MASK32
        if abs(age - self.settings[WINDOW]) < self.margin:
            self.warn("entry age %d near window at %d" % (age, now))
        return age > self.settings[WINDOW]

    def still_valid(self, index, now, overwrite=False):
        # Clear the flag if the sweep has passed the entry since it expired
        if not self.valid[index]:
            return False
        entry = self.entries[index]
        expiry = entry["time"] + self.settings[WINDOW] + 1
        if now < expiry:
            if overwrite:
                self.expired(entry, now)
            return True
        sweep = expiry + ((self.sweep_phase + 16 * index - expiry) % 4096)
        if overwrite and abs(sweep - now) < self.margin:
            self.warn("sweep of entry %d near write at %d" % (index, now))
        if sweep <= now:
            self.valid[index] = False
        return self.valid[index]

    def close(self, lane, now):
        burst = self.open[lane]
        self.open[lane] = None
        if self.target[lane] == "burst":
            self.target[lane] = None
        first = burst.chirps[0]
        entry = {"time": burst.first_time & MASK32, "lane": lane, "count": len(burst.chirps),
                 "sign": burst.sign(), "width": min(first.width >> 5, 2047), "freq": first.freq}

        # Write the entry
        index = self.pointer
        if self.still_valid(index, now, overwrite=True):
            self.bursts_lost = (self.bursts_lost + 1) & MASK32
        self.entries[index] = entry
        self.valid[index] = True
        self.pointer = (index + 1) % 256
        self.bursts = (self.bursts + 1) & MASK32

        # Scan the other entries
        settings = self.settings
        matches = 0
        for other in range(256):
            if other == index or not self.still_valid(other, now):
                continue
            old = self.entries[other]
            if self.expired(old, now):
                self.valid[other] = False
                continue
            if old["lane"] == lane and old["sign"] == entry["sign"] \
                    and abs(old["freq"] - entry["freq"]) <= settings[FREQ_TOL] \
                    and abs(old["width"] - entry["width"]) <= settings[WIDTH_TOL]:
                matches += 1
        count = min(matches + 1, 255) if entry["sign"] in (1, 2) else 0
        if settings[DETECT_COUNT] and count >= settings[DETECT_COUNT]:
            self.detects = (self.detects + 1) & MASK32
            self.detected = 1
            self.detect_events.append({"lane": lane, "count": count, "time": now})


class Block:
    def __init__(self, iterations=10, access_cycles=40, sweep_phase=0, grouper_delay=0):
        self.table = cordic_table(iterations)
        self.access_cycles = access_cycles
        self.settings = {address: reset for address, (mask, reset) in SETTINGS.items()}
        self.lanes = [Lane(0, self.table), Lane(1, self.table)]
        self.backend = Backend(self.settings, sweep_phase, grouper_delay)
        self.cycle = 0
        self.line = 0
        self.events = []
        self.reads = []

    def step(self, samples):
        enables = self.settings[CTRL]
        produced = []
        for lane in self.lanes:
            sample = samples[lane.index] if enables >> lane.index & 1 else None
            event = lane.cycle(sample, self.cycle, self.line, self.settings)
            if event:
                produced.append(event)
        for event in produced:
            self.events.append(event)
            self.backend.record(event)
        self.cycle += 1

    def idle(self, cycles):
        # Only the first idle cycle can close a pulse
        if cycles > 0:
            self.step((None, None))
            self.cycle += cycles - 1

    def write(self, address, data):
        self.idle(self.access_cycles)
        self.backend.advance(self.cycle)
        if address in SETTINGS:
            mask = SETTINGS[address][0]
            if address == CTRL:
                for lane in self.lanes:
                    if (data & ~self.settings[CTRL]) >> lane.index & 1:
                        lane.restart()
            self.settings[address] = data & mask
        elif address == STATUS and data & 1:
            self.backend.detected = 0

    def read(self, address):
        self.idle(self.access_cycles)
        self.backend.advance(self.cycle)
        backend = self.backend
        if address in SETTINGS:
            return self.settings[address]
        values = {
            ID: ID_VALUE,
            STATUS: backend.detected,
            DROPPED0: self.lanes[0].dropped,
            DROPPED1: self.lanes[1].dropped,
            PULSES0: self.lanes[0].pulses,
            PULSES1: self.lanes[1].pulses,
            FIFO_OVERFLOWS: 0,
            RECORD_OVERRUNS: 0,
            SCREENED: backend.screened,
            BURSTS: backend.bursts,
            BURSTS_LOST: backend.bursts_lost,
            DETECTS: backend.detects,
            RECORD_POINTERS: (backend.records_written % 1024) | (backend.records_read % 1024) << 16,
            BURST_POINTER: backend.pointer,
            PIECES_DISCARDED: backend.pieces_discarded,
            BURST_VALID: int(backend.still_valid(self.settings[BURST_INDEX], self.cycle)),
            BURST_WORD1: backend.entry_word(self.settings[BURST_INDEX], self.cycle),
        }
        if address not in values:
            raise ValueError("register 0x%02x has no predictable value" % address)
        return values[address]

    def run(self, commands):
        # Commands: ("samples", lane0, lane1), ("idle", n), ("write", a, d), ("read", a), ("end",)
        for command in commands:
            kind = command[0]
            if kind == "samples":
                self.step(command[1:])
            elif kind == "idle":
                self.idle(command[1])
            elif kind == "write":
                self.write(command[1], command[2])
            elif kind == "read":
                self.reads.append(self.read(command[1]))
            elif kind == "end":
                self.idle(1)
                self.backend.advance(self.cycle)
            self.line += 1
        return self.events, self.backend.detect_events, self.reads


# Self-test

def recursive_sums(values, restarts, wrong_leaving=None):
    # Mirror the hardware recursion with its register widths
    history = [0] * FIT_LENGTH
    position = written = s0 = s1 = 0
    results = []
    for n, y_new in enumerate(values):
        if n in restarts:
            s0 = s1 = written = 0
        y_old = history[position] if written >= FIT_LENGTH else 0
        if wrong_leaving is not None and n == wrong_leaving:
            y_old += 1
        d = y_new - y_old
        t = y_old + 255 * y_new
        s0, s1 = wrap(s0 + d, 24), wrap(s1 - s0 + t, 32)
        history[position] = y_new
        position = (position + 1) % FIT_LENGTH
        written += 1
        results.append((s0, s1))
    return results


def direct_reference(values, restarts):
    results = []
    start = 0
    for n in range(len(values)):
        if n in restarts:
            start = n
        window = values[max(start, n - 255):n + 1]
        window = [0] * (FIT_LENGTH - len(window)) + window
        results.append(direct_sums(window))
    return results


def check(condition, text, failures):
    print("%-60s %s" % (text, "ok" if condition else "FAIL"))
    if not condition:
        failures.append(text)


def self_test(corrupt):
    failures = []

    # Check the tables
    table = cordic_table(12)
    check(table[0] == 8192 and table[1] == 4836 and table[2] == 2555, "CORDIC table A[0..2] = 8192, 4836, 2555", failures)
    check(RECIPROCAL[1] == 65536 and RECIPROCAL[3] == 21845 and RECIPROCAL[16] == 4096, "R[1], R[3], R[16] = 65536, 21845, 4096", failures)
    denominator = 2 * (256 * sum(k * k for k in range(256)) - sum(range(256)) ** 2) // 256
    check(denominator == 2796160 and SLOPE_CONSTANT == 1572888, "fit denominator 2,796,160 and slope constant 1,572,888", failures)

    # Check hand-computed values
    check(lag_product((100, -50), (30, 40)) == (1000, -5500, 49), "lag product of (100-50j)(30-40j)", failures)
    check(frequency(1000, 3) == 333 and frequency(-1000, 3) == -333 and frequency(3, 2) == 2, "frequency rounding at lags 2 and 3", failures)
    check(mean(1000, 3) == 333 and mean(-1000, 3) == -333 and mean(2 ** 40, 1) == 32767, "mean of 1000/3, -1000/3, saturation", failures)
    ramp = [1000 + 2 * k for k in range(FIT_LENGTH)]
    s0, s1 = direct_sums(ramp)
    check(fit_slope(s0, s1) == 2048 and fit_intercept(s0) == 1255, "ramp of 2 units a sample gives slope 2048", failures)
    phases = [cordic_phase(1 << 20, 0, table), cordic_phase(0, 1 << 20, table), cordic_phase(-(1 << 20), 0, table)]
    check(abs(phases[0]) <= 4 and abs(phases[1] - 16384) <= 4 and abs(wrap(phases[2] + 32768, 16)) <= 4,
          "CORDIC phase of 1, j and -1", failures)
    check(abs(cordic_phase(-3, -4, table) - (-23096)) <= 8, "CORDIC phase of -3-4j near -23096", failures)

    # Compare the recursion with the direct sum
    generator = random.Random(7)
    values = [generator.choice((-32768, 32767, generator.randint(-32768, 32767))) for _ in range(20000)]
    restarts = {0, 700, 701, 1500, 12000}
    recursive = recursive_sums(values, restarts, wrong_leaving=1234 if corrupt else None)
    direct = direct_reference(values, restarts)
    mismatch = [n for n in range(len(values)) if recursive[n] != direct[n]]
    check(not mismatch, "recursive fit sums equal direct sums over 20000 samples", failures)
    if mismatch:
        print("first mismatch at sample %d: recursive %s, direct %s" % (mismatch[0], recursive[mismatch[0]], direct[mismatch[0]]))

    # Join a continuation
    first = {"time": 100, "width": 600, "freq": 1000, "slope": 2000, "short": 0, "cut": 1}
    chirp = Chirp(first)
    chirp.join({"time": 400, "width": 200, "freq": 2000, "slope": 4000, "short": 0, "cut": 0})
    check((chirp.width, chirp.freq, chirp.slope, chirp.cut) == (800, 1250, 2500, 0), "join of two chirps", failures)
    chirp = Chirp(dict(first, freq=-1000, width=3))
    chirp.join({"time": 400, "width": 1, "freq": -1001, "slope": 9, "short": 1, "cut": 1})
    check((chirp.freq, chirp.slope, chirp.short) == (-1000, 2000, 0), "join truncates toward zero, keeps the slope", failures)

    # Hold a cut piece that fails the screen until its continuation
    settings = {address: reset for address, (mask, reset) in SETTINGS.items()}
    backend = Backend(settings)
    piece = {"lane": 0, "time": 10000, "width": 1500, "freq": 100, "slope": 0, "short": 1, "cut": 1, "cont": 0}
    rest = dict(piece, time=14500, width=4499, freq=200, slope=900, short=0, cut=0, cont=1)
    for record in (piece, rest):
        backend.record(record)
    backend.advance(400000)
    entry = backend.entries[0]
    check(backend.bursts == 1 and entry["width"] == 187 and entry["freq"] == 174 and backend.screened == 0,
          "held piece joined to its continuation, width field 187", failures)

    # Join no continuation to a chirp that an earlier record followed
    backend = Backend(settings)
    chirp = dict(piece, width=5000, slope=900, short=0)
    other = dict(piece, time=60000, width=1000, slope=900, short=0, cont=0)
    for record in (chirp, other, dict(rest, time=63100, width=3000)):
        backend.record(record)
    for record in (dict(piece, time=100000), dict(piece, time=120000, cut=0)):
        backend.record(record)
    backend.advance(400000)
    check(backend.bursts == 1 and backend.entries[0]["count"] == 2 and backend.pieces_discarded == 1
          and backend.screened == 1, "continuation joins only the lane's last piece", failures)

    # Frame a tone and a narrow pulse
    block = Block()
    commands = [("write", CTRL, 3), ("idle", 50)]
    commands += [("samples", (int(1000 * math.cos(math.pi * n / 8)), int(1000 * math.sin(math.pi * n / 8))), None)
                 for n in range(600)]
    commands += [("idle", 50)] + [("samples", (900, 0), (900, 0))] * 7 + [("idle", 50), ("end",)]
    events, _, _ = block.run(commands)
    tone = events[0] if events else {}
    check(len(events) == 1 and tone["width"] == 600 and tone["short"] == 0 and tone["cut"] == 1,
          "tone of 600 samples recorded, 7-sample pulses dropped", failures)
    # Allow the CORDIC's residual angle after its last iteration
    tolerance = math.ceil(32768 / math.pi * 2.0 ** (1 - len(block.table))) + 2
    check(abs(tone.get("freq", 0) - 4096) <= tolerance and abs(tone.get("slope", 99)) <= 2, "tone at fs/16 gives freq 4096, slope 0", failures)
    check(block.lanes[0].dropped == 1 and block.lanes[1].dropped == 1, "dropped counters", failures)

    if failures:
        print("SELF-TEST FAIL: %d check(s)" % len(failures))
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Petrolia-DFS reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-computed values")
    parser.add_argument("--corrupt", action="store_true", help="feed the recursion a wrong leaving sample")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(self_test(arguments.corrupt))
    parser.print_help()


if __name__ == "__main__":
    main()
