# SAFT reference model

import argparse
import math
import random
import sys
from dataclasses import dataclass, field

DEPTHS = 256
TAPS = 16
LANES = 16
MAX_SAMPLES = 1024
GATE_MAX = 128

ID_VALUE = 0x5AF70104
ERROR_BITS = {"OVERLONG": 0x1, "PEAK": 0x2, "GATE": 0x4, "HELD": 0x8}

CELL_FAULTS = ("stuck0", "stuck1", "trans_up", "trans_down")
COUPLING_FAULTS = ("coupling_inv", "coupling_set0", "coupling_set1")
READ_FAULTS = ("read0_stuck0", "read0_stuck1", "read1_stuck0", "read1_stuck1")
FAULT_KINDS = CELL_FAULTS + COUPLING_FAULTS + READ_FAULTS

WORD_ONES = 0xFFFFFFFF

MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


@dataclass
class Config:
    template: list[int] = field(default_factory=lambda: [0] * TAPS)
    gate_start: int = 0
    gate_length: int = 0
    half_separation: int = 0
    depth_step: int = 0
    line_length: int = 0
    lane_offset: list[int] = field(default_factory=lambda: [0] * LANES)
    lane_weight: list[int] = field(default_factory=lambda: [0] * LANES)

    def __post_init__(self):
        if len(self.template) != TAPS:
            raise ValueError(f"template needs {TAPS} taps, got {len(self.template)}")
        if len(self.lane_offset) != LANES or len(self.lane_weight) != LANES:
            raise ValueError(f"lane_offset and lane_weight need {LANES} entries")


@dataclass
class Scan:
    tuser: int
    beats: list[int]


@dataclass
class Result:
    t0: list[int] = field(default_factory=list)
    flags: list[set[str]] = field(default_factory=list)
    linearized: list[list[int]] = field(default_factory=list)
    columns: list[tuple[int, list[int]]] = field(default_factory=list)
    last_t0: int = 0


def _samples(values):
    # Keep TDATA[11:0] of the first 1,024 beats
    return [signed(value, 12) for value in values[:MAX_SAMPLES]]


def _taps(template):
    return [signed(tap, 8) for tap in template]


def _correlation(taps, x, n):
    return sum(h * sample for h, sample in zip(taps, x[n:n + TAPS]))


def correlate(template, samples):
    taps = _taps(template)
    x = _samples(samples)
    return [_correlation(taps, x, n) for n in range(len(x) - TAPS + 1)]


def track(cfg, samples, prev_t0):
    taps = _taps(cfg.template)
    x = _samples(samples)

    # Clip the gate to the defined positions
    start = cfg.gate_start & 0x3FF
    length = min(cfg.gate_length & 0xFF, GATE_MAX)
    end = min(start + length, len(x) - TAPS + 1)
    if end <= start:
        return prev_t0 & 0xFFFF, {"GATE"}
    c = {n: _correlation(taps, x, n) for n in range(start, end)}

    # Pick the first largest value
    p = start
    for n in range(start, end):
        if c[n] > c[p]:
            p = n

    # Interpolate an interior peak
    if p - 1 in c and p + 1 in c:
        D = c[p - 1] - 2 * c[p] + c[p + 1]
        if D < 0:
            E = c[p + 1] - c[p - 1]
            offset = 32 * abs(E) // -D
            if E < 0:
                offset = -offset
            return 64 * p + offset, set()

    return 64 * p, {"PEAK"}


def linearize(cfg, samples, t0):
    x = _samples(samples)
    S = cfg.half_separation & 0xFFFF
    step = cfg.depth_step & 0x3FF
    t0 &= 0xFFFF

    y = []
    for k in range(DEPTHS):
        d = k * step
        n = t0 + math.isqrt(S * S + d * d) - S
        i = n >> 6
        f = n & 63
        if i + 1 >= len(x):
            y.append(0)
        else:
            y.append((64 * x[i] + f * (x[i + 1] - x[i])) >> 2)
    return y


def lane_depth(k, a):
    x = k * k + a * a
    q = math.isqrt(x)

    # Round up above q^2 + q
    if x > q * q + q:
        q += 1
    return q


def column(cfg, window_scans):
    if len(window_scans) != LANES:
        raise ValueError(f"a column needs {LANES} scans, got {len(window_scans)}")
    offsets = [offset & 0xFF for offset in cfg.lane_offset]
    weights = [weight & 0xF for weight in cfg.lane_weight]

    pixels = []
    for k in range(DEPTHS):
        total = 0
        for j in range(LANES):
            q = lane_depth(k, offsets[j])
            if q < DEPTHS:
                total += weights[j] * window_scans[j][q]
        pixels.append(total)
    return pixels


def process(cfg, scans, prev_t0=0):
    result = Result()
    t0 = prev_t0 & 0xFFFF
    line_length = cfg.line_length & 0xFFFF
    window = []
    position = 0

    for scan in scans:
        # Track and linearize one A-scan
        flags = set()
        if len(scan.beats) > MAX_SAMPLES:
            flags.add("OVERLONG")
        samples = _samples(scan.beats)
        t0, track_flags = track(cfg, samples, t0)
        flags |= track_flags
        y = linearize(cfg, samples, t0)
        result.t0.append(t0)
        result.flags.append(flags)
        result.linearized.append(y)

        # Emit a column once its last scan is in
        window.append((scan.tuser & 0xFFFF, y))
        window = window[-LANES:]
        position += 1
        if position >= LANES:
            tuser = window[8][0]
            result.columns.append((tuser, column(cfg, [scan_y for _, scan_y in window])))

        # Start the next line
        if line_length and position == line_length:
            window = []
            position = 0

    result.last_t0 = t0
    return result


def column_beats(tuser, pixels):
    return [(pixel & WORD_ONES, tuser & 0xFFFF, k == DEPTHS - 1) for k, pixel in enumerate(pixels)]


def pair_words(values):
    # Pad an odd count with a zero upper half
    halves = [value & 0xFFFF for value in values]
    if len(halves) % 2:
        halves.append(0)
    return [halves[2 * w] | halves[2 * w + 1] << 16 for w in range(len(halves) // 2)]


def error_bits(flags):
    return sum(ERROR_BITS[name] for name in flags)


def version(value=ID_VALUE):
    return value >> 8 & 0xFF, value & 0xFF


def held_flag(edges, held=False, enabled_before=True):
    # Each edge gives CTRL.ENABLE, TVALID and TREADY as sampled there, and whether a write of 1 to HELD takes effect.
    # The edge that enables the stream sets nothing, because TREADY rises only one edge after ENABLE.
    flags = []
    for enable, valid, ready, clear in edges:
        held_beat = bool(enable and enabled_before and valid and not ready)
        held = held_beat or (held and not clear)
        enabled_before = bool(enable)
        flags.append(held)
    return flags



def register_writes(cfg):
    writes = [
        (0x014, (cfg.gate_start & 0x3FF) | (cfg.gate_length & 0xFF) << 16),
        (0x018, cfg.half_separation & 0xFFFF),
        (0x01C, cfg.depth_step & 0x3FF),
        (0x020, cfg.line_length & 0xFFFF),
    ]
    for r in range(TAPS // 4):
        word = 0
        for b in range(4):
            word |= (cfg.template[4 * r + b] & 0xFF) << (8 * b)
        writes.append((0x040 + 4 * r, word))
    for j in range(LANES):
        writes.append((0x080 + 4 * j, (cfg.lane_offset[j] & 0xFF) | (cfg.lane_weight[j] & 0xF) << 8))
    return writes


class FaultyMemory:
    def __init__(self, words, fault, initial):
        self.cells = [initial & WORD_ONES] * words
        self.kind = None
        if fault is None:
            return

        # Check the fault description
        self.kind = fault["kind"]
        if self.kind not in FAULT_KINDS:
            raise ValueError(f"unknown fault kind {self.kind}")
        self.bit = fault["bit"]
        if not 0 <= self.bit < 32:
            raise ValueError(f"bit {self.bit} is outside the word")
        self.mask = 1 << self.bit
        if self.kind in READ_FAULTS:
            self.port = int(self.kind[4])
            self.value = int(self.kind[-1])
            return
        self.addr = fault["addr"]
        if not 0 <= self.addr < words:
            raise ValueError(f"address {self.addr} is outside the memory")

        # An integer aggressor names the same bit of another word
        if self.kind in COUPLING_FAULTS:
            aggressor = fault["aggressor"]
            if isinstance(aggressor, int):
                aggressor = (aggressor, self.bit)
            self.aggressor_addr, aggressor_bit = aggressor
            if not 0 <= self.aggressor_addr < words or not 0 <= aggressor_bit < 32:
                raise ValueError(f"aggressor {aggressor} is outside the memory")
            self.aggressor_mask = 1 << aggressor_bit
            if (self.aggressor_addr, aggressor_bit) == (self.addr, self.bit):
                raise ValueError("aggressor and victim are the same cell")
            self.trigger = fault.get("trigger", "up")
            if self.trigger not in ("up", "down"):
                raise ValueError(f"unknown trigger {self.trigger}")
        self._force()

    def _force(self):
        if self.kind == "stuck0":
            self.cells[self.addr] &= ~self.mask
        elif self.kind == "stuck1":
            self.cells[self.addr] |= self.mask

    def write(self, addr, data):
        old = self.cells[addr]
        new = data & WORD_ONES

        # Block the failing transition
        if self.kind in ("trans_up", "trans_down") and addr == self.addr:
            if self.kind == "trans_up" and not old & self.mask and new & self.mask:
                new &= ~self.mask
            if self.kind == "trans_down" and old & self.mask and not new & self.mask:
                new |= self.mask
        self.cells[addr] = new

        # Disturb the victim after the write lands, so a victim in the aggressor's own word loses the value just written
        if self.kind in COUPLING_FAULTS and addr == self.aggressor_addr:
            rose = not old & self.aggressor_mask and new & self.aggressor_mask
            fell = old & self.aggressor_mask and not new & self.aggressor_mask
            if (rose and self.trigger == "up") or (fell and self.trigger == "down"):
                if self.kind == "coupling_inv":
                    self.cells[self.addr] ^= self.mask
                elif self.kind == "coupling_set0":
                    self.cells[self.addr] &= ~self.mask
                else:
                    self.cells[self.addr] |= self.mask

        self._force()

    def read(self, addr):
        words = [self.cells[addr], self.cells[addr]]

        # Apply a read-path fault to its own port only
        if self.kind in READ_FAULTS:
            if self.value:
                words[self.port] |= self.mask
            else:
                words[self.port] &= ~self.mask
        return words


def march_c_minus(words=512, fault=None, initial=0):
    memory = FaultyMemory(words, fault, initial)
    detected = [False, False]
    operations = 0

    for order, steps in MARCH_C_MINUS:
        if order == "up":
            addresses = range(words)
        else:
            addresses = range(words - 1, -1, -1)
        for addr in addresses:
            for step in steps:
                background = WORD_ONES if step[1] == "1" else 0
                if step[0] == "w":
                    memory.write(addr, background)
                else:
                    for port, word in enumerate(memory.read(addr)):
                        if word != background:
                            detected[port] = True
                operations += 1

    return detected[0], detected[1], operations


def _check_lane_rounding():
    for k in range(DEPTHS):
        for a in range(DEPTHS):
            q = lane_depth(k, a)
            x = k * k + a * a
            if x == 0:
                assert q == 0
            else:
                assert q * q - q < x <= q * q + q, (k, a, q)


def _check_template_copy():
    # Keep the scan quiet outside the copy, so no other window can match better
    generator = random.Random(1)
    for trial in range(20):
        x = [0] * 300
        q = generator.randrange(1, 280)
        pulse = [generator.choice((-1, 1)) * generator.randint(1, 127) for _ in range(TAPS)]
        x[q:q + TAPS] = pulse
        cfg = Config(template=pulse, gate_start=max(q - 60, 0), gate_length=GATE_MAX)
        t0, flags = track(cfg, x, 0)
        assert abs(t0 - 64 * q) <= 32 and not flags, (trial, q, t0, flags)


def _check_interpolation_bound():
    generator = random.Random(2)
    cfg = Config(template=[1] + [0] * 15, gate_start=0, gate_length=GATE_MAX)
    for trial in range(300):
        x = [generator.randint(-2048, 2047) for _ in range(200)]
        t0, flags = track(cfg, x, 0)
        c = x[:GATE_MAX]
        p = c.index(max(c))
        assert abs(t0 - 64 * p) <= 32, (trial, t0, p)
        assert (flags == {"PEAK"}) == (p in (0, GATE_MAX - 1)), (trial, p, flags)

        # Mirror the gate, which must mirror the offset
        if c.count(c[p]) == 1:
            mirrored, _ = track(cfg, c[::-1] + x[GATE_MAX:], 0)
            assert mirrored - 64 * (GATE_MAX - 1 - p) == 64 * p - t0, (trial, t0, mirrored)


def _check_value_ranges():
    generator = random.Random(3)
    cfg = Config(depth_step=17, half_separation=900,
                 lane_offset=[generator.randrange(256) for _ in range(LANES)],
                 lane_weight=[15] * LANES)
    for trial in range(4):
        x = [generator.choice((-2048, 2047)) for _ in range(MAX_SAMPLES)]
        y = linearize(cfg, x, generator.randrange(0, 4000))
        assert all(-32768 <= value <= 32767 for value in y), trial
    extreme = Config(lane_weight=[15] * LANES)
    for value in (-32768, 32752):
        pixels = column(extreme, [[value] * DEPTHS] * LANES)
        assert all(-(1 << 23) <= pixel < (1 << 23) for pixel in pixels), value


def _check_line_columns():
    scans = [Scan(m, [m] * 32) for m in range(40)]
    for line_length, expected in ((0, 25), (15, 0), (16, 2), (20, 10), (39, 24), (40, 25)):
        cfg = Config(gate_length=1, line_length=line_length)
        count = len(process(cfg, scans).columns)
        assert count == expected, (line_length, count, expected)


def _check_march_clean():
    for initial in (0, WORD_ONES):
        assert march_c_minus(initial=initial) == (False, False, 10 * 512), initial


def _check_march_faults():
    words = 16
    for kind in CELL_FAULTS:
        for addr in range(words):
            result = march_c_minus(words, {"kind": kind, "addr": addr, "bit": 5})
            assert result[:2] == (True, True), (kind, addr)
    for kind in COUPLING_FAULTS:
        for trigger in ("up", "down"):
            for victim in range(words):
                for aggressor in range(words):
                    if victim == aggressor:
                        continue
                    fault = {"kind": kind, "addr": victim, "bit": 9, "aggressor": aggressor, "trigger": trigger}
                    assert march_c_minus(words, fault)[:2] == (True, True), fault
    for kind in READ_FAULTS:
        port = int(kind[4])
        seen = march_c_minus(words, {"kind": kind, "bit": 31})[:2]
        assert seen == (port == 0, port == 1), (kind, seen)


SELFTESTS = (
    ("lane depth rounding", _check_lane_rounding),
    ("template copy peak", _check_template_copy),
    ("interpolation within half a sample", _check_interpolation_bound),
    ("16-bit depths and 24-bit pixels", _check_value_ranges),
    ("N - 15 columns per line", _check_line_columns),
    ("March C- on a good memory", _check_march_clean),
    ("March C- fault classes", _check_march_faults),
)


def selftest():
    passed = 0
    failed = 0
    for name, check in SELFTESTS:
        print(f"selftest: {name} ...", flush=True)
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"selftest: {name} FAILED {error}", flush=True)
        else:
            passed += 1
            print(f"selftest: {name} ok", flush=True)
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="SAFT reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        return 2
    return 0 if selftest() else 1


if __name__ == "__main__":
    sys.exit(main())
