#!/usr/bin/env python3
"""Bit-exact reference model of the Hussar-ECA conditioning engine.

The model has no notion of cycles. A segment that ends in a reset gives every
beat that would have left without the reset, and the testbench checks a
prefix of it.
"""

import argparse
import random
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PACKAGE = REPO / "rtl" / "eca_pkg.sv"

LINE_SAMPLES = 256
COILS = 64
FREQUENCIES = 4

TYPE_SAMPLE = 0
TYPE_HEADER = 1
TYPE_CONFIG = 2
TYPE_RESERVED = 3

TARGET_GAIN_I = 0
TARGET_GAIN_Q = 1
TARGET_OFFSET_I = 2
TARGET_OFFSET_Q = 3
TARGET_M00 = 4
TARGET_M01 = 5
TARGET_M10 = 6
TARGET_M11 = 7
TARGET_MAP = 8
TARGET_CONTROL = 9

ENABLE_CALIBRATION = 1 << 0
ENABLE_MIXING = 1 << 1
ENABLE_HIGHPASS = 1 << 2
ENABLE_BASELINE = 1 << 3
ENABLE_INTERPOLATION = 1 << 4

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


def window_from_package(path=PACKAGE):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    match = re.search(r"localparam\s+int\s+(?:unsigned\s+)?WINDOW_COILS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"no 'localparam int WINDOW_COILS = N;' in {path}")
    return check_window(int(match.group(1)))


def check_window(window):
    if window < 3 or window > 9 or window % 2 == 0:
        raise ModelError(f"WINDOW_COILS = {window}, must be odd and 3 to 9")
    return window


# Arithmetic

def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def rnd(x, shift):
    return (x + (1 << (shift - 1)) - (1 if x < 0 else 0)) >> shift


def sat(x):
    return max(-32768, min(32767, x))


def binomial(n, k):
    result = 1
    for i in range(k):
        result = result * (n - i) // (i + 1)
    return result


# Beats

def beat_type(beat):
    return (beat >> 32) & 3


def make_sample(i, q):
    return (TYPE_SAMPLE << 32) | ((q & MASK16) << 16) | (i & MASK16)


def make_header(tag, a, b):
    return (TYPE_HEADER << 32) | ((tag & MASK16) << 16) | ((a & 0xFF) << 8) | (b & 0xFF)


def make_config(target, index, value, unused=0):
    return ((TYPE_CONFIG << 32) | ((target & 0xF) << 28) | ((index & 0xFF) << 20)
            | ((unused & 0xF) << 16) | (value & MASK16))


def split_sample(word):
    return signed16(word), signed16(word >> 16)


# State that lives through reset

class Tables:
    """Calibration and mixing memories, eight fields of 256 entries."""

    def __init__(self):
        self.fields = [[None] * LINE_SAMPLES for _ in range(8)]

    def complete(self, targets):
        return all(entry is not None for target in targets for entry in self.fields[target])

    def entry(self, target, channel):
        return self.fields[target][channel]


class Control:
    """Coil map and control register, cleared by reset."""

    def __init__(self):
        self.coil_map = list(range(COILS))
        self.register = 0

    def snapshot(self):
        copy = Control()
        copy.coil_map = list(self.coil_map)
        copy.register = self.register
        return copy

    def enabled(self, bit):
        return bool(self.register & bit)

    @property
    def shift(self):
        return (self.register >> 8) & 0xF


def apply_config(beat, tables, control):
    target = (beat >> 28) & 0xF
    index = (beat >> 20) & 0xFF
    value = beat & MASK16
    if target <= TARGET_M11:
        tables.fields[target][index] = signed16(value)
    elif target == TARGET_MAP:
        if index < COILS:
            control.coil_map[index] = value & 0x3F
    elif target == TARGET_CONTROL:
        control.register = value


# Framing

class Line:
    def __init__(self, header):
        self.header = header & MASK32
        self.samples = []
        self.closed = False

    @property
    def full(self):
        return len(self.samples) == LINE_SAMPLES

    @property
    def fractions(self):
        return (self.header >> 8) & 0xFF, self.header & 0xFF


class BeatMark:
    """What the framing made of one accepted input beat."""

    def __init__(self):
        self.offending = False
        self.closes_full_line = False
        self.line = None
        self.belongs = None


def frame(beats):
    lines = []
    configs = []
    marks = []
    open_line = None
    for beat in beats:
        mark = BeatMark()
        kind = beat_type(beat)
        if kind == TYPE_HEADER:
            if open_line is not None:
                open_line.closed = True
                mark.offending = True
            open_line = Line(beat)
            lines.append(open_line)
            mark.line = len(lines) - 1
        elif kind == TYPE_SAMPLE:
            if open_line is None:
                mark.offending = True
            else:
                open_line.samples.append(beat & MASK32)
                mark.line = len(lines) - 1
                if open_line.full:
                    open_line.closed = True
                    open_line = None
                    mark.closes_full_line = True
        elif kind == TYPE_CONFIG:
            mark.belongs = len(lines) - 1 if open_line is not None else len(lines)
            configs.append((mark.belongs, beat))
        else:
            mark.offending = True
        marks.append(mark)
    return lines, configs, marks


# Processing stages, one line of 256 (I, Q) pairs each

def reorder(line, coil_map):
    result = []
    for position in range(LINE_SAMPLES):
        channel = table_channel(position, coil_map)
        if channel < len(line.samples):
            result.append(split_sample(line.samples[channel]))
        else:
            result.append((0, 0))
    return result


def table_channel(position, coil_map):
    return FREQUENCIES * coil_map[position // FREQUENCIES] + position % FREQUENCIES


def calibrate(samples, coil_map, tables, enabled):
    if not enabled:
        return list(samples)
    if not tables.complete(range(TARGET_GAIN_I, TARGET_OFFSET_Q + 1)):
        raise ModelError("calibration enabled before every calibration entry was written")
    result = []
    for position, (xi, xq) in enumerate(samples):
        channel = table_channel(position, coil_map)
        gi = tables.entry(TARGET_GAIN_I, channel)
        gq = tables.entry(TARGET_GAIN_Q, channel)
        oi = tables.entry(TARGET_OFFSET_I, channel)
        oq = tables.entry(TARGET_OFFSET_Q, channel)
        yi = sat(rnd(gi * xi - gq * xq + oi * (1 << 14), 14))
        yq = sat(rnd(gi * xq + gq * xi + oq * (1 << 14), 14))
        result.append((yi, yq))
    return result


def mix(samples, coil_map, tables, enabled):
    if not enabled:
        return list(samples)
    if not tables.complete(range(TARGET_M00, TARGET_M11 + 1)):
        raise ModelError("mixing enabled before every mixing entry was written")
    result = []
    for position, (yi, yq) in enumerate(samples):
        pi, pq = samples[position ^ 1]
        channel = table_channel(position, coil_map)
        m00 = tables.entry(TARGET_M00, channel)
        m01 = tables.entry(TARGET_M01, channel)
        m10 = tables.entry(TARGET_M10, channel)
        m11 = tables.entry(TARGET_M11, channel)
        zi = sat(rnd(yi * (1 << 14) - m00 * pi - m01 * pq, 14))
        zq = sat(rnd(yq * (1 << 14) - m10 * pi - m11 * pq, 14))
        result.append((zi, zq))
    return result


def highpass(samples, state, first_line, enabled, shift):
    """Returns the high-pass line and updates state (a list of [sI, sQ]) in place."""
    result = []
    for position, pair in enumerate(samples):
        out = []
        for component in range(2):
            z = pair[component]
            if first_line:
                state[position][component] = z << 8
                out.append(0 if enabled else z)
                continue
            s = state[position][component]
            e = (z << 8) - s
            out.append(sat(rnd(e, 8)) if enabled else z)
            s += e >> shift
            if not -(1 << 23) <= s < (1 << 23):
                raise ModelError("high-pass state left 24 bits")
            state[position][component] = s
        result.append(tuple(out))
    return result


def window_coils(coil, window):
    radius = (window - 1) // 2
    return [min(max(coil - radius + i, 0), COILS - 1) for i in range(window)]


def baseline(previous, current, following, window, enabled):
    if not enabled:
        return list(current)
    weights = [binomial(window - 1, i) for i in range(window)]
    result = []
    for position in range(LINE_SAMPLES):
        coil, frequency = divmod(position, FREQUENCIES)
        out = []
        for component in range(2):
            total = 0
            for weight, neighbour in zip(weights, window_coils(coil, window)):
                at = FREQUENCIES * neighbour + frequency
                v = (previous[at][component] + 2 * current[at][component]
                     + following[at][component])
                total += weight * v
            h = current[position][component]
            out.append(sat(rnd(h * (1 << (window + 1)) - total, window + 1)))
        result.append(tuple(out))
    return result


def interpolate(current, previous, a, b, enabled):
    if not enabled:
        return list(current)
    result = []
    for position in range(LINE_SAMPLES):
        coil, frequency = divmod(position, FREQUENCIES)
        beside = FREQUENCIES * min(coil + 1, COILS - 1) + frequency
        out = []
        for component in range(2):
            p = ((256 - a) * (256 - b) * current[position][component]
                 + (256 - a) * b * current[beside][component]
                 + a * (256 - b) * previous[position][component]
                 + a * b * previous[beside][component])
            out.append(sat(rnd(p, 16)))
        result.append(tuple(out))
    return result


# One segment between resets

ZERO_LINE = [(0, 0)] * LINE_SAMPLES


def run_segment(beats, window, tables):
    """Returns (output beats, framing marks); tables are updated in place."""
    lines, configs, marks = frame(beats)
    closed = 0
    while closed < len(lines) and lines[closed].closed:
        closed += 1

    control = Control()
    controls = []
    high = []
    state = [[0, 0] for _ in range(LINE_SAMPLES)]
    pending = list(configs)
    for number in range(closed):
        while pending and pending[0][0] <= number:
            apply_config(pending.pop(0)[1], tables, control)
        snapshot = control.snapshot()
        controls.append(snapshot)
        x = reorder(lines[number], snapshot.coil_map)
        y = calibrate(x, snapshot.coil_map, tables, snapshot.enabled(ENABLE_CALIBRATION))
        z = mix(y, snapshot.coil_map, tables, snapshot.enabled(ENABLE_MIXING))
        high.append(highpass(z, state, number == 0, snapshot.enabled(ENABLE_HIGHPASS),
                             snapshot.shift))
    for _, beat in pending:
        apply_config(beat, tables, control)

    based = []
    for number in range(closed - 1):
        previous = high[number - 1] if number > 0 else ZERO_LINE
        enabled = controls[number + 1].enabled(ENABLE_BASELINE)
        based.append(baseline(previous, high[number], high[number + 1], window, enabled))

    out = []
    echoes = {}
    for belongs, beat in configs:
        echoes.setdefault(belongs, []).append(beat)
    out.extend(echoes.get(0, []))
    for number in range(1, len(lines) + 1):
        if not lines[number - 1].closed:
            break
        out.extend(echoes.get(number, []))
        if number >= closed:
            break
        line = number - 1
        previous = based[line - 1] if line > 0 else ZERO_LINE
        a, b = lines[line].fractions
        enabled = controls[line + 1].enabled(ENABLE_INTERPOLATION)
        result = interpolate(based[line], previous, a, b, enabled)
        out.append((TYPE_HEADER << 32) | lines[line].header)
        out.extend(make_sample(i, q) for i, q in result)
    return out, marks


def run(items, window, tables=None):
    """items: input beats (int) and the string 'reset'.

    Returns one (output beats, framing marks) pair per segment. The tables
    keep their contents through reset, as the memories do.
    """
    tables = tables if tables is not None else Tables()
    segments = []
    beats = []
    for item in items:
        if item == "reset":
            segments.append(run_segment(beats, window, tables))
            beats = []
        else:
            beats.append(item)
    segments.append(run_segment(beats, window, tables))
    return segments


# Self-test

def full_line(tag, a, b, values):
    return [make_header(tag, a, b)] + [make_sample(i, q) for i, q in values]


def random_values(generator, count=LINE_SAMPLES, span=12000):
    return [(generator.randint(-span, span), generator.randint(-span, span)) for _ in range(count)]


def selftest(window):
    generator = random.Random(7)

    # Rounding and saturation
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -2
    assert rnd(1, 1) == 1 and rnd(-1, 1) == -1
    assert rnd(5, 2) == 1 and rnd(-5, 2) == -1
    assert rnd(6, 2) == 2 and rnd(-6, 2) == -2
    assert rnd(-7, 2) == -2 and rnd(7, 2) == 2
    assert sat(40000) == 32767 and sat(-40000) == -32768 and sat(-32768) == -32768

    # Calibration examples
    tables = Tables()
    for channel in range(LINE_SAMPLES):
        tables.fields[TARGET_GAIN_I][channel] = 0
        tables.fields[TARGET_GAIN_Q][channel] = 16384
        tables.fields[TARGET_OFFSET_I][channel] = 0
        tables.fields[TARGET_OFFSET_Q][channel] = 0
    identity = list(range(COILS))
    assert calibrate([(100, 7)] * LINE_SAMPLES, identity, tables, True)[0] == (-7, 100)
    for channel in range(LINE_SAMPLES):
        tables.fields[TARGET_GAIN_I][channel] = 16384
        tables.fields[TARGET_GAIN_Q][channel] = 0
    values = random_values(generator, span=32768)
    assert calibrate(values, identity, tables, True) == values
    tables.fields[TARGET_GAIN_I][3] = 8192
    assert calibrate([(5, -5)] * LINE_SAMPLES, identity, tables, True)[3] == (3, -3)

    # Mixing reads the calibrated partner
    for target in range(TARGET_M00, TARGET_M11 + 1):
        tables.fields[target] = [0] * LINE_SAMPLES
    tables.fields[TARGET_M00][1] = 16384
    tables.fields[TARGET_M00][0] = 8192
    tables.fields[TARGET_M10][0] = -16384
    line = [(0, 0)] * LINE_SAMPLES
    line[0] = (1000, 0)
    line[1] = (300, 0)
    mixed = mix(line, identity, tables, True)
    assert mixed[0] == (850, 300) and mixed[1] == (300 - 1000, 0)

    # High-pass first-line load and update
    state = [[0, 0] for _ in range(LINE_SAMPLES)]
    first = highpass([(100, -100)] * LINE_SAMPLES, state, True, True, 2)
    assert first[0] == (0, 0) and state[0] == [25600, -25600]
    second = highpass([(200, -100)] * LINE_SAMPLES, state, False, True, 2)
    assert second[0] == (100, 0) and state[0] == [25600 + 6400, -25600]

    # Baseline window, clamp and weights
    assert window_coils(0, 5) == [0, 0, 0, 1, 2]
    assert window_coils(63, 5) == [61, 62, 63, 63, 63]
    assert [binomial(4, i) for i in range(5)] == [1, 4, 6, 4, 1]
    assert sum(binomial(window - 1, i) for i in range(window)) * 4 == 1 << (window + 1)
    flat = [(1234, -77)] * LINE_SAMPLES
    assert baseline(flat, flat, flat, window, True) == ZERO_LINE
    spike = list(ZERO_LINE)
    spike[0] = (64, 0)
    radius = (window - 1) // 2
    expected = rnd(64 * (1 << (window + 1)) - 2 * 64 * sum(
        binomial(window - 1, i) for i in range(radius + 1)), window + 1)
    assert baseline(ZERO_LINE, spike, ZERO_LINE, window, True)[0] == (expected, 0)

    # Interpolation
    based = random_values(generator)
    earlier = random_values(generator)
    assert interpolate(based, earlier, 0, 0, True) == based
    assert interpolate(based, earlier, 0, 0, False) == based
    half = interpolate(based, earlier, 128, 0, True)
    assert half[0][0] == rnd(128 * 256 * (based[0][0] + earlier[0][0]), 16)
    edge = interpolate(based, earlier, 0, 255, True)
    assert edge[252] == tuple(rnd(256 * 256 * based[252][c], 16) for c in range(2))

    # Empty engine gives the reordered input, output n waits for line n+1
    coil_map = [generator.randrange(COILS) for _ in range(COILS)]
    lines = [random_values(generator) for _ in range(3)]
    items = [make_config(TARGET_MAP, g, coil_map[g]) for g in range(COILS)]
    for number, values in enumerate(lines):
        items += full_line(number, 17, 200, values)
    out, marks = run(items, window)[0]
    assert out[:COILS] == items[:COILS]
    assert len(out) == COILS + 2 * (LINE_SAMPLES + 1)
    for number in range(2):
        start = COILS + number * (LINE_SAMPLES + 1)
        assert out[start] == items[COILS + number * (LINE_SAMPLES + 1)]
        for position in range(LINE_SAMPLES):
            channel = table_channel(position, coil_map)
            assert out[start + 1 + position] == make_sample(*lines[number][channel])
    assert not any(mark.offending for mark in marks)

    # Short and empty lines read as zeros, with err_frame marks
    items = [make_sample(1, 1)] + full_line(0, 0, 0, lines[0][:100]) + [make_header(1, 0, 0)]
    items += full_line(2, 0, 0, lines[1]) + [(TYPE_RESERVED << 32) | 5]
    items += full_line(3, 0, 0, lines[2])
    out, marks = run(items, window)[0]
    assert [mark.offending for mark in marks].count(True) == 4
    assert marks[0].offending and marks[102].offending and marks[103].offending
    assert out[1:101] == items[2:102] and all(beat == 0 for beat in out[101:257])
    assert all(beat == 0 for beat in out[258:514]) and beat_type(out[514]) == TYPE_HEADER

    # Echo order and the line a configuration beat belongs to
    items = [make_config(10, 0, 1)] + full_line(0, 0, 0, lines[0][:10])
    items.insert(5, make_config(11, 0, 2))
    items += [make_config(12, 0, 3)] + full_line(1, 0, 0, lines[1])
    items += [make_config(13, 0, 4)] + full_line(2, 0, 0, lines[2])
    items += [make_config(14, 0, 5)] + full_line(3, 0, 0, lines[0])
    out, marks = run(items, window)[0]
    kinds = [beat_type(beat) for beat in out]
    assert out[0:3] == [make_config(10, 0, 1), make_config(11, 0, 2), make_config(12, 0, 3)]
    assert kinds[3] == TYPE_HEADER and out[260] == make_config(13, 0, 4)
    assert out[518] == make_config(14, 0, 5) and len(out) == 519 + 257

    # A map beat inside a line that is cut short applies from that line
    reverse = [COILS - 1 - g for g in range(COILS)]
    items = full_line(0, 0, 0, lines[0]) + full_line(1, 0, 0, lines[1][:20])
    items[-5:-5] = [make_config(TARGET_MAP, g, reverse[g]) for g in range(COILS)]
    items += full_line(2, 0, 0, lines[2])
    out, marks = run(items, window)[0]
    assert out[-257] == make_header(1, 0, 0) and out[-256] == 0
    assert out[-1] == make_sample(*lines[1][3])

    # Tables keep their contents through reset, control does not
    tables = Tables()
    items = [make_config(target, channel, 16384 if target == TARGET_GAIN_I else 0)
             for target in range(8) for channel in range(LINE_SAMPLES)]
    items += ["reset", make_config(TARGET_CONTROL, 0, ENABLE_CALIBRATION | ENABLE_MIXING)]
    items += full_line(0, 0, 0, lines[0]) + full_line(1, 0, 0, lines[1])
    segments = run(items, window, tables)
    assert segments[1][0][2:] == [make_sample(*pair) for pair in lines[0]]
    try:
        run(items[2049:], window)
    except ModelError:
        pass
    else:
        raise AssertionError("an unwritten table was read without complaint")

    print(f"selftest passed (WINDOW_COILS = {window})")


def main():
    parser = argparse.ArgumentParser(description="Hussar-ECA reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    parser.add_argument("--window", type=int, help="WINDOW_COILS instead of the package value")
    options = parser.parse_args()
    try:
        window = check_window(options.window) if options.window else window_from_package()
        if options.selftest:
            selftest(window)
        else:
            parser.print_help()
    except ModelError as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
