"""Generates tests/cases/NAME.stim, NAME.exp and NAME.evt for every bench case from the reference model.

With --rule left_bias it generates the cases of the ECO revision instead. They follow the changed
dominance rule, and solver_corners also carries the left_bias scenarios after its own frames.
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mpi_model import (  # noqa: E402
    BASE, CONFIDENCE, CTRL, CTRL_LEFT_BIAS, DISCARDED, EDGE, FRAME_SIZE, ID, LEFT_BIAS, LINE_PERIOD,
    OUTPUT_DELAY, PLAIN, RANGE_SCALE, RESOLVED, RULES, SETTING_REGISTERS, STATUS, THRESHOLD, Engine, depth, pack,
    unpack,
)

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

APB_WRITE = 1
APB_READ = 2
RST_PULSE = 3
PRESET_PULSE = 4
RST_RELEASE = 5
PRESET_RELEASE = 6
FRAME_INFO = 7
SCAN_MODE = 8
END = 15

FULL_MASK = 0xFFFFFFFF
# Set in an expected word whose depth, confidence and class the bench does not compare
UNKNOWN_DATA = 1 << 31
IDLE_INPUT = (0, 0, 0, 0)

# An access needs about 2 clk plus 3 pclk cycles, so a spacing of 24 edges keeps the
# bench's accesses from queueing behind each other.
ACCESS_SPACING = 24
SETTLE = 64
RESET_EDGES = 14
FIRST_RELEASE = 16
FIRST_ACCESS = 40

# Guard bands around reset edges, in clk edges. Inside them the outcome of an access
# depends on the phase of pclk, so no case places an access there.
BEFORE_FALL = 24
AFTER_FALL = 7
BEFORE_RISE = 7
AFTER_RISE = 16

RANGE_MM = 7500.0


# Scene rendering

def surface(distance, strength):
    turn1 = 3.0 * distance / RANGE_MM
    turn2 = 4.0 * distance / RANGE_MM
    return (strength * math.cos(2 * math.pi * turn1), strength * math.sin(2 * math.pi * turn1),
            strength * math.cos(2 * math.pi * turn2), strength * math.sin(2 * math.pi * turn2))


def clip(value):
    return max(-4096, min(4095, int(round(value))))


def mix(first, second, weight):
    return tuple(clip(weight * a + (1.0 - weight) * b) for a, b in zip(first, second))


def phasor(distance, strength):
    return tuple(clip(v) for v in surface(distance, strength))


def amplitude_phasor(direction, total):
    """Phasor along direction whose amplitude |I1| + |Q1| + |I2| + |Q2| is exactly total."""
    weights = [abs(v) for v in direction]
    scale = total / sum(weights)
    magnitudes = [int(round(w * scale)) for w in weights[:3]]
    magnitudes.append(total - sum(magnitudes))
    return tuple(m if v >= 0 else -m for m, v in zip(magnitudes, direction))


class Layer:
    def __init__(self, inside, distance, strength):
        self.inside = inside
        self.distance = distance
        self.strength = strength

    def value(self, x, y):
        distance = self.distance(x, y) if callable(self.distance) else self.distance
        strength = self.strength(x, y) if callable(self.strength) else self.strength
        return surface(distance, strength)


def everywhere(x, y):
    return True


def rectangle(x0, y0, x1, y1):
    return lambda x, y: x0 <= x < x1 and y0 <= y < y1


def disk(cx, cy, radius):
    return lambda x, y: (x - cx) ** 2 + (y - cy) ** 2 < radius * radius


def half_plane(px, py, nx, ny):
    return lambda x, y: (x - px) * nx + (y - py) * ny > 0


def plane(d0, dx, dy):
    return lambda x, y: d0 + dx * x + dy * y


def render(width, height, layers, rng=None, noise=0.0, samples=4):
    """Layers are ordered front to back; each pixel averages samples x samples points."""
    image = []
    for r in range(height):
        row = []
        for x in range(width):
            counts = {}
            for sy in range(samples):
                for sx in range(samples):
                    px = x + (sx + 0.5) / samples
                    py = r + (sy + 0.5) / samples
                    for index, layer in enumerate(layers):
                        if layer.inside(px, py):
                            counts[index] = counts.get(index, 0) + 1
                            break
            total = [0.0] * 4
            for index, count in counts.items():
                value = layers[index].value(x + 0.5, r + 0.5)
                total = [t + count * v for t, v in zip(total, value)]
            scale = samples * samples
            if noise and rng is not None:
                row.append(tuple(clip(t / scale + rng.gauss(0.0, noise)) for t in total))
            else:
                row.append(tuple(clip(t / scale) for t in total))
        image.append(row)
    return image


def random_scene(rng, width, height, dim=False, noise=4.0):
    top = 400 if dim else 3000
    low = 40 if dim else 300
    layers = []
    for _ in range(rng.randint(2, 5)):
        shape = rng.choice(("rectangle", "disk", "half_plane"))
        if shape == "rectangle":
            x0 = rng.uniform(-2, width - 2)
            y0 = rng.uniform(-2, height - 1)
            inside = rectangle(x0, y0, x0 + rng.uniform(1.5, width / 3), y0 + rng.uniform(1.5, height))
        elif shape == "disk":
            inside = disk(rng.uniform(0, width), rng.uniform(0, height), rng.uniform(1.2, max(2.0, height / 2)))
        else:
            angle = rng.uniform(0, 2 * math.pi)
            inside = half_plane(rng.uniform(0, width), rng.uniform(0, height), math.cos(angle), math.sin(angle))
        distance = plane(rng.uniform(500, 3500), rng.uniform(-8, 8), rng.uniform(-8, 8))
        layers.append(Layer(inside, distance, rng.uniform(low, top)))
    background = plane(rng.uniform(3500, 7000), rng.uniform(-4, 4), rng.uniform(-4, 4))
    layers.append(Layer(everywhere, background, rng.uniform(low, top)))
    return render(width, height, layers, rng, noise)


def uniform_image(width, height, value):
    return [[value] * width for _ in range(height)]


def column_image(height, columns):
    return [list(columns) for _ in range(height)]


def bit_flips(base, range_scale, unwrap_tol):
    """The base pixel, then the base with each of its 52 data bits inverted in turn.

    Inverting any one bit must change the plain pixel's depth or confidence, so that a data bit
    stuck at either level on the way to the window changes an output.
    """
    word = pack(*base)
    reference = depth(base, PLAIN, range_scale, 0, unwrap_tol)
    pixels = [base]
    for bit in range(52):
        flipped = unpack(word ^ (1 << bit))
        if depth(flipped, PLAIN, range_scale, 0, unwrap_tol) == reference:
            raise ValueError(f"inverting bit {bit} of {base} leaves its depth and confidence unchanged")
        pixels.append(flipped)
    return pixels


# Case construction

class Placement:
    def __init__(self, start, width, height, period):
        self.start = start
        self.width = width
        self.height = height
        self.period = period
        self.last_line = start + (height - 1) * period
        self.next_start = self.last_line + 2 * period + 32

    def edge(self, x, r):
        return self.start + r * self.period + 2 * x


class Case:
    def __init__(self, name, num_candidates=3, rule=BASE):
        self.name = name
        self.num_candidates = num_candidates
        self.rule = rule
        self.inputs = {}
        self.accesses = []
        self.pulses = []
        self.required = {}
        self.end = 0
        self.pulses.append((FIRST_RELEASE, RST_RELEASE, 0))
        self.pulses.append((FIRST_RELEASE, PRESET_RELEASE, 0))

    def _extend(self, edge):
        self.end = max(self.end, edge)

    def write(self, cycle, addr, data):
        self.accesses.append([cycle, APB_WRITE, addr, data, 0])
        self._extend(cycle + SETTLE + 8)
        return cycle + ACCESS_SPACING

    def read(self, cycle, addr, mask=FULL_MASK):
        self.accesses.append([cycle, APB_READ, addr, 0, mask])
        self._extend(cycle + SETTLE + 8)
        return cycle + SETTLE + 1

    def core_reset(self, cycle, length=RESET_EDGES):
        self.pulses.append((cycle, RST_PULSE, length))
        self._extend(cycle + length + 8)

    def bridge_reset(self, cycle, length=RESET_EDGES):
        self.pulses.append((cycle, PRESET_PULSE, length))
        self._extend(cycle + length + 8)

    def scan_mode(self, cycle, level):
        self.pulses.append((cycle, SCAN_MODE, level))
        self._extend(cycle + 8)

    def drive(self, edge, data, sof=0, eol=0, valid=1):
        self.inputs[edge] = (valid, sof, eol, data)
        self._extend(edge + 1)

    def frame(self, start, image, period):
        height = len(image)
        width = len(image[0])
        for r, row in enumerate(image):
            for x, value in enumerate(row):
                edge = start + r * period + 2 * x
                self.drive(edge, pack(*value), sof=int(x == 0 and r == 0), eol=int(x == width - 1))
        placement = Placement(start, width, height, period)
        self._extend(placement.next_start)
        return placement

    def require(self, placement, x, r, outcome):
        """Require outcome (depth, confidence, class) for pixel (x, r); the run fails on another."""
        trigger = placement.edge(x, r) + placement.period + 2
        self.required[trigger + OUTPUT_DELAY] = tuple(outcome)

    def configure(self, cycle, width=None, height=None, period=None, **fields):
        """Write the given settings from cycle on; return the earliest in_sof that sees them."""
        if width is not None or height is not None:
            cycle = self.write(cycle, FRAME_SIZE, (height << 16) | width)
        if period is not None:
            cycle = self.write(cycle, LINE_PERIOD, period)
        for name, value in fields.items():
            cycle = self.write(cycle, REGISTER_NAMES[name], value)
        return cycle - ACCESS_SPACING + SETTLE + 1

    # Checks of the bench's timing rules

    def _check_timing(self):
        cycles = sorted(access[0] for access in self.accesses)
        for first, second in zip(cycles, cycles[1:]):
            if second - first < ACCESS_SPACING:
                raise ValueError(f"{self.name}: accesses at {first} and {second} are too close")

        core_low = [(0, FIRST_RELEASE)]
        bridge_low = [(0, FIRST_RELEASE)]
        for cycle, kind, length in self.pulses:
            if kind == RST_PULSE:
                core_low.append((cycle, cycle + length))
            elif kind == PRESET_PULSE:
                bridge_low.append((cycle, cycle + length))
        for cycle, kind, addr, data, mask in self.accesses:
            for fall, rise in bridge_low:
                if fall - BEFORE_FALL <= cycle < rise + AFTER_RISE:
                    raise ValueError(f"{self.name}: access at {cycle} near a presetn pulse")
            for fall, rise in core_low:
                if fall == 0:
                    if cycle < rise + AFTER_RISE:
                        raise ValueError(f"{self.name}: access at {cycle} before the bridge sees rst_n")
                    continue
                near_fall = fall - BEFORE_FALL <= cycle < fall + AFTER_FALL
                near_rise = rise - BEFORE_RISE < cycle < rise + AFTER_RISE
                if near_fall or near_rise:
                    raise ValueError(f"{self.name}: access at {cycle} near a rst_n edge")

    # Simulation

    def run(self):
        self._check_timing()
        actions = {}
        for cycle, kind, length in self.pulses:
            if kind == RST_PULSE:
                actions.setdefault(cycle, []).append(("rst_n", 0))
                actions.setdefault(cycle + length, []).append(("rst_n", 1))
            elif kind == PRESET_PULSE:
                actions.setdefault(cycle, []).append(("presetn", 0))
                actions.setdefault(cycle + length, []).append(("presetn", 1))
            elif kind == RST_RELEASE:
                actions.setdefault(cycle, []).append(("rst_n", 1))
            elif kind == PRESET_RELEASE:
                actions.setdefault(cycle, []).append(("presetn", 1))
            elif kind == SCAN_MODE:
                actions.setdefault(cycle, []).append(("scan_mode", length))
        for access in self.accesses:
            actions.setdefault(access[0], []).append(("apb", access))

        engine = Engine(self.num_candidates, self.rule)
        last = self.end
        stim = []
        expected = []
        records = []
        watches = []
        for edge in range(last + 1):
            inputs = self.inputs.get(edge, IDLE_INPUT)
            engine.clock(*inputs)
            for action, argument in actions.get(edge, []):
                if action == "rst_n":
                    engine.set_rst_n(argument)
                elif action == "presetn":
                    engine.set_presetn(argument)
                elif action == "scan_mode":
                    engine.set_scan_mode(argument)
                else:
                    records.append(self._access(engine, argument, watches))
            for watch in watches:
                self._watch(engine, watch, edge)
            watches = [watch for watch in watches if watch[0] + SETTLE > edge]
            stim.append(inputs)
            expected.append(engine.outputs)

        for edge, outcome in self.required.items():
            if not expected[edge][0]:
                raise ValueError(f"{self.name}: no output at edge {edge} for a required outcome")
            if tuple(expected[edge][3:]) != outcome:
                raise ValueError(f"{self.name}: output {expected[edge][3:]} at edge {edge}, {outcome} required")

        self._check_writes(engine, records)
        for cycle, kind, length in self.pulses:
            records.append((cycle, kind, 0, 0, length, 0))
        for start, width, height, period in engine.frame_log:
            records.append((start, FRAME_INFO, 0, width, (height << 16) | period, 0))
        records.sort(key=lambda record: (record[0], record[1]))
        records.append((last, END, 0, 0, 0, 0))
        return stim, expected, records, engine

    def _access(self, engine, access, watches):
        cycle, kind, addr, data, mask = access
        if kind == APB_WRITE:
            error = engine.write(addr, data)
            return (cycle, kind, int(error), addr, data, 0)
        value, error = engine.read(addr)
        if error and engine.bridge_blocked():
            mask = 0
        watches.append((cycle, addr, value & mask, mask, error))
        return (cycle, kind, int(error), addr, value, mask)

    def _watch(self, engine, watch, edge):
        cycle, addr, value, mask, error = watch
        if (engine.peek(addr) & mask) != value or engine.bridge_blocked() != (error and mask == 0):
            raise ValueError(f"{self.name}: read at {cycle} of 0x{addr:03x} changes at edge {edge}")

    def _check_writes(self, engine, records):
        for cycle, kind, error, addr, data, mask in records:
            if kind != APB_WRITE or error:
                continue
            window = range(cycle, cycle + SETTLE + 1)
            if (addr & 0xFFC) in SETTING_REGISTERS:
                hits = [edge for edge in engine.sof_edges if edge in window]
            elif (addr & 0xFFC) == STATUS:
                hits = [edge for edge in engine.status_set_edges if edge in window]
            else:
                hits = []
            if hits:
                raise ValueError(f"{self.name}: write at {cycle} of 0x{addr:03x} races edge {hits[0]}")

    def save(self, directory):
        stim, expected, records, engine = self.run()
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / f"{self.name}.stim", "w") as handle:
            for valid, sof, eol, data in stim:
                handle.write(f"{(valid << 54) | (sof << 53) | (eol << 52) | data:014x}\n")
        with open(directory / f"{self.name}.exp", "w") as handle:
            for valid, sof, eol, distance, conf, cls in expected:
                if distance is None:
                    word = UNKNOWN_DATA | (valid << 28) | (sof << 27) | (eol << 26)
                else:
                    word = (valid << 28) | (sof << 27) | (eol << 26) | (distance << 10) | (conf << 2) | cls
                handle.write(f"{word:08x}\n")
        with open(directory / f"{self.name}.evt", "w") as handle:
            for cycle, kind, flags, addr, data, mask in records:
                handle.write(f"{cycle:08x}{kind:02x}{flags:02x}{addr:04x}{data:08x}{mask:08x}\n")
        return len(stim), engine.stats


REGISTER_NAMES = {
    "ctrl": CTRL, "threshold": THRESHOLD, "edge": EDGE,
    "range_scale": RANGE_SCALE, "confidence": CONFIDENCE,
}


def edge_setting(cosine, amp):
    return (cosine << 16) | amp


def confidence_setting(tolerance, minimum):
    return (tolerance << 16) | minimum


# Surfaces used by the directed cases

NEAR = phasor(1200, 1000)
FAR = phasor(4800, 1000)
DARK = (0, 0, 0, 0)


def sequence(case, start, frames, anchor=FIRST_ACCESS):
    """Run frames back to back at the minimum vertical blanking.

    Each item is (image, period, settings). The settings are written from anchor on, or
    right after the previous in_sof, and the frame waits until they have settled.
    """
    placements = []
    for image, period, settings in frames:
        if settings:
            start = max(start, case.configure(anchor, **settings))
        placement = case.frame(start, image, period)
        placements.append(placement)
        anchor = placement.start + 8
        start = placement.next_start
    return placements


# Cases

def workload(rule=BASE):
    case = Case("workload", rule=rule)
    rng = random.Random(7001)
    width, height, period = 640, 8, 2 * 640 + 32
    start = case.configure(FIRST_ACCESS, width=width, height=height, period=period)

    bars = [Layer(rectangle(x0, -1, x0 + w, height + 1), plane(d, 0.5, 0), a)
            for x0, w, d, a in ((20.4, 30.3, 1200, 1800), (130.7, 12.5, 2200, 900),
                                (300.2, 80.6, 900, 2500), (455.5, 3.4, 1600, 1400),
                                (600.25, 40.0, 2500, 600))]
    first = render(width, height, bars + [Layer(everywhere, plane(5200, 1.5, 0), 1500)], rng, 3.0)

    shapes = [Layer(disk(80.3, 3.7, 3.2), 1400, 2000), Layer(disk(250.6, 5.1, 4.6), 900, 2600),
              Layer(half_plane(400, 4, 0.8, 0.6), plane(2600, 0.2, 30), 1200),
              Layer(rectangle(520.5, 1.5, 560.5, 6.5), 1800, 700)]
    second = render(width, height, shapes + [Layer(everywhere, plane(4500, -1.0, 20), 1700)], rng, 3.0)

    third = random_scene(rng, width, height)
    fourth = random_scene(rng, width, height, dim=True, noise=1.0)

    placements = sequence(case, start, [(first, period, {}), (second, period, {}),
                                        (third, period, {}), (fourth, period, {})])
    case.read(placements[1].start + 3000, STATUS)
    case.read(placements[-1].next_start + 8, STATUS)
    return case


def core_reset(rule=BASE):
    case = Case("core_reset", rule=rule)
    rng = random.Random(7002)
    width, height, period = 32, 6, 96
    start = case.configure(FIRST_ACCESS, width=width, height=height, period=period, threshold=120)
    scene = render(width, height, [Layer(rectangle(9.6, -1, 21.3, 4.4), 1100, 2200),
                                   Layer(everywhere, plane(5000, 3, 10), 1500)], rng, 3.0)
    first, second = sequence(case, start, [(scene, period, {}), (scene, period, {})])

    fall = second.start + 2 * period + 37
    case.core_reset(fall)
    cycle = case.write(fall + AFTER_FALL, THRESHOLD, 50)
    cycle = max(cycle, fall + RESET_EDGES + AFTER_RISE)
    cycle = case.read(cycle, THRESHOLD)
    cycle = case.read(cycle, CTRL)
    cycle = case.read(cycle, FRAME_SIZE)
    cycle = case.read(cycle, STATUS)
    ready = case.configure(cycle, width=width, height=height, period=period, threshold=120)
    third = case.frame(max(ready, second.next_start), scene, period)

    # Long reset with a read inside it
    fall = third.next_start + 40
    case.core_reset(fall, 120)
    case.read(fall + 20, ID)
    cycle = case.read(fall + 120 + AFTER_RISE, ID)
    ready = case.configure(cycle, width=width, height=height, period=period)
    fourth = case.frame(ready, scene, period)

    # Reset one and two edges after a violation
    start = fourth.next_start
    for delay in (1, 2):
        broken = case.frame(start, scene, period)
        arrival = broken.edge(5, 1)
        case.inputs[arrival - 1] = case.inputs.pop(arrival)
        fall = arrival - 1 + delay
        case.core_reset(fall)
        cycle = case.read(fall + RESET_EDGES + AFTER_RISE, STATUS)
        ready = case.configure(cycle, width=width, height=height, period=period)
        start = max(ready, broken.next_start)
    case.frame(start, scene, period)
    return case


def apb_reset(rule=BASE):
    case = Case("apb_reset", rule=rule)
    rng = random.Random(7003)
    width, height, period = 48, 8, 128
    start = case.configure(FIRST_ACCESS, width=width, height=height, period=period, threshold=120)
    scenes = [random_scene(rng, width, height) for _ in range(3)]
    placements = sequence(case, start, [(scene, period, {}) for scene in scenes])

    first, second, third = placements
    fall = first.start + 300
    case.bridge_reset(fall)
    cycle = case.read(fall + RESET_EDGES + AFTER_RISE, THRESHOLD)
    cycle = case.write(cycle, THRESHOLD, 180)
    case.read(cycle, THRESHOLD)

    fall = second.start + period + 40
    case.bridge_reset(fall, 60)
    cycle = case.read(fall + 60 + AFTER_RISE, STATUS)
    case.write(cycle, EDGE, edge_setting(100, 400))
    case.read(third.next_start + 8, EDGE)
    return case


def borders(rule=BASE):
    case = Case("borders", rule=rule)
    rng = random.Random(7004)
    width, height, period = 12, 6, 56
    start = case.configure(FIRST_ACCESS, width=width, height=height, period=period)
    mixed = mix(NEAR, FAR, 0.75)
    half = mix(NEAR, FAR, 0.5)
    images = [
        column_image(height, [mixed] + [FAR] * (width - 1)),
        column_image(height, [NEAR, mixed] + [FAR] * (width - 2)),
        column_image(height, [NEAR, NEAR, mixed] + [FAR] * (width - 3)),
        column_image(height, [NEAR] * (width - 1) + [mix(NEAR, FAR, 0.3)]),
        column_image(height, [NEAR] * (width - 2) + [mixed, FAR]),
        [[NEAR] * width] + [[mixed] * width] + [[FAR] * width for _ in range(height - 2)],
        [[mixed] * width] + [[FAR] * width for _ in range(height - 1)],
        column_image(height, [NEAR] * 5 + [half] + [FAR] * (width - 6)),
        render(width, height, [Layer(half_plane(0, 0, -0.6, -0.8), 1300, 2000),
                               Layer(everywhere, 5200, 1800)], rng, 2.0),
        render(width, height, [Layer(disk(width, height, 4.5), 1500, 1600),
                               Layer(everywhere, 4800, 1200)], rng, 2.0),
    ]
    placements = sequence(case, start, [(image, period, {}) for image in images])

    # Full width, across the column split of the stores
    wide, lines = 640, 3
    wide_period = 2 * wide + 32
    row = [NEAR] * wide
    for x, weight in ((0, 0.7), (1, 0.6), (319, 0.65), (320, 0.35), (638, 0.8), (639, 0.4)):
        row[x] = mix(NEAR, FAR, weight)
    for x in (2, 321, 322):
        row[x] = FAR
    wide_image = [list(row) for _ in range(lines)]
    full_width, = sequence(case, placements[-1].next_start,
                           [(wide_image, wide_period, {"width": wide, "height": lines, "period": wide_period})],
                           anchor=placements[-1].start + 8)

    # Read bypass in scan test, outside shift
    # With scan_mode at 1 the capture registers load the arriving pixel, so a frame of equal rows
    # with CTRL.BYPASS set gives its functional outputs on every row but the last. Each half of
    # the row starts with a base pixel and its 52 single-bit flips. Row 0 takes its pixels from
    # buffer A and row 1 from buffer B, and the last row is not compared.
    range_scale, unwrap_tol = 0xFFFF, 0xFFFF
    lower = bit_flips((300, 300, -200, 250), range_scale, unwrap_tol)
    upper = bit_flips((150, -170, -130, -140), range_scale, unwrap_tol)
    split = 320
    row = lower + [lower[0]] * (split - len(lower)) + upper
    scan_width, scan_height = len(row), 3
    scan_period = 2 * scan_width + 32
    case.scan_mode(full_width.next_start + 2, 1)
    scan_frame, = sequence(case, full_width.next_start + 8,
                           [(column_image(scan_height, row), scan_period,
                             {"width": scan_width, "height": scan_height, "period": scan_period, "ctrl": 3,
                              "range_scale": range_scale, "confidence": confidence_setting(unwrap_tol, 0)})],
                           anchor=full_width.start + 8)
    case.scan_mode(scan_frame.next_start + 2, 0)
    return case


def short_frames(rule=BASE):
    case = Case("short_frames", rule=rule)
    rng = random.Random(7005)
    start = case.configure(FIRST_ACCESS, width=4, height=2, period=40)
    tiny = [[NEAR, mix(NEAR, FAR, 0.7), FAR, FAR], [NEAR, mix(NEAR, FAR, 0.6), FAR, FAR]]
    frames = [(tiny, 40, {}), (tiny, 40, {}), ([list(reversed(row)) for row in tiny], 40, {})]
    for width, height, period in ((4, 3, 40), (5, 2, 42), (6, 4, 44), (4, 2, 64), (8, 2, 48), (7, 5, 46)):
        image = render(width, height, [Layer(disk(width * 0.4, height * 0.5, 1.6), 1300, 2100),
                                       Layer(everywhere, 5600, 1300)], rng, 2.0)
        frames.append((image, period, {"width": width, "height": height, "period": period}))
    sequence(case, start, frames)
    return case


def contract(rule=BASE):
    case = Case("contract", rule=rule)
    rng = random.Random(7006)
    width, height, period = 16, 4, 64
    start = case.configure(FIRST_ACCESS, width=width, height=height, period=period)
    scene = render(width, height, [Layer(rectangle(5.3, -1, 10.6, 3.3), 1200, 2000),
                                   Layer(everywhere, plane(5000, 5, 0), 1600)], rng, 2.0)

    def move(placement, x, r, shift):
        edge = placement.edge(x, r)
        case.inputs[edge + shift] = case.inputs.pop(edge)

    def early(placement):
        move(placement, 5, 1, -1)

    def late(placement):
        move(placement, 9, 2, 1)

    def missing(placement):
        del case.inputs[placement.edge(3, 2)]

    def eol_extra(placement):
        valid, sof, eol, data = case.inputs[placement.edge(7, 1)]
        case.inputs[placement.edge(7, 1)] = (valid, sof, 1, data)

    def eol_missing(placement):
        valid, sof, eol, data = case.inputs[placement.edge(width - 1, 2)]
        case.inputs[placement.edge(width - 1, 2)] = (valid, sof, 0, data)

    def sof_inside(placement):
        valid, sof, eol, data = case.inputs[placement.edge(4, 2)]
        case.inputs[placement.edge(4, 2)] = (valid, 1, eol, data)

    def sof_line(placement):
        valid, sof, eol, data = case.inputs[placement.edge(0, 1)]
        case.inputs[placement.edge(0, 1)] = (valid, 1, eol, data)

    def line_blanking(placement):
        case.drive(placement.edge(width - 1, 1) + 10, pack(*NEAR))

    def line_period(placement):
        for r in (2, 3):
            for x in reversed(range(width)):
                move(placement, x, r, 2)

    def frame_blanking(placement):
        case.drive(placement.last_line + period + 40, pack(*FAR))

    def early_sof(placement):
        follower = case.frame(placement.next_start - 2, scene, period)
        return follower.next_start

    # Breaks in the first two slots of a frame
    def eol_on_sof(placement):
        valid, sof, eol, data = case.inputs[placement.start]
        case.inputs[placement.start] = (valid, sof, 1, data)

    def early_second(placement):
        move(placement, 1, 0, -1)

    defects = [early, late, missing, eol_extra, eol_missing, sof_inside, sof_line,
               line_blanking, line_period, frame_blanking, early_sof, eol_on_sof, early_second]

    for defect in defects:
        placement = case.frame(start, scene, period)
        resume = defect(placement) or placement.next_start
        cycle = case.read(resume + 8, STATUS)
        cycle = case.write(cycle, STATUS, 1)
        cycle = case.read(cycle, STATUS)
        good = case.frame(cycle, scene, period)
        start = good.next_start + 8

    # Illegal settings
    illegal = [{"width": 3, "height": height}, {"width": 641, "height": height},
               {"width": width, "height": 1}, {"width": width, "height": 481},
               {"period": period + 1}, {"period": 2 * width + 30}, {"period": 0}]
    for settings in illegal:
        full = {"width": width, "height": height, "period": period}
        full.update(settings)
        ready = case.configure(start, **full)
        ignored = case.frame(ready, scene, period)
        cycle = case.read(ignored.next_start + 8, STATUS)
        cycle = case.write(cycle, STATUS, 2)
        cycle = case.read(cycle, STATUS)
        ready = case.configure(cycle, width=width, height=height, period=period)
        good = case.frame(ready, scene, period)
        start = good.next_start + 8

    # Both bits set, cleared one at a time
    ready = case.configure(start, width=width, height=1)
    ignored = case.frame(ready, scene, period)
    ready = case.configure(ignored.next_start + 8, width=width, height=height)
    broken = case.frame(ready, scene, period)
    early(broken)
    cycle = case.read(broken.next_start + 8, STATUS)
    cycle = case.write(cycle, STATUS, 1)
    cycle = case.read(cycle, STATUS)
    cycle = case.write(cycle, STATUS, 2)
    cycle = case.read(cycle, STATUS)

    # Stray pixels while waiting
    for k in range(5):
        case.drive(cycle + 4 * k, pack(*NEAR), eol=k % 2)
    cycle = case.read(cycle + 40, STATUS)
    last = case.frame(cycle, scene, period)
    breaks_in_flight(case, last.next_start + 8)
    return case


def breaks_in_flight(case, cycle):
    # Breaks in the last line with pixels in flight
    # The solver reads R of a pixel from the slot of the next one, which never comes once a
    # frame is dropped in mid-row, so the results of the last pixels in flight must not leave.
    rng = random.Random(13)
    width, height, period = 10, 2, 52
    start = case.configure(cycle, width=width, height=height, period=period, ctrl=1, threshold=128,
                           edge=edge_setting(0, 0), confidence=confidence_setting(0xFFFF, 0))

    def random_image():
        return [[tuple(rng.randint(-4096, 4095) for _ in range(4)) for _ in range(width)] for _ in range(height)]

    def eol_early(placement):
        valid, sof, eol, data = case.inputs[placement.edge(2, 1)]
        case.inputs[placement.edge(2, 1)] = (valid, sof, 1, data)

    def missing(placement):
        del case.inputs[placement.edge(6, 1)]

    def line_blanking(placement):
        case.drive(placement.edge(width - 1, 1) + 6, pack(*NEAR))

    for defect in (eol_early, missing, line_blanking):
        broken = case.frame(start, random_image(), period)
        defect(broken)
        cycle = case.read(broken.next_start + 8, STATUS)
        cycle = case.write(cycle, STATUS, 1)
        cycle = case.read(cycle, STATUS)
        good = case.frame(cycle, random_image(), period)
        start = good.next_start + 8


def settings(rule=BASE):
    case = Case("settings", rule=rule)
    rng = random.Random(7007)
    width, height, period = 32, 6, 96
    start = case.configure(FIRST_ACCESS, width=width, height=height, period=period)
    scene = render(width, height, [Layer(disk(10.3, 2.6, 2.9), 1300, 2400),
                                   Layer(rectangle(18.5, 1.4, 26.2, 9), plane(2200, 10, 0), 1200),
                                   Layer(everywhere, plane(5400, 4, 12), 1500)], rng, 3.0)

    first = case.frame(start, scene, period)
    blank = first.last_line + 2 * width + 8
    case.write(blank, THRESHOLD, 40)
    second = case.frame(first.next_start, scene, period)
    case.write(second.last_line + 2 * width + 8, THRESHOLD, 230)
    third = case.frame(second.next_start, scene, period)

    narrow, short, narrow_period = 24, 5, 80
    cycle = third.start + 2 * period + 10
    cycle = case.write(cycle, FRAME_SIZE, (short << 16) | narrow)
    cycle = case.write(cycle, LINE_PERIOD, narrow_period)
    cycle = case.write(cycle, RANGE_SCALE, 7000)
    cycle = case.write(cycle, CONFIDENCE, confidence_setting(3000, 40))
    cycle = case.write(cycle, EDGE, edge_setting(110, 300))
    case.read(cycle, FRAME_SIZE)
    small = [row[4:4 + narrow] for row in scene[:short]]
    fourth = case.frame(third.next_start, small, narrow_period)
    case.read(fourth.start + 2 * narrow_period, STATUS)

    case.write(fourth.start + 8, CTRL, 3)
    bypass = case.frame(fourth.next_start, small, narrow_period)
    case.write(bypass.start + 8, CTRL, 0)
    ignored = case.frame(bypass.next_start, small, narrow_period)
    cycle = case.read(ignored.start + 100, STATUS)
    cycle = case.write(cycle, CTRL, 1)
    enabled = case.frame(max(ignored.next_start, cycle - ACCESS_SPACING + SETTLE + 1), small, narrow_period)

    # Amplitude steps of 1000 to 3001 around an EDGE_AMP of 3000, all at one phase
    direction = surface(300, 1.0)
    levels = [1500, 4501, 1502, 4502, 1501, 4500, 1500, 2500, 1500, 2900, 1500, 1500]
    steps = column_image(short, [amplitude_phasor(direction, level) for level in levels for _ in range(2)])

    # Saturated depth and confidence
    surfaces = [phasor(4000, 3000), phasor(4990, 2600), phasor(5010, 2600), phasor(7400, 4000),
                amplitude_phasor(direction, 8191), amplitude_phasor(direction, 8192 + 32 * 77),
                (-4096, -4096, -4096, -4096), phasor(6000, 1500)]
    far = column_image(short, [value for value in surfaces for _ in range(3)])

    # Phase steps just inside the cosine bound
    # The frequency 1 pair below gives 96 m_f(u) m_f(v) - 256 d_f(u, v) = 640, less than 8 * 96,
    # and bit 3 of m_f(u) m_f(v) is set. Columns cross it horizontally and rows vertically.
    inside = (-1119, -220, 800, 300)
    outside = (-654, -1430, 800, 300)
    bound = ([[inside] * 6 + [outside] * 6 + [inside] * (narrow - 12) for _ in range(2)]
             + [[inside] * 6 + [outside] * 6 + [outside] * (narrow - 12) for _ in range(short - 2)])

    # Lone pixel, one pair at a time
    # Along the boundaries above, every edge pixel meets the bound in two or more pairs, which
    # hides a fault in the bound of a single pair. Each neighbor of this lone outside pixel
    # meets it in one pair only, and each pair is met by two neighbors.
    bound[2][2] = outside

    sequence(case, enabled.next_start,
             [(steps, narrow_period, {"edge": edge_setting(96, 3000),
                                      "confidence": confidence_setting(0xFFFF, 0)}),
              (far, narrow_period, {"range_scale": 0xFFFF}),
              (bound, narrow_period, {"edge": edge_setting(96, 0x7FFF), "range_scale": 5000})],
             anchor=enabled.start + 8)
    return case


def solver_corners(rule=BASE):
    case = Case("solver_corners", rule=rule)
    width, height, period = 10, 4, 52
    frame_size = {"width": width, "height": height, "period": period,
                  "confidence": confidence_setting(0xFFFF, 0)}

    mixes = column_image(height, [NEAR, NEAR, mix(NEAR, FAR, 0.8), mix(NEAR, FAR, 0.55), FAR,
                                  mix(FAR, NEAR, 0.9), NEAR, mix(NEAR, FAR, 0.45), FAR, FAR])
    exact = column_image(height, [NEAR, NEAR, NEAR, FAR, FAR, NEAR, (2000, 0, 2000, 0), FAR, FAR, FAR])

    dark = column_image(height, [NEAR, DARK, mix(NEAR, FAR, 0.6), FAR, DARK, DARK,
                                 mix(NEAR, FAR, 0.5), DARK, FAR, FAR])
    scaled = tuple(2 * v for v in NEAR)
    opposite = tuple(-v for v in NEAR)
    collinear = column_image(height, [NEAR, NEAR, (800, 600, 800, 600), scaled, scaled, NEAR,
                                      (900, -300, 900, -300), opposite, opposite, opposite])

    left = (2896, 0, 2896, 0)
    right = (-965, 2730, -965, 2730)
    middle = (1672, 2364, 1672, 2364)
    tie_left = (3000, -1000, 3000, -1000)
    tie_right = (-1000, 3000, -1000, 3000)
    tie_middle = (2236, 2236, 2236, 2236)
    full_scale = column_image(height, [left, left, middle, right, right,
                                       tie_left, tie_left, tie_middle, tie_right, tie_right])

    above = [[NEAR] * width] + column_image(height - 1, [NEAR] * 4 + [mix(NEAR, FAR, 0.6)] + [FAR] * 5)
    negative = column_image(height, [NEAR, NEAR, (-600, 300, -600, 300), (-1000, 0, -1000, 0),
                                     FAR, FAR, (4095, 4095, 4095, 4095), (-4096, -4096, -4096, -4096),
                                     (4095, -4096, 4095, -4096), (-4096, 4095, -4096, 4095)])

    frames = []
    for threshold in (0, 255, 154):
        for image in (mixes, exact):
            frames.append((image, period, dict(frame_size, threshold=threshold) if not frames else
                           {"threshold": threshold}))
    for threshold in (128, 129):
        frames.append((full_scale, period, {"threshold": threshold}))
    for image in (dark, collinear, above, negative):
        frames.append((image, period, {"threshold": 154}))

    # Decision boundaries
    # Each middle pixel was searched with solve_pixel. The first two give n_L - n_P of 1 and 0,
    # the last two n_L + n_P of 1 and 0, from a bright and a dim surface of nearly equal phase.
    bright = phasor(2000, 2000)
    dim = phasor(2150, 900)
    boundaries = [(phasor(1200, 1040), (-72, -186, -826, -601), phasor(4800, 1020)),
                  (NEAR, (-58, -179, -784, -570), FAR),
                  (bright, (35, -933, 988, 76), dim),
                  (bright, (45, -1210, 1281, 98), dim)]
    for index, (left, middle, right) in enumerate(boundaries):
        image = column_image(height, [left, left, middle] + [right] * (width - 3))
        frames.append((image, period, {} if index else {"threshold": 128}))

    # Scenarios of the solver's model tests
    # Once an edge pixel is resolved, the pixel below takes it as A, on the same side as L. That
    # pair is singular, so R becomes the partner and the vertical and weak edges resolve in
    # every row.
    tall = 6
    foreground = (1000, 0, 1000, 0)
    background = (0, 1000, 0, 1000)
    weak_foreground = (100, 0, 100, 0)
    weak_background = (0, 100, 0, 100)
    vertical = column_image(tall, [foreground] * 4 + [mix(foreground, background, 0.6)] + [background] * 5)
    equal = column_image(tall, [foreground] * 4 + [mix(foreground, background, 0.5)] + [background] * 5)
    last_column = [[foreground] * (width - 1) + [mix(foreground, background, 0.1 * (1 + r % 3))]
                   for r in range(tall)]
    weak = column_image(tall, [weak_foreground] * 4 + [mix(weak_foreground, weak_background, 0.7)]
                        + [weak_background] * 5)
    frames.append((vertical, period, {"width": width, "height": tall, "threshold": 128}))
    frames.append((equal, period, {"threshold": 154}))
    frames.append((last_column, period, {}))
    frames.append((weak, period, {}))

    # Strongly negative b_L
    # In every group z lies nearly opposite L, so b_L falls between -2048 and -513, where digit 5
    # of its Booth code is -2 or -1. Bits 11 to 9 of b_L take 100, 101 and 110. L has the same
    # phasor on both sides and stays plain. In the first three groups z follows L directly, in the
    # last four the pixel between keeps L, so z is solved against the resolved register. For each
    # kind of L and each bit pattern, a wrong sign of digit 5 in any one of n_L + n_P, n_L - n_P
    # and n_P changes the outcome of at least one pixel in row 0.
    after_plain = [((267, 4, 3685, 3814), (398, 1338, -4096, -4096), (-106, 1192, 95, -76)),
                   ((1546, 3204, -1267, 1024), (-1001, -3441, 3708, 337), (787, -86, 1420, 1050)),
                   ((-2972, -1767, 207, -4096), (2623, 1648, 2429, 4095), (52, -3, 1778, -134))]
    after_kept = [((209, 1086, -2166, 608), (-3459, 1287, 1012, 2164), (3906, -355, -3090, -1671),
                   (-202, 471, -639, 471)),
                  ((-2649, 3509, 1370, 149), (460, 3859, 926, -760), (-3272, -1147, 166, 1140),
                   (-1125, 2479, 477, 44)),
                  ((-2439, -106, -2228, -839), (441, -4096, -697, -3401), (-2577, 4095, -1217, 2664),
                   (-1444, -297, -8, -397)),
                  ((-1494, -991, 1044, 776), (2444, 2394, 3923, 4095), (-4096, -3773, -3772, -4096),
                   (-610, -567, 1169, -181))]
    columns = []
    for z, left, right in after_plain:
        columns += [z, left, z, right]
    for beside, left, z, right in after_kept:
        columns += [beside, left, beside, z, right]
    opposed_period = 2 * len(columns) + 32
    opposed = column_image(tall, columns)
    frames.append((opposed, opposed_period, {"width": len(columns), "height": tall,
                                             "period": opposed_period, "threshold": 128}))

    # Left threshold just missed
    # Pixel 1 is plain, so pixel 2 is solved against the raw phasor of pixel 1. With T = 185
    # it misses 256 n_L >= T (n_L + n_P) by 570, which is less than one carry at bit 10 of the
    # carry-save sum.
    missed_left = (-155, -1070, 1062, -206)
    missed_middle = (-296, -766, 936, -194)
    missed_right = (-640, 12, 640, -15)
    missed = column_image(tall, [missed_left, missed_left, missed_middle] + [missed_right] * (width - 3))
    frames.append((missed, period, {"width": width, "height": tall, "period": period,
                                     "threshold": 185}))

    # Resolved left neighbor near the lead boundary
    # Pixel 2 keeps L, so pixel 3 is solved against the resolved register. Its n_L - n_P lies
    # within 32 of zero, where bit 5 of b_P G_LL decides between L and P.
    kept_left = (-753, 47, -674, -719)
    near_tie = (-53, -176, -770, -578)
    lead = column_image(tall, [NEAR, NEAR, kept_left, near_tie] + [FAR] * (width - 4))
    frames.append((lead, period, {"threshold": 128}))
    last = sequence(case, 0, frames)[-1]

    # Bias scenarios of the ECO revision
    if rule == LEFT_BIAS:
        left_bias(case, last.next_start, anchor=last.start + 8)
    return case


def scenes(rule=BASE):
    case = Case("scenes", rule=rule)
    rng = random.Random(7008)
    frames = []
    plans = [
        (160, 16, 352, 154, edge_setting(96, 512), False),
        (160, 16, 360, 100, edge_setting(96, 512), False),
        (96, 20, 224, 200, edge_setting(110, 300), False),
        (96, 20, 224, 154, edge_setting(96, 512), True),
        (200, 10, 432, 154, edge_setting(64, 900), False),
        (64, 24, 160, 128, edge_setting(120, 200), True),
        (120, 12, 272, 180, edge_setting(96, 512), False),
    ]
    for width, height, period, threshold, edge, dim in plans:
        image = random_scene(rng, width, height, dim=dim, noise=1.5 if dim else 5.0)
        frames.append((image, period, {"width": width, "height": height, "period": period,
                                       "threshold": threshold, "edge": edge}))
    sequence(case, 0, frames)
    return case


# Edge scenes: reset edge and range settings, T = 128 and every depth confident
EDGE_SCENE = (5000, 0xFFFF, 0)


def edge_scene_settings(width, height, period):
    range_scale, unwrap_tol, conf_min = EDGE_SCENE
    return {"width": width, "height": height, "period": period, "ctrl": 1, "threshold": 128,
            "edge": edge_setting(96, 512), "range_scale": range_scale,
            "confidence": confidence_setting(unwrap_tol, conf_min)}


def depth_edges(rule=BASE):
    case = Case("depth_edges", rule=rule)
    width, height, period = 16, 6, 64
    range_scale, unwrap_tol, conf_min = EDGE_SCENE
    settings = edge_scene_settings(width, height, period)

    # Vertical edges with a mixed column
    # The first pair is a vertical edge of orthogonal surfaces, z = 0.6 F + 0.4 B. Below row 0 the
    # mixed pixel's A is F like L, so R is found only after that singular pair. In the second,
    # z = 0.754 F + 0.246 B and dot(B, z) < 0, so the projection never offers R, and columns 7
    # and 9 step as well.
    surfaces = [((1000, 0, 1000, 0), (0, 1000, 0, 1000), (600, 400, 600, 400)),
                ((-931, 2267, -2117, 1234), (1245, 502, -17, -1342), (-396, 1833, -1600, 600))]
    mixed = 8
    frames = [(column_image(height, [front] * mixed + [middle] + [back] * (width - mixed - 1)), period, settings)
              for front, back, middle in surfaces]

    # Horizontal edge, then a step
    # Every pixel of rows 2 and 3 of the edge is an edge pixel, and in the step columns 7 to 15
    # of those rows are. Pixel 0 of each row has no L and every pair of row 2 is singular, so
    # these pixels need the pair (A, R) or a single candidate.
    front, back = surfaces[0][:2]
    edge = [[front] * width for _ in range(3)] + [[back] * width for _ in range(3)]
    step = [[front] * width for _ in range(3)] + [[front] * 8 + [back] * 8 for _ in range(3)]
    scenes = ((edge, 0), (step, 7))
    frames += [(image, period, settings) for image, _ in scenes]
    placements = sequence(case, 0, frames)

    # Required outcomes
    # The outcomes are fixed here rather than taken from the model, so a partner rule that loses
    # them stops the generation. The mixed column must keep F in every row, because F's share of
    # z (60% and 75%) reaches T. Every edge pixel of rows 2 and 3 of the edge and the step must be
    # resolved to its own surface, and columns 0 to 6 of the step are clear of the edge.
    for placement, (front, back, middle) in zip(placements, surfaces):
        outcome = depth(front, RESOLVED, range_scale, conf_min, unwrap_tol)
        for r in range(height):
            case.require(placement, mixed, r, outcome)
    for placement, (image, first_edge) in zip(placements[len(surfaces):], scenes):
        for r in (2, 3):
            for x in range(width):
                cls = RESOLVED if x >= first_edge else PLAIN
                case.require(placement, x, r, depth(image[r][x], cls, range_scale, conf_min, unwrap_tol))
    return case


# ECO revision

def left_bias(case, start, anchor=FIRST_ACCESS):
    """Place the bias scenarios from start on, with their settings written from anchor on.

    The first frame writes every setting the scenarios rely on, so they can follow any frames.
    Returns the placement of the last frame.
    """
    width, height, period = 10, 4, 52
    bias_on, bias_off = 1 | CTRL_LEFT_BIAS, 1
    first = {"width": width, "height": height, "period": period,
             "confidence": confidence_setting(0xFFFF, 0)}

    # Edge settings
    # With the first setting of each pair only the mixed pixel steps, so its left neighbor stays
    # plain and the pixel is solved against that neighbor's raw phasor. With the second the left
    # neighbor steps too and keeps L, so the mixed pixel is solved against the resolved register.
    # A cosine bound over 128 flags flat regions of most phases, but not of surfaces on the axes.
    raw_source = edge_setting(100, 512)
    resolved_source = edge_setting(200, 100)
    resolved_by_amplitude = edge_setting(32, 100)

    # Weights of L around the bias window
    # For these orthogonal surfaces n_L / n_P follows w / (1 - w), so the bias takes L from
    # w = 0.467 on and ties fall at 0.5. A threshold of 100 keeps either winner.
    foreground = (1000, 0, 1000, 0)
    background = (0, 1000, 0, 1000)
    weights = column_image(height, [foreground, foreground, mix(foreground, background, 0.5), background,
                                    background, mix(background, foreground, 0.48), foreground, foreground,
                                    mix(foreground, background, 0.46), background])

    frames = [(weights, period, dict(first, ctrl=bias_on, threshold=100, edge=raw_source)),
              (weights, period, {"ctrl": bias_off}),
              (weights, period, {"ctrl": bias_on, "edge": resolved_source}),
              (weights, period, {"ctrl": bias_off}),
              (weights, period, {"ctrl": bias_on, "threshold": 128})]

    # Bias boundaries
    # Each middle pixel was searched with solve_pixel. They give n_L + (n_P >>> 3) - n_P of 0 and
    # -1 and a tie n_L = n_P. The amplitude steps between the two surfaces but not between the
    # middle pixel and either of them, so the neighbors stay plain at a cosine bound of 32.
    boundaries = [((358, -391, 292, 442), (46, -1037, 982, 40), (-232, -1601, 1588, -308), 2245),
                  ((1541, 559, -1368, 903), (935, 153, -609, 661), (413, -203, 40, 458), 3256),
                  ((-389, 34, -233, -313), (-630, -544, 337, -697), (-865, -1121, 907, -1088), 3011)]
    for left, middle, right, amplitude_step in boundaries:
        image = column_image(height, [left, left, middle] + [right] * (width - 3))
        frames.append((image, period, {"ctrl": bias_on, "threshold": 100,
                                       "edge": edge_setting(32, amplitude_step)}))
        frames.append((image, period, {"ctrl": bias_off}))
        frames.append((image, period, {"ctrl": bias_on, "edge": resolved_by_amplitude}))

    # Partner source
    # A pixel that keeps its partner hands it on as L only when the partner is the surface above,
    # which directed columns do not give without discarding the rows around it. In these two
    # scenes such a pixel meets a tie and the bias window.
    wide, tall = 64, 12
    wide_period = 2 * wide + 32
    scenes = [random_scene(random.Random(seed), wide, tall) for seed in (21, 22)]
    for scene in scenes:
        frames.append((scene, wide_period, {"width": wide, "height": tall, "period": wide_period,
                                            "ctrl": bias_on, "threshold": 100, "edge": edge_setting(96, 512)}))
    last = sequence(case, start, frames, anchor)[-1]

    # The bit is copied at in_sof, so a write inside a frame waits for the next one
    cycle = case.write(last.start + 8, CTRL, bias_off)
    case.read(cycle, CTRL)
    return case.frame(last.next_start, scenes[-1], wide_period)


BUILDERS = (workload, core_reset, apb_reset, borders, short_frames, contract, settings,
            solver_corners, scenes, depth_edges)


def generate(directory=CASE_DIR, report=True, rule=BASE):
    total = 0
    for builder in BUILDERS:
        case = builder(rule)
        edges, stats = case.save(directory)
        total += edges
        if report:
            print(f"{case.name:16s} {edges:7d} edges  plain {stats[PLAIN]:6d}  resolved {stats[RESOLVED]:5d}"
                  f"  discarded {stats[DISCARDED]:5d}  invalid {stats['invalid']:4d}")
    if report:
        print(f"{'total':16s} {total:7d} edges")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", nargs="?", type=Path, default=CASE_DIR)
    parser.add_argument("--rule", choices=RULES, default=BASE, help="dominance rule of the revision")
    arguments = parser.parse_args()
    generate(arguments.directory, rule=arguments.rule)


if __name__ == "__main__":
    main()
