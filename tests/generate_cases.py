#!/usr/bin/env python3
"""Writes the testbench cases tests/cases/<revision>/<run>.hex from the reference model."""

import argparse
import math
import sys
from collections import defaultdict
from functools import lru_cache
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import network, tables  # noqa: E402
from model.block import simulate  # noqa: E402
from model.scenario import Scenario  # noqa: E402
from model.weights import generate_weights  # noqa: E402

MASK32 = 0xFFFF_FFFF
PERIOD = 256
FIRST_LINE = 16
LATENCY = 12288
READY_DELAY = 1024
ADMISSION = 424

CAPABILITY = 0x000
MATCH = 0x001
THRESHOLD = 0x002
WEIGHT_COMMIT = 0x003
STATUS = 0x004
DROP_COUNT = 0x005
CLASSIFIED_COUNT = 0x006
OVERRUN_COUNT = 0x007
UNPAIRED_COUNT = 0x008
FRONT_WEIGHTS = 0x200
FC_WEIGHTS = 0x600

OUTCOMES = {0: "classified", 1: "overrun", 2: "unpaired"}
PAIRED = ("classified", "overrun")

FRONT = 0
REAR = 1


def t_conv(lanes, revision):
    fill = 36 if revision == "final" else 24
    return 9 * math.ceil(512 / lanes) + 72 * math.ceil(512 / lanes) + 72 * math.ceil(1024 / lanes) + fill


_weights = {}


def weights(seed):
    if seed not in _weights:
        _weights[seed] = generate_weights(seed=seed)
    return _weights[seed]


# Line seeds that give chosen pixels. The testbench draws every pixel from a hash of the line's timestamp, view and
# seed, so a patch of a given brightness or contrast comes from searching seeds, lowest first.

SEED_CHUNK = 1 << 18


def seed_pixels(timestamp, view, columns, seeds):
    """Pixels at these columns of one line, one row for each seed (uint32 seeds, arithmetic wraps)."""
    base = np.array([(timestamp * 0x9E3779B1 + x * 0x85EBCA77 + view * 0xC2B2AE3D) & MASK32 for x in columns],
                    dtype=np.uint32)
    h = base[None, :] + seeds[:, None] * np.uint32(0x27D4EB2F)
    h ^= h >> np.uint32(15)
    h *= np.uint32(0x2C1B3C6D)
    h ^= h >> np.uint32(12)
    h *= np.uint32(0x297A2D39)
    h ^= h >> np.uint32(15)
    return (h >> np.uint32(24)).astype(np.int64)


def find_seed(timestamp, view, columns, low, high):
    """The lowest seed whose pixel at columns[n] lies from low[n] to high[n] for every n."""
    for start in range(0, 1 << 32, SEED_CHUNK):
        seeds = np.arange(start, start + SEED_CHUNK, dtype=np.uint32)
        for column, lowest, highest in zip(columns, low, high):
            pixels = seed_pixels(timestamp, view, (column,), seeds)[:, 0]
            seeds = seeds[(pixels >= lowest) & (pixels <= highest)]
        if seeds.size:
            return int(seeds[0])
    raise ValueError(f"no seed of line {timestamp} view {view} passes")


def scale_index(total, squares):
    """Reciprocal square root table index of a patch from its pixel sum and sum of squares."""
    mean = (total + 128) >> 8
    return np.minimum(255, np.maximum(0, (squares >> 8) - mean * mean) >> 8)


@lru_cache(maxsize=None)
def variance_walk(view, columns, timestamps, warm, targets, budget=1 << 18):
    """Seeds for lines that a patch reads only at these columns, 16 lines at a time, so that the windows closing
    on the 16th line and later step through every scale index in targets, from the first one on. The first 15
    lines take pixels in the range warm. Each later line takes, among the first `budget` seeds, one that lands on the
    next index, or else the one that moves closest towards it, the darkest (falling) or brightest (rising) on a
    tie. Returns the seeds and the index of each window."""
    falling = targets[0] > targets[-1]
    direction = 1 if falling else -1
    seeds = []
    rows = []
    for timestamp in timestamps[:15]:
        seed = find_seed(timestamp, view, columns, [warm[0]] * len(columns), [warm[1]] * len(columns))
        seeds.append(seed)
        rows.append(seed_pixels(timestamp, view, columns, np.array([seed], dtype=np.uint32))[0])
    indices = []
    remaining = list(targets)
    candidates = np.arange(budget, dtype=np.uint32)
    for timestamp in timestamps[15:]:
        if not remaining:
            break
        pixels = seed_pixels(timestamp, view, columns, candidates)
        window = rows[-15:]
        total = sum(int(row.sum()) for row in window) + pixels.sum(axis=1)
        squares = sum(int((row * row).sum()) for row in window) + (pixels * pixels).sum(axis=1)
        index = scale_index(total, squares)
        reach = np.nonzero(direction * index >= direction * remaining[0])[0]
        if not reach.size:
            raise ValueError(f"variance walk of view {view} cannot reach index {remaining[0]}")
        closest = reach[direction * index[reach] == (direction * index[reach]).min()]
        pick = closest[np.argmin(direction * pixels[closest].sum(axis=1))]
        seeds.append(int(candidates[pick]))
        rows.append(pixels[pick])
        indices.append(int(index[pick]))
        if indices[-1] in remaining:
            remaining = remaining[remaining.index(indices[-1]) + 1:]
    if remaining:
        raise ValueError(f"variance walk of view {view} ends before index {remaining[0]}")
    return tuple(seeds), tuple(indices)


class Case:
    """A scenario with its line table, stream bookkeeping and the outcomes the run is meant to show."""

    def __init__(self, name, revision, lanes, strict=True):
        self.name = name
        self.revision = revision
        self.lanes = lanes
        self.t_conv = t_conv(lanes, revision)

        # Cycles a pair can wait for the stacks when its later descriptor comes right at its reference cycle
        self.spare = LATENCY - READY_DELAY - ADMISSION - self.t_conv

        # Lines between the closing lines of two pairs that should both find the stacks free
        self.pair_lines = math.ceil(self.t_conv / PERIOD) + 1

        # A pair that becomes ready just after another's dispatch waits about T_conv. Up to 20 lanes that is
        # more than its spare cycles and it is refused; at 24 lanes the stacks finish in time for it.
        self.queued = "overrun" if self.t_conv > self.spare else "classified"

        self.scenario = Scenario(name=name, revision=revision, lanes=lanes, strict=strict)
        self.first = {}
        self.last = {}
        self.busy = {FRONT: set(), REAR: set()}
        self.intents = {}
        self.readbacks = []
        self.minimum_classified = 0
        self.problems = []
        self.line_plan = None
        self.next_index = 0

    # Stimulus

    def reset(self, cycle, length):
        self.scenario.reset(cycle, length)

    def occupy(self, view, cycles):
        for cycle in cycles:
            if cycle in self.busy[view]:
                raise ValueError(f"{self.name}: view {view} stream already busy in cycle {cycle}")
            self.busy[view].add(cycle)

    def line(self, view, cycle, timestamp, spacing=1, beats=32, seed=None):
        timestamp &= MASK32
        if seed is None:
            seed = (timestamp * 2654435761 + view * 40503 + cycle) & MASK32
        self.scenario.line(view, cycle, timestamp, spacing=spacing, beats=beats, seed=seed)
        self.first[(view, timestamp)] = cycle
        self.last[(view, timestamp)] = cycle + (min(beats, 32) - 1) * spacing

    def plan(self, timestamp_base, period=PERIOD, start=FIRST_LINE, rear_delay=0, spacing=None, beats=None,
             jump=None, front_delay=None, seeds=None):
        """Lines of both views: line k starts at start + k * period (the rear one rear_delay later, the front one
        front_delay(k) later). seeds maps (view, k) to a pixel seed of its own."""
        self.line_plan = dict(timestamp_base=timestamp_base, period=period, start=start, rear_delay=rear_delay,
                              spacing=spacing or {}, beats=beats or {}, jump=jump, front_delay=front_delay,
                              seeds=seeds or {})
        self.next_index = 0

    def plan_start(self, index):
        plan = self.line_plan
        period = plan["period"]
        if callable(period):
            return period(index)
        return plan["start"] + index * period

    def plan_timestamp(self, index):
        plan = self.line_plan
        jump = plan["jump"]
        if jump is not None and index >= jump[0]:
            return plan["timestamp_base"] + index + jump[1]
        return plan["timestamp_base"] + index

    def lines_through(self, index):
        """Add the planned lines up to line index."""
        plan = self.line_plan
        while self.next_index <= index:
            k = self.next_index
            spacing = next((value for (low, high), value in plan["spacing"].items() if low <= k <= high), 1)
            for view in (FRONT, REAR):
                if view == REAR:
                    cycle = self.plan_start(k) + plan["rear_delay"]
                else:
                    cycle = self.plan_start(k) + (plan["front_delay"](k) if plan["front_delay"] else 0)
                self.line(view, cycle, self.plan_timestamp(k), spacing=spacing,
                          beats=plan["beats"].get((view, k), 32), seed=plan["seeds"].get((view, k)))
            self.next_index += 1

    def lines_to(self, cycle):
        """Add the planned lines that start before cycle."""
        while self.plan_start(self.next_index) < cycle:
            self.lines_through(self.next_index)

    def descriptor(self, view, object_id, x, angle, offset, timestamp, after):
        """Descriptor whose last beat comes `after` cycles after the last beat of its closing line."""
        timestamp &= MASK32
        last = self.last[(view, timestamp)] + after
        return self.descriptor_at(view, last - 1, object_id, x, angle, offset, timestamp)

    def descriptor_at(self, view, cycle, object_id, x, angle, offset, timestamp):
        self.occupy(view, (cycle, cycle + 1))
        self.scenario.descriptor(view, cycle, object_id, x, angle, offset, timestamp & MASK32)
        return cycle + 1

    def reference(self, view, timestamp, x):
        return self.first[(view, timestamp & MASK32)] + x // 8

    def beat(self, view, cycle, data, last):
        self.occupy(view, (cycle,))
        self.scenario.beat(view, cycle, data, last)

    def write(self, cycle, address, data):
        self.occupy(FRONT, (cycle, cycle + 1))
        self.scenario.config_write(cycle, address, data)
        return cycle + 2

    def read(self, cycle, address, expect, upper=False, capability=False):
        """A configuration read and the readback value it should give (None where the model alone decides)."""
        self.occupy(FRONT, (cycle, cycle + 1))
        self.scenario.config_read(cycle, address, upper=upper, capability=capability)
        if expect is not False:
            self.readbacks.append((cycle, address, expect))
        return cycle + 2

    def load_weights(self, cycle, seed=1):
        free = self.scenario.load_weights(cycle, weights(seed))
        self.occupy(FRONT, range(cycle, free))
        return free

    def free_front(self, cycle):
        """First cycle from `cycle` on in which a packet fits on the front stream."""
        while cycle in self.busy[FRONT] or cycle + 1 in self.busy[FRONT]:
            cycle += 1
        return cycle

    # Outcomes

    def intend(self, object_id, outcome, late=False):
        """The reject word that object_id should get (outcome None: any, a tuple: one of them)."""
        self.intents[object_id] = (outcome, late)

    def verify(self, words):
        seen = defaultdict(list)
        readbacks = []
        classified = 0
        for word in words:
            if word.tuser:
                readbacks.append(word.data)
                continue
            outcome = OUTCOMES.get(word.data & 7, f"outcome {word.data & 7}")
            seen[word.data >> 16].append((outcome, bool(word.data >> 4 & 1)))
            classified += outcome == "classified"
        for object_id, (outcome, late) in sorted(self.intents.items()):
            got = seen.pop(object_id, [])
            allowed = outcome if isinstance(outcome, tuple) else (outcome,)
            if len(got) != 1:
                self.problems.append(f"object {object_id:04x}: {len(got)} words {got}, meant ({outcome}, late {late})")
            elif outcome is not None and (got[0][0] not in allowed or got[0][1] != late):
                self.problems.append(f"object {object_id:04x}: {got[0]}, meant ({outcome}, late {late})")
        for object_id, got in sorted(seen.items()):
            self.problems.append(f"object {object_id:04x}: unintended words {got}")
        wanted = [(address, value) for _, address, value in sorted(self.readbacks)]
        if len(wanted) != len(readbacks):
            self.problems.append(f"{len(readbacks)} readback words, meant {len(wanted)}")
        for (address, value), data in zip(wanted, readbacks):
            if value is not None and value != data:
                self.problems.append(f"readback of {address:03x}: {data:08x}, meant {value:08x}")
        if classified < self.minimum_classified:
            self.problems.append(f"{classified} classified words, meant at least {self.minimum_classified}")
        return classified

    def finish(self, margin=16):
        """Run the model to past the last word, then end the run just after it and run the model again."""
        stimulus = [cycle for cycle, _, _ in self.readbacks] + [max(self.busy[FRONT] | self.busy[REAR] | {0})]
        horizon = max(stimulus) + LATENCY + 8 * PERIOD
        self.lines_to(horizon)
        self.scenario.end(horizon)
        words = simulate(self.scenario)
        end = max([word.cycle for word in words] + stimulus) + margin
        if end > horizon - 4 * PERIOD:
            self.problems.append(f"words up to cycle {end - margin}, too close to the horizon {horizon}")
        self.scenario.lines = [line for line in self.scenario.lines if line.cycle < end]
        self.scenario.end(end)
        again = simulate(self.scenario)
        if again != [word for word in words if word.cycle < end]:
            self.problems.append("the words change when the run is cut short after its last word")
        return again


# Runs

def run_workload(revision, lanes):
    """Seven pairs offered a little faster than the stacks take them, then an eighth that comes too soon."""
    case = Case("workload", revision, lanes)
    base = 0x0001_2000
    case.reset(0, 8)
    free = case.load_weights(FIRST_LINE)
    free = case.write(free, THRESHOLD, 0x3020_4010)
    case.plan(base)

    # The later descriptors come exactly `interval` apart, so the stacks never wait and each pair waits `lead`
    # cycles longer than the one before. The seventh still passes the admission test when its later descriptor
    # comes 287 cycles after its reference. The eighth comes half an interval after the seventh and finds a
    # backlog longer than its spare cycles at any lane count.
    count = 8
    lead = (case.spare - 320) // (count - 2)
    interval = case.t_conv - lead
    start = FIRST_LINE + 14 * PERIOD + 31 + 120
    arrivals = [start + k * interval for k in range(count - 1)]
    arrivals.append(arrivals[-1] + interval // 2)
    case.lines_to(arrivals[-1] + PERIOD)

    xs = [0, 255, 37, 128, 201, 90, 163, 60]
    rear_xs = [3, 250, 40, 124, 201, 95, 160, 66]
    front_angles = [5, 70, 133, 120, 198, 250, 90, 180]
    rear_angles = [37, 100, 165, 150, 230, 20, 210, 60]
    offsets = [1, 6, 4, 8, 3, 5, 7, 2]
    skews = [0, 2, -1, 3, 1, -2, 4, 0]
    early_after = [20, 180, 60, 100, 240, 35, 150, 90]
    for k in range(count):
        later_view = REAR if skews[k] >= 0 else FRONT
        later_line = (arrivals[k] - 1 - FIRST_LINE - 31) // PERIOD
        lines = {later_view: later_line, 1 - later_view: later_line - abs(skews[k])}
        after = {later_view: arrivals[k] - case.last[(later_view, base + later_line)],
                 1 - later_view: early_after[k]}
        if skews[k] == 0:
            after[FRONT] = min(after[FRONT], after[REAR])
        object_id = 0x0100 + k
        case.descriptor(FRONT, object_id, xs[k], front_angles[k], offsets[k], base + lines[FRONT], after[FRONT])
        case.descriptor(REAR, object_id, rear_xs[k], rear_angles[k], offsets[k], base + lines[REAR], after[REAR])
        case.intend(object_id, "classified" if k < count - 1 else "overrun")
    case.minimum_classified = 5

    capability = case.free_front(case.last[(FRONT, base + 20)] + 7)
    case.read(capability, CAPABILITY, (0x5043 << 16) | ((revision == "final") << 8) | lanes, capability=True)

    words = case.finish()
    return case, words


def run_timeout(revision, lanes):
    """Time-out at skew 24 with the partner at the 256-cycle limit, skew 25, and a skew rewrite while an entry waits."""
    case = Case("timeout", revision, lanes)
    base = 0x0000_0300
    case.reset(0, 8)
    free = case.load_weights(FIRST_LINE)
    second = case.pair_lines
    case.plan(base, spacing={(second + 10, second + 40): 8})
    case.lines_through(second + 56)

    # Skew exactly 24, partner at the limit, contiguous lines
    case.descriptor(FRONT, 0x0A01, 100, 20, 2, base + 12, 20)
    case.descriptor(REAR, 0x2A01, 100, 20, 2, base + 36, 256)
    case.intend(0x0A01, "classified")

    # Skew 25: both wait and time out
    case.descriptor(FRONT, 0x0C01, 150, 0, 4, base + 14, 30)
    case.descriptor(REAR, 0x2C01, 150, 0, 4, base + 39, 30)
    case.intend(0x0C01, "unpaired")
    case.intend(0x2C01, "unpaired")

    # Skew exactly 24, partner at the limit, gapped lines, once the first pair has left the stacks
    case.descriptor(FRONT, 0x0A02, 200, 60, 3, base + second + 12, 40)
    paired = case.descriptor(REAR, 0x2A02, 200, 60, 3, base + second + 36, 256)
    case.intend(0x0A02, "classified")

    # Skew rewritten from 24 to 10 while a front entry waits; a rear partner at skew 15 then finds no match
    case.descriptor(FRONT, 0x0B01, 40, 0, 2, base + second + 30, 25)
    case.write(case.free_front(paired + 10), MATCH, 0x0A08)
    case.descriptor(REAR, 0x2B01, 40, 0, 2, base + second + 45, 30)
    case.write(case.free_front(case.first[(FRONT, base + second + 50)]), MATCH, 0x1808)
    case.intend(0x0B01, "unpaired")
    case.intend(0x2B01, "unpaired")

    words = case.finish()
    return case, words


def run_outputs(revision, lanes):
    """Words due close together: two objects on one later line, two in one beat, and an unpaired word among them."""
    case = Case("outputs", revision, lanes)
    base = 0x0001_0000
    rear_delay = 31
    case.reset(0, 8)
    case.load_weights(FIRST_LINE)
    case.plan(base, rear_delay=rear_delay)
    shift = case.pair_lines - 16
    case.lines_through(64 + shift)

    # Two objects closing on rear line 16 at columns 60 and 190, both exact; the second waits behind the first
    case.descriptor(FRONT, 0x0101, 60, 40, 3, base + 13, 50)
    case.descriptor(FRONT, 0x0102, 190, 170, 3, base + 14, 80)
    case.descriptor(REAR, 0x2101, 60, 45, 3, base + 16, 20)
    case.descriptor(REAR, 0x2102, 190, 175, 5, base + 16, 40)
    case.intend(0x0101, "classified")
    case.intend(0x0102, case.queued)

    # Two objects in one beat of a rear line once the stacks are free: the classified one keeps the cycle, the
    # overrun one is late
    case.descriptor(FRONT, 0x0201, 64, 90, 4, base + shift + 30, 30)
    case.descriptor(FRONT, 0x0202, 70, 220, 6, base + shift + 31, 60)
    case.descriptor(REAR, 0x2201, 64, 95, 4, base + shift + 32, 10)
    case.descriptor(REAR, 0x2202, 70, 215, 6, base + shift + 32, 14)
    case.intend(0x0201, "classified")
    case.intend(0x0202, "overrun", late=True)

    # Two overrun words in one beat of the next rear line: the pair whose later descriptor came first keeps the cycle
    case.descriptor(FRONT, 0x0301, 130, 10, 2, base + shift + 31, 20)
    case.descriptor(FRONT, 0x0302, 135, 250, 2, base + shift + 32, 40)
    case.descriptor(REAR, 0x2301, 130, 10, 2, base + shift + 33, 60)
    case.descriptor(REAR, 0x2302, 135, 250, 2, base + shift + 33, 66)
    case.intend(0x0301, "overrun")
    case.intend(0x0302, "overrun", late=True)

    # A rear entry whose unpaired word is first due in the cycle of the classified word two lines up
    case.descriptor(REAR, 0x2401, 250, 0, 0, base + shift + 55, 100)
    case.intend(0x2401, "unpaired")

    words = case.finish()
    return case, words


def run_burst(revision, lanes):
    """Bursts of four descriptors in 8 cycles, with all patch slots held and with slots free."""
    case = Case("burst", revision, lanes)
    base = 0x0000_8000
    case.reset(0, 8)
    case.load_weights(FIRST_LINE)
    case.plan(base)
    case.lines_through(40)

    # Four rear entries hold every rear slot
    for k, x in enumerate((240, 230, 220, 210)):
        case.descriptor(REAR, 0x2500 + k, x, 0, 4, base + 4 + k, 20)
        case.intend(0x2500 + k, "unpaired")

    # Rear burst whose fourth descriptor completes a pair that has no slot at dispatch
    case.descriptor(FRONT, 0x0504, 160, 0, 0, base + 8, 250)
    burst = case.last[(REAR, base + 9)] + 10
    for k, x in enumerate((30, 70, 110, 160)):
        case.descriptor_at(REAR, burst + 2 * k, 0x2510 + k, x, 64 * k + 16, 3, base + 9)
    for k in range(3):
        case.intend(0x2510 + k, "unpaired")
    case.intend(0x0504, "overrun")

    # Front burst with slots free: the pair-completing fourth descriptor is extracted second and is classified
    case.descriptor(REAR, 0x2604, 120, 100, 5, base + 35, 30)
    burst = case.last[(FRONT, base + 36)] + 10
    for k, x in enumerate((20, 60, 200, 120)):
        case.descriptor_at(FRONT, burst + 2 * k, 0x0600 + k, x, 32 * k + 8, 5, base + 36)
    for k in range(3):
        case.intend(0x0600 + k, "unpaired")
    case.intend(0x0603, "classified")

    words = case.finish()
    return case, words


def run_reset(revision, lanes):
    """Minimum resets from the start and in mid-line, with accesses in the first accepted cycle."""
    case = Case("reset", revision, lanes)
    base = 0x0000_4000
    case.reset(0, 2)
    case.read(3, MATCH, 0x0000_1808)
    free = case.load_weights(5)
    case.plan(base)
    case.lines_through(40)
    free = case.write(free, THRESHOLD, 0)
    free = case.write(free, MATCH, 0x0C05)

    # Pair in the stacks when the reset comes: no word
    case.descriptor(FRONT, 0x0701, 100, 0, 2, base + 12, 30)
    case.descriptor(REAR, 0x2701, 100, 0, 2, base + 12, 40)

    # Reset over the last two beats of line 19; the readback in flight and a packet ending in the cycle before
    # the first accepted one are lost
    reset = case.first[(FRONT, base + 19)] + 30
    case.read(reset - 6, THRESHOLD, False)
    case.reset(reset, 2)
    case.descriptor_at(FRONT, reset + 1, 0x0D02, 50, 0, 0, base + 19)
    accepted = reset + 3
    case.read(accepted, MATCH, 0x0000_1808)
    case.descriptor_at(REAR, accepted, 0x2D01, 50, 0, 0, base + 19)

    # Patch over lines from before the reset: overrun; a patch of later lines: classified with the kept weights
    case.descriptor(FRONT, 0x0E01, 70, 0, 2, base + 26, 40)
    case.descriptor(REAR, 0x2E01, 70, 0, 2, base + 26, 50)
    case.intend(0x0E01, "overrun")
    case.descriptor(FRONT, 0x0F01, 96, 0, 0, base + 30, 30)
    done = case.descriptor(REAR, 0x2F01, 96, 0, 0, base + 30, 40)
    case.intend(0x0F01, "classified")

    case.read(case.free_front(done + 20), DROP_COUNT, 0x0000_0001)
    after = case.reference(REAR, base + 30, 96) + LATENCY + 4
    after = case.read(after, CLASSIFIED_COUNT, 1)
    case.read(after, OVERRUN_COUNT, 1)

    words = case.finish()
    return case, words


def run_ring(revision, lanes):
    """More than 32 lines, the 32-bit timestamp wrap, an incomplete line and a timestamp jump."""
    case = Case("ring", revision, lanes, strict=False)
    base = 0xFFFF_FFF4
    jump = 7
    wrapped = max(40, 14 + case.pair_lines)
    case.reset(0, 8)
    case.load_weights(FIRST_LINE)
    case.plan(base, beats={(FRONT, 24): 20}, jump=(wrapped + 7, jump))
    case.lines_through(wrapped + 16)

    # Pair across the wrap, front at 0xFFFFFFFE and rear at 0x00000002
    case.descriptor(FRONT, 0x0801, 140, 200, 1, base + 10, 60)
    case.descriptor(REAR, 0x2801, 138, 210, 1, base + 14, 30)
    case.intend(0x0801, "classified")

    # Patch over the incomplete front line 24
    case.descriptor(FRONT, 0x0802, 30, 0, 0, base + 26, 20)
    case.descriptor(REAR, 0x2802, 30, 0, 0, base + 26, 20)
    case.intend(0x0802, "overrun")

    # Object on a line past 32, after the ring has wrapped and the stacks are free again
    case.descriptor(FRONT, 0x0803, 180, 90, 0, base + wrapped, 50)
    case.descriptor(REAR, 0x2803, 176, 95, 0, base + wrapped, 70)
    case.intend(0x0803, "classified")

    # Patch over lines from before the timestamp jump
    case.descriptor(FRONT, 0x0804, 100, 0, 0, base + jump + wrapped + 10, 20)
    case.descriptor(REAR, 0x2804, 100, 0, 0, base + jump + wrapped + 10, 30)
    case.intend(0x0804, "overrun")

    words = case.finish()
    return case, words


def run_queue(revision, lanes):
    """The full queue, its drops, and the readback buffer overflowing while unpaired words hold the port."""
    case = Case("queue", revision, lanes)
    base = 0x0000_0100
    rear_delay = 16
    case.reset(0, 8)
    case.write(FIRST_LINE, MATCH, 0x0208)
    case.plan(base, rear_delay=rear_delay)
    case.lines_through(12)

    start = case.last[(REAR, base + 3)] + 1
    for k in range(16):
        case.descriptor_at(FRONT, start + 2 * k, 0x0900 + k, 8 * k, 0, 2, base + 3)
        case.descriptor_at(REAR, start + 2 * k, 0x2900 + k, 135 + 8 * k, 0, 2, base + 3)
        case.intend(0x0900 + k, "unpaired")
        case.intend(0x2900 + k, "unpaired")
    case.descriptor_at(FRONT, start + 32, 0x0910, 60, 0, 2, base + 3)
    case.descriptor_at(REAR, start + 32, 0x2910, 200, 0, 2, base + 3)
    case.read(start + 40, STATUS, 32 << 8)

    # Reads while the unpaired words hold the port for 32 cycles; the fifth and sixth find four waiting
    unpaired = case.last[(FRONT, base + 5)] + 264
    reads = unpaired + 2
    for k, (address, value) in enumerate(((CAPABILITY, None), (MATCH, 0x0208), (THRESHOLD, MASK32),
                                          (DROP_COUNT, 0x0000_0002), (MATCH, False), (THRESHOLD, False))):
        case.read(reads + 2 * k, address, value, capability=address == CAPABILITY)
    case.read(unpaired + 200, DROP_COUNT, 0x0002_0002)
    case.read(unpaired + 202, UNPAIRED_COUNT, 32)

    words = case.finish()
    return case, words


def run_config(revision, lanes):
    """Register access, framing errors, and a weight update that abandons the pairs in the stacks and the head."""
    case = Case("config", revision, lanes)
    base = 0x0002_0000
    case.reset(0, 8)
    case.plan(base)
    case.lines_through(80)
    free = case.load_weights(FIRST_LINE)

    # Registers
    free = case.write(free, MATCH, 0x1E06)
    free = case.read(free, MATCH, 0x0000_1806)
    free = case.write(free, CAPABILITY, 0)
    free = case.read(free, CAPABILITY, (0x5043 << 16) | ((revision == "final") << 8) | lanes, capability=True)
    free = case.read(free, MATCH, 0, upper=True)
    free = case.read(free, 0x009, 0)
    free = case.read(free, 0x1FF, 0)
    free = case.write(free, THRESHOLD, 0x2040_6080)
    free = case.read(free, THRESHOLD, 0x2040_6080)

    # A weight read opens an update until WEIGHT_COMMIT
    requantization = weights(1).image("front", revision)[168]
    free = case.read(free, FRONT_WEIGHTS + 2 * 168, requantization & MASK32)
    free = case.read(free, FRONT_WEIGHTS + 2 * 168, requantization >> 32 & MASK32, upper=True)
    free = case.read(free, STATUS, 1)
    free = case.write(free, WEIGHT_COMMIT, 0)
    free = case.read(free + 2, STATUS, 0) + 2

    # Framing errors: one beat, three beats, kind 3, and a configuration packet on the rear stream
    case.beat(FRONT, free, 0x0000_0000_0000_1234, True)
    case.beat(FRONT, free + 2, 0x0000_0000_0000_1235, False)
    case.beat(FRONT, free + 3, 1 << 62, False)
    case.beat(FRONT, free + 4, 0, True)
    case.beat(FRONT, free + 6, 3 << 62, False)
    case.beat(FRONT, free + 7, 0, True)
    case.beat(REAR, free, 1 << 62 | THRESHOLD, False)
    case.beat(REAR, free + 1, 0, True)
    free = case.read(free + 10, DROP_COUNT, 0x0004_0000)

    # Pair A runs first, pair B becomes ready a few hundred cycles before A leaves the stacks
    done = case.descriptor(FRONT, 0x0A01, 120, 15, 2, base + 14, 40)
    done = max(done, case.descriptor(REAR, 0x2A01, 118, 20, 2, base + 14, 60))
    dispatch = done + READY_DELAY
    b_line = (dispatch + case.t_conv - READY_DELAY - 400 - FIRST_LINE) // PERIOD
    case.descriptor(FRONT, 0x0A02, 30, 140, 4, base + b_line - 1, 50)
    case.descriptor(REAR, 0x2A02, 33, 145, 4, base + b_line, 30)
    case.descriptor(FRONT, 0x0A03, 220, 80, 2, base + b_line + 1, 20)
    case.descriptor(REAR, 0x2A03, 224, 85, 2, base + b_line + 2, 20)
    case.intend(0x0A01, "classified")
    case.intend(0x0A02, "overrun")
    case.intend(0x0A03, "classified")

    # Class biases rewritten once A has left the head, while B is in the stacks
    access = case.free_front(dispatch + case.t_conv + 470)
    free = case.write(access, FC_WEIGHTS + 2 * 204, (0xFFFF_F000 << 32) | 0x0000_0400)
    free = case.write(free, FC_WEIGHTS + 2 * 204 + 1, (0x0000_0800 << 32) | 0xFFFF_FC00)
    free = case.write(free, WEIGHT_COMMIT, 0)

    # Register traffic while pair C is computed, before A's word leaves
    during = free + 200
    during = case.write(during, THRESHOLD, 0)
    during = case.read(during, THRESHOLD, 0)
    during = case.read(during, MATCH, 0x0000_1806)
    during = case.read(during, CLASSIFIED_COUNT, 0)

    deadline = case.reference(REAR, base + b_line + 2, 224) + LATENCY
    after = case.read(deadline + 8, CLASSIFIED_COUNT, 2)
    case.read(after, OVERRUN_COUNT, 1)

    words = case.finish()
    return case, words


def run_pairing(revision, lanes):
    """Offset views, both views in one cycle, differing IDs, the oldest candidate, the x tolerance and gapped lines."""
    case = Case("pairing", revision, lanes)
    base = 0x0003_0000
    rear_delay = 100

    # The last pair must find the stacks free after the first pair and, at 20 or 24 lanes, one more
    shift = case.pair_lines - 12
    case.reset(0, 8)
    case.load_weights(FIRST_LINE)
    case.plan(base, rear_delay=rear_delay, spacing={(shift + 24, shift + 39): 7})
    case.lines_through(shift + 40)

    # Both last beats in one cycle, rear line later than the front one with the same timestamp
    both = case.last[(REAR, base + 12)] + 5
    case.descriptor_at(FRONT, both, 0x1101, 80, 0, 2, base + 12)
    case.descriptor_at(REAR, both, 0x2101, 84, 128, 2, base + 12)
    case.intend(0x1101, "classified")

    # Two front candidates: the rear descriptor takes the older one. The pairs below wait behind the first one,
    # so whether they are classified depends on the lane count.
    case.descriptor(FRONT, 0x1102, 150, 0, 0, base + 13, 30)
    case.descriptor(FRONT, 0x1103, 153, 0, 0, base + 14, 30)
    case.descriptor(REAR, 0x2104, 151, 0, 0, base + 15, 30)
    case.intend(0x1102, PAIRED)
    case.intend(0x1103, "unpaired")

    # x difference of exactly the tolerance pairs, one more does not
    case.descriptor(FRONT, 0x1105, 200, 0, 0, base + 16, 30)
    case.descriptor(REAR, 0x2105, 208, 0, 0, base + 16, 30)
    case.intend(0x1105, PAIRED)
    case.descriptor(FRONT, 0x1108, 100, 0, 0, base + 17, 30)
    case.descriptor(REAR, 0x2108, 109, 0, 0, base + 17, 30)
    case.intend(0x1108, "unpaired")
    case.intend(0x2108, "unpaired")

    # Rear first, front three lines later, on gapped lines: the front reference counts
    case.descriptor(REAR, 0x2107, 238, 192, 3, base + shift + 27, 40)
    case.descriptor(FRONT, 0x1107, 240, 200, 3, base + shift + 30, 100)
    case.intend(0x1107, "classified")

    words = case.finish()
    return case, words


def run_slow_lines(revision, lanes):
    """Lines 1,500 cycles apart with gapped beats, after a fast start that fills the rings."""
    case = Case("slow_lines", revision, lanes)
    base = 0x0004_0000
    slow_start = FIRST_LINE + 12 * PERIOD
    slow = 1500

    # Beats 24 cycles apart leave a descriptor at the 256-cycle limit enough time to pass the admission test at
    # 12 lanes. At 45 they would not.
    spacing = 24
    case.reset(0, 8)
    case.load_weights(FIRST_LINE)
    case.plan(base, period=lambda index: FIRST_LINE + index * PERIOD if index < 12 else
              slow_start + (index - 12) * slow, spacing={(12, 10**6): spacing})
    case.lines_through(20)

    # Descriptor at the limit after a line late in its beats
    case.descriptor(FRONT, 0x1201, 250, 45, 1, base + 12, 100)
    case.descriptor(REAR, 0x2201, 247, 50, 2, base + 13, 256)
    case.intend(0x1201, "classified")

    # A second pair while the stacks are busy
    case.descriptor(FRONT, 0x1202, 20, 160, 2, base + 13, 60)
    case.descriptor(REAR, 0x2202, 24, 150, 3, base + 14, 40)
    case.intend(0x1202, case.queued)

    words = case.finish()
    return case, words


def run_entries(revision, lanes):
    """Traffic through every queue entry in both views, with each object's entry known."""
    case = Case("entries", revision, lanes)
    base = 0x0006_0000
    front_phase = 24
    rear_phase = front_phase + 49
    lag = 20
    case.reset(0, 8)
    free = case.load_weights(FIRST_LINE)
    case.write(free, MATCH, 0x0002)
    case.plan(base, front_delay=lambda index: lag if index >= rear_phase else 0)
    case.lines_through(rear_phase + 2)

    # A front descriptor takes the lowest free entry and a rear one the highest. At a skew of 0 an unpaired
    # object times out on the other view's next line, so the unpaired ones of each phase time out together and
    # leave in insertion order.
    serial = iter(range(1, 100))

    def next_id():
        return 0x9E37 * next(serial) & 0xFFFF

    # Fronts in entries 0 to 25, then rears in 31 down to 26. The rears in 27 and 26 pair with the fronts in 9
    # and 20, so those two wait for a patch together, and the first pair is classified.
    line = base + front_phase
    start = case.last[(FRONT, line)] + 1
    xs = [3 + 9 * (11 * k % 26) for k in range(26)]
    fronts = []
    for entry in range(26):
        fronts.append(next_id())
        angle = 128 if entry == 9 else 37 * entry % 256
        case.descriptor_at(FRONT, start + 2 * entry, fronts[-1], xs[entry], angle, 5 * entry % 17, line)
        case.intend(fronts[-1], "unpaired")
    case.intend(fronts[9], "classified")
    case.intend(fronts[20], "overrun")
    rears = [(240, 0, 11), (245, 50, 3), (250, 100, 14), (255, 150, 6), (xs[9] + 1, 192, 7), (xs[20] - 2, 96, 2)]
    for k, (x, angle, offset) in enumerate(rears):
        object_id = next_id()
        case.descriptor_at(REAR, start + 52 + 2 * k, object_id, x, angle, offset, line)
        if k < 4:
            case.intend(object_id, "unpaired")

    # Rears in entries 31 down to 4 once the queue is empty again, and a front in entry 0 that pairs with the
    # rear in entry 9. The front line ends one cycle after the last beat of the rear in entry 24, which is too
    # early for that entry to see, so it times out a line later than the rears before it.
    line = base + rear_phase
    start = case.last[(REAR, line)] + 4
    if case.last[(FRONT, line)] != start + 16:
        raise ValueError("entries: the front line must end one cycle after the descriptor of entry 24")
    xs = [4 + 9 * (3 * k % 28) for k in range(28)]
    for k in range(28):
        entry = 31 - k
        object_id = next_id()
        angle = 64 if entry == 9 else (91 * k + 13) % 256
        case.descriptor_at(REAR, start + 2 * k, object_id, xs[k], angle, (3 * k + 1) % 23, line)
        if entry != 9:
            case.intend(object_id, "unpaired")
    front = next_id()
    case.descriptor_at(FRONT, start + 48, front, xs[22] + 2, 64, 9, line)
    case.intend(front, "classified")

    # One packet of each view with an idle cycle between its beats
    for view, cycle, x in ((FRONT, start + 52, 144), (REAR, start + 56, 2)):
        object_id = next_id()
        case.beat(view, cycle, object_id | x << 16 | 20 << 24 | 4 << 32, False)
        case.beat(view, cycle + 2, line, True)
        case.intend(object_id, "unpaired")

    words = case.finish()
    return case, words


def run_patches(revision, lanes):
    """Every angle in the front job offer, forwarded pairs with operands at both clamps, and a patch at every scale
    index from 1 to 56."""
    case = Case("patches", revision, lanes)
    base = 0x0005_0000
    rear_delay = 128
    case.reset(0, 8)

    # Angle sweep, one line of each view a batch. The first of 16 fronts keeps the front extractor busy, and rears
    # then pair with the other fronts from the youngest to the oldest. Paired entries are offered first, so the
    # front job offer steps through all 16 angles. A reset clears the queue long before any pair is ready.
    batches = 16
    spacing = 17
    seeds = {}
    for batch in range(batches):
        line = base + batch
        start = FIRST_LINE + batch * PERIOD
        for k in range(16):
            case.descriptor_at(FRONT, start + 32 + 2 * k, 0x4000 + 16 * batch + k, spacing * k, 16 * batch + k, 2,
                               line)
        for k in range(15):
            partner = 15 - k
            case.descriptor_at(REAR, start + rear_delay + 34 + 2 * k, 0x5000 + 16 * batch + k, spacing * partner,
                               (16 * batch + k + 8) % 256, 2, line)
        case.read(start + rear_delay + 68, STATUS, 31 << 8)
        case.reset(start + rear_delay + 88, 2)

    # Patches of pair A, 16 lines at angle 0 around x = 128. The front patch is bright with one dark pixel and the
    # rear one dark with one bright pixel, so that normalization takes one operand past each clamp in the final
    # revision.
    closing = batches + 15
    centre = 128
    columns = tuple(range(centre - 7, centre + 9))
    speck = columns.index(centre)
    speck_line = closing - 7
    for k in range(closing - 15, closing + 1):
        front_low, front_high = [128] * 16, [255] * 16
        rear_low, rear_high = [0] * 16, [127] * 16
        if k == speck_line:
            front_low[speck], front_high[speck] = 0, 40
            rear_low[speck], rear_high[speck] = 215, 255
        seeds[(FRONT, k)] = find_seed(base + k, FRONT, columns, front_low, front_high)
        seeds[(REAR, k)] = find_seed(base + k, REAR, columns, rear_low, rear_high)

    # Scale index walks: the front patch at x = 255 and the rear one at x = 0, both at angle 0 and offset 8, read
    # 8 and 9 columns of 16 lines and zeros elsewhere
    first = closing + 1
    walk_lines = 45
    timestamps = tuple(base + first + k for k in range(walk_lines))
    front_columns = tuple(range(248, 256))
    rear_columns = tuple(range(0, 9))
    front_seeds, front_indices = variance_walk(FRONT, front_columns, timestamps, (224, 255), tuple(range(56, 30, -1)))
    rear_seeds, rear_indices = variance_walk(REAR, rear_columns, timestamps, (0, 63), tuple(range(1, 31)))
    for view, walk in ((FRONT, front_seeds), (REAR, rear_seeds)):
        for k, seed in enumerate(walk):
            seeds[(view, first + k)] = seed
    case.plan(base, rear_delay=rear_delay, seeds=seeds)
    case.lines_through(first + walk_lines)
    case.load_weights(case.first[(FRONT, base + batches - 1)] + PERIOD)

    # Pair A through the rear-then-front forwarding path, pair B through the front-then-rear one, then skew 0 so
    # that the walk entries time out a line after they arrive and keep the patch slots turning
    timestamp = base + closing
    rear_done = case.last[(REAR, timestamp)] + 10
    case.descriptor_at(REAR, rear_done - 1, 0x2A01, centre, 0, 8, timestamp)
    case.descriptor_at(FRONT, rear_done, 0x0A01, centre, 0, 8, timestamp)
    case.descriptor_at(FRONT, rear_done + 2, 0x0B01, 40, 128, 8, timestamp)
    case.descriptor_at(REAR, rear_done + 3, 0x2B01, 40, 0, 8, timestamp)
    case.write(rear_done + 5, MATCH, 0x0008)
    case.intend(0x0A01, "classified")
    case.intend(0x0B01, case.queued)

    for view, x, indices, object_base in ((FRONT, 255, front_indices, 0x6000), (REAR, 0, rear_indices, 0x7000)):
        for k in range(len(indices)):
            line = first + 15 + k
            case.descriptor(view, object_base + line, x, 0, 8, base + line, 10)
            case.intend(object_base + line, "unpaired")

    # Check the patches that the clamps and the walks rely on against the model's own pixel generator
    def patch(view, x, closing_line):
        columns, rows = tables.PATCH_OFFSETS[0]
        pixels = np.zeros(256, dtype=np.int64)
        for n in range(256):
            column = x + columns[n]
            line = rows[n] - 8
            if 0 <= column <= 255 and -22 <= line <= 0:
                k = closing_line + line
                pixels[n] = tables.line_pixels(base + k, view, seeds[(view, k)])[column]
        return pixels.reshape(16, 16)

    pair = np.array([patch(FRONT, centre, closing), patch(REAR, centre, closing)])
    scale, offset = network.normalization(pair)
    reduced = (pair * scale[:, None, None] - offset[:, None, None] + 32) >> 6
    if reduced[0].min() >= -128 or reduced[1].max() <= 127:
        case.problems.append(f"pair A operands from {reduced[0].min()} to {reduced[1].max()} stay within the clamps")
    for view, x, indices in ((FRONT, 255, front_indices), (REAR, 0, rear_indices)):
        for k, index in enumerate(indices):
            pixels = patch(view, x, first + 15 + k)
            if scale_index(pixels.sum(), (pixels * pixels).sum()) != index:
                case.problems.append(f"walk patch of view {view} on line {first + 15 + k} misses index {index}")

    words = case.finish()
    log = []
    simulate(case.scenario, log)
    extracted = {int(text.split()[3]) for _, text in log if text.startswith("extraction of entry")}
    for object_base, indices in ((0x6000, front_indices), (0x7000, rear_indices)):
        for k in range(len(indices)):
            if object_base + first + 15 + k not in extracted:
                case.problems.append(f"walk object {object_base + first + 15 + k:04x} is never extracted")
    return case, words


RUNS = {
    "workload": run_workload,
    "timeout": run_timeout,
    "outputs": run_outputs,
    "burst": run_burst,
    "reset": run_reset,
    "ring": run_ring,
    "queue": run_queue,
    "config": run_config,
    "pairing": run_pairing,
    "slow_lines": run_slow_lines,
    "entries": run_entries,
    "patches": run_patches,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=12, help="MAC_LANES of the RTL (default 12)")
    parser.add_argument("--revision", choices=("base", "final"), action="append")
    parser.add_argument("--run", choices=sorted(RUNS), action="append")
    arguments = parser.parse_args()

    failures = 0
    total = 0
    for revision in arguments.revision or ("base", "final"):
        for name in arguments.run or RUNS:
            case, words = RUNS[name](revision, arguments.lanes)
            classified = case.verify(words)
            path = ROOT / "tests" / "cases" / revision / f"{name}.hex"
            case.scenario.write(path, words, workload=name == "workload")
            cycles = case.scenario.end_cycle + 1
            total += cycles
            print(f"{revision}/{name}: {cycles} cycles, {len(words)} words, {classified} classified")
            for problem in case.problems:
                print(f"  MISMATCH {problem}")
            failures += len(case.problems)
    print(f"{total} cycles in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
