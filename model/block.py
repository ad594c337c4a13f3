"""Cycle model of the whole block at its ports.

The pixel streams are worked out first, because the rings depend on nothing else. The
queue, extractors, stacks and output are then stepped through the cycles in which something
can change, in a fixed order within each cycle, and the network runs once for every pair
that is sent as classified.
"""

import bisect
import heapq
from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

from model import network, tables
from model.ring import Ring
from model.scenario import ScenarioError
from model.tables import (ADMISSION_MARGIN, CLASSIFIED, CONFIG_EFFECT, ENTRY_VISIBLE, FC_TIME, LATENCY,
                          MATCH_RESET, MAX_SKEW, OVERRUN, PATCH_OFFSETS, QUEUE_ENTRIES, READBACK_DELAY,
                          READBACK_DEPTH, READY_DELAY, SLOT_COMPLETE, SLOTS, THRESHOLD_RESET, TIMEOUT_DELAY,
                          UNPAIRED, UNPAIRED_DELAY)

Word = namedtuple("Word", "cycle tuser data reference_cycle classified capability", defaults=(False,))

# Cycles either side of an event within which the RTL's own pipeline may decide differently
GUARD = 3
COUNTER_GUARD = 4

MEMORIES = ("front", "rear", "fc")


def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


@dataclass(eq=False)
class Entry:
    sequence: int
    view: int
    object_id: int
    x: int
    angle: int
    offset: int
    line: int
    arrival: int
    view_reference: int
    timeout_line: int
    state: str = "waiting"
    pair: object = None
    timeout_cycle: object = None
    slot: object = None
    job: object = None
    freed: bool = False

    @property
    def visible(self):
        return self.arrival + ENTRY_VISIBLE


@dataclass(eq=False)
class Pair:
    front: Entry
    rear: Entry
    order: int
    ready: int
    reference: int
    deadline: int
    state: str = "pending"
    dispatch: object = None
    release_cancelled: bool = False
    late: bool = False
    snapshot: tuple = None


@dataclass(eq=False)
class Job:
    entry: Entry
    slot: int
    start: int
    last_step: int
    bad: bool
    pixels: np.ndarray
    settle: int

    @property
    def complete(self):
        return self.last_step + self.settle


@dataclass(eq=False)
class Readback:
    request: int
    data: int
    capability: bool


@dataclass
class History:
    """Cycles in which a counter or level changed, for values at a cycle and for guard windows."""
    events: list = field(default_factory=list)

    def add(self, cycle, delta=1):
        self.events.append((cycle, delta))

    def value(self, cycle, since=-1):
        return sum(delta for when, delta in self.events if since <= when <= cycle)

    def changed(self, first, last):
        cycles = [when for when, _ in self.events]
        index = bisect.bisect_left(cycles, first)
        return index < len(cycles) and cycles[index] <= last


class Block:
    def __init__(self, scenario, log=None):
        scenario.check()
        self.scenario = scenario
        self.revision = scenario.revision
        self.lanes = scenario.lanes
        self.t_conv = tables.t_conv(self.lanes, self.revision)
        self.release_delay = tables.release_delay(self.lanes)
        self.log = log
        self.findings = []
        self.words = []

        self.low = scenario.low_cycles()
        self.low_starts = [start for start, _ in self.low]
        self.rings = [Ring(scenario, view, self.accepted, self.low_starts) for view in (0, 1)]
        self.wipes = {start + 2 for start, _ in self.low}

        self.inputs = {}
        self._frame_packets()
        for view in (0, 1):
            for pulse, line8, _ in self.rings[view].eols:
                self._input(pulse, ("eol", view, line8))
        for cycle in self.wipes:
            self._input(cycle, ("wipe",))
        self.reads = {read.cycle: read.capability for read in scenario.reads}

        # State that survives reset
        self.memories = {name: [None] * 256 for name in MEMORIES}
        self.holding = None
        self.decoded = {}

        # Histories for guard windows and register values
        self.wipe_cycle = -1
        self.counters = {name: History() for name in ("classified", "overrun", "unpaired", "dropped",
                                                      "front_framing", "rear_framing", "entries")}
        self.threshold_history = [(-1, THRESHOLD_RESET)]
        self.entry_frees = []
        self.readback_leaves = []
        self.post_checks = []
        self._clear(-1)

    # Helpers

    def note(self, cycle, text):
        if self.log is not None:
            self.log.append((cycle, text))

    def finding(self, cycle, text):
        self.findings.append(f"cycle {cycle}: {text}")

    def rst_n_low(self, cycle):
        index = bisect.bisect_right(self.low_starts, cycle) - 1
        return index >= 0 and cycle < self.low[index][1]

    def accepted(self, cycle):
        return not self.rst_n_low(cycle) and not self.rst_n_low(cycle - 1)

    def _input(self, cycle, event):
        self.inputs.setdefault(cycle, []).append(event)

    def wake(self, cycle):
        heapq.heappush(self.heap, cycle)

    def _frame_packets(self):
        """Two-beat framing of each descriptor stream, cleared by every reset."""
        for view in (0, 1):
            position = 0
            first = 0
            resets = list(self.low_starts)
            for beat in self.scenario.sorted_beats():
                if beat.view != view or not self.accepted(beat.cycle):
                    continue
                while resets and resets[0] <= beat.cycle:
                    resets.pop(0)
                    position = 0
                if not beat.last:
                    if position == 0:
                        first = beat.data
                    position += 1
                    continue
                if position != 1:
                    self._input(beat.cycle, ("framing", view))
                else:
                    kind = first >> 62
                    if kind == 0:
                        self._input(beat.cycle, ("descriptor", view, first, beat.data))
                    elif kind in (1, 2) and view == 0:
                        self._input(beat.cycle, ("write" if kind == 1 else "read", view, first, beat.data))
                    else:
                        self._input(beat.cycle, ("framing", view))
                position = 0

    def _clear(self, cycle):
        """Reset of every control register; the SRAM contents and the holding register stay."""
        self.heap = []
        self.sequence = 0
        self.entries = []
        self.needs = ([], [])
        self.slot_owner = [[None] * SLOTS for _ in range(2)]
        self.slot_free = [[0] * SLOTS for _ in range(2)]
        self.extractor_idle = [0, 0]
        self.timeouts = {}
        self.releases = {}
        self.update_events = {}
        self.pending = []
        self.due = {}
        self.waiting = []
        self.readbacks = []
        self.active = []
        self.stacks_free = 0
        self.update_open = False
        self.config_open = False
        self.last_dispatch = None
        self.last_admitted_deadline = None
        self.tolerance = MATCH_RESET & 0xFF
        self.skew = (MATCH_RESET >> 8) & 0x1F
        self.threshold = THRESHOLD_RESET
        self.pending_config = []
        self.wipe_cycle = cycle
        if cycle >= 0:
            self.threshold_history.append((cycle + 1, THRESHOLD_RESET))

    # Main loop

    def run(self):
        end = self.scenario.end_cycle
        input_cycles = sorted(self.inputs)
        next_input = 0
        cycle = -1
        while True:
            candidates = []
            while self.heap and self.heap[0] <= cycle:
                heapq.heappop(self.heap)
            if self.heap:
                candidates.append(self.heap[0])
            while next_input < len(input_cycles) and input_cycles[next_input] <= cycle:
                next_input += 1
            if next_input < len(input_cycles):
                candidates.append(input_cycles[next_input])
            if not candidates:
                break
            cycle = min(candidates)
            if cycle >= end:
                break
            self.step(cycle)
        self._post_checks()
        if self.findings and self.scenario.guards:
            raise ScenarioError(f"{self.scenario.name}: outcome left open by the documents or by the RTL's "
                                "pipelining:\n  " + "\n  ".join(self.findings))
        return self.words

    def step(self, cycle):
        events = self.inputs.get(cycle, [])
        self._output(cycle)
        if any(event[0] == "wipe" for event in events):
            self.note(cycle, "internal reset clears the block")
            self._clear(cycle)
            return
        self._timeouts(cycle)
        self._slot_releases(cycle)
        for event in events:
            if event[0] == "eol":
                self._end_of_line(cycle, event[1], event[2])
        self._update_events(cycle)
        for event in sorted((event for event in events if event[0] not in ("eol", "wipe")), key=lambda e: e[1]):
            self._packet(cycle, event)
        for view in (0, 1):
            self._extract(cycle, view)
        self._dispatch(cycle)
        for name, value in self.pending_config:
            setattr(self, name, value)
            if name == "threshold":
                self.threshold_history.append((cycle + 1, value))
        self.pending_config = []

    # Output port

    def _output(self, cycle):
        due = self.due.pop(cycle, [])
        due = [pair for pair in due if pair.state != "emitted"]
        if due:
            classified = [pair for pair in due if pair.state == "admitted"]
            if len(classified) > 1:
                raise AssertionError("two admitted pairs share a deadline")
            winner = classified[0] if classified else min(due, key=lambda pair: pair.order)
            for pair in due:
                if pair.state == "pending":
                    self.pending.remove(pair)
                    pair.state = "expired"
                if pair is not winner:
                    pair.late = True
                    self.waiting.append((cycle + 1, pair.order, pair))
                    self.note(cycle, f"pair {pair.front.object_id} displaced, leaves late")
            self._emit_pair(cycle, winner)
        else:
            ready = [item for item in self.waiting if item[0] <= cycle]
            if ready:
                item = min(ready, key=lambda item: item[1])
                self.waiting.remove(item)
                if isinstance(item[2], Pair):
                    self._emit_pair(cycle, item[2])
                else:
                    self._emit_unpaired(cycle, item[2])
            elif self.readbacks and self.readbacks[0].request + READBACK_DELAY <= cycle:
                readback = self.readbacks.pop(0)
                self.readback_leaves.append(cycle)
                self._word(Word(cycle, 1, readback.data, 0, False, readback.capability))
        if self.waiting or self.readbacks:
            soonest = min([item[0] for item in self.waiting] +
                          [readback.request + READBACK_DELAY for readback in self.readbacks[:1]])
            self.wake(max(cycle + 1, soonest))

    def _word(self, word):
        if word.cycle in self.wipes:
            self.finding(word.cycle, "a word would leave in the third cycle of reset, which the interface "
                                     "suppresses and the reset pipeline does not")
        self.words.append(word)

    def _emit_pair(self, cycle, pair):
        if pair.state == "admitted":
            label, confidence, reject = self._result(pair)
            data = pair.front.object_id << 16 | label << 14 | confidence << 6 | reject << 5 | CLASSIFIED
            self.counters["classified"].add(cycle)
            self.note(cycle, f"pair {pair.front.object_id} classified {label} confidence {confidence}")
        else:
            data = pair.front.object_id << 16 | int(pair.late) << 4 | OVERRUN
            self.counters["overrun"].add(cycle)
            self.note(cycle, f"pair {pair.front.object_id} overrun ({pair.state})")
        pair.state = "emitted"
        if pair in self.active:
            self.active.remove(pair)
        self._word(Word(cycle, 0, data, pair.reference, data & 7 == CLASSIFIED and not pair.late))
        for entry in (pair.front, pair.rear):
            self._free(cycle, entry)

    def _emit_unpaired(self, cycle, entry):
        data = entry.object_id << 16 | entry.view << 3 | UNPAIRED
        self.counters["unpaired"].add(cycle)
        self.note(cycle, f"entry {entry.object_id} view {entry.view} unpaired")
        self._word(Word(cycle, 0, data, 0, False))
        self._free(cycle, entry)

    def _free(self, cycle, entry):
        self._release(cycle, entry)
        entry.freed = True
        self.entries.remove(entry)
        self.counters["entries"].add(cycle, -1)
        self.entry_frees.append(cycle)

    def _release(self, cycle, entry):
        if entry.slot is not None:
            self.slot_owner[entry.view][entry.slot] = None
            self.slot_free[entry.view][entry.slot] = cycle
            entry.slot = None
            self.wake(cycle)

    # Classification

    def _parameters(self, snapshot):
        if snapshot not in self.decoded:
            front, rear, head = snapshot
            self.decoded[snapshot] = (network.StackParameters.decode(front), network.StackParameters.decode(rear),
                                      network.HeadParameters.decode(head))
        return self.decoded[snapshot]

    def _result(self, pair):
        front, rear, head = pair.snapshot
        missing = [name for name, image, words in (("front stack", front, network.STACK_WORDS),
                                                   ("rear stack", rear, network.STACK_WORDS),
                                                   ("FC head", head, network.HEAD_WORDS))
                   if any(image[word] is None for word in words)]
        if missing:
            raise ScenarioError(f"{self.scenario.name}: pair {pair.front.object_id} dispatched in cycle "
                                f"{pair.dispatch} is classified from {', '.join(missing)} weight words that were "
                                "never written")
        parameters = self._parameters(pair.snapshot)
        result = network.classify(pair.front.job.pixels, pair.rear.job.pixels, *parameters, self.revision)
        finished = pair.dispatch + self.t_conv
        if any(finished <= when <= finished + FC_TIME for when, _ in self.threshold_history[1:]):
            self.finding(finished, f"THRESHOLD changes while pair {pair.front.object_id} is in the FC head")
        threshold = [value for when, value in self.threshold_history if when <= finished][-1]
        reject = int(result.confidence > (threshold >> (8 * result.label) & 0xFF))
        return result.label, result.confidence, reject

    # Time-out, end of line and pairing

    def _timeouts(self, cycle):
        for entry in self.timeouts.pop(cycle, []):
            if entry.freed or entry.state != "waiting":
                continue
            entry.state = "timedout"
            self._release(cycle, entry)
            self.waiting.append((cycle + UNPAIRED_DELAY, entry.sequence, entry))
            self.wake(cycle + UNPAIRED_DELAY)
            self.note(cycle, f"entry {entry.object_id} view {entry.view} times out")

    def _end_of_line(self, cycle, view, line8):
        for entry in self.entries:
            if (entry.view != view and entry.state == "waiting" and entry.timeout_cycle is None
                    and entry.visible <= cycle and signed8(line8 - entry.timeout_line) >= 0):
                entry.timeout_cycle = cycle + TIMEOUT_DELAY
                self.timeouts.setdefault(entry.timeout_cycle, []).append(entry)
                self.wake(entry.timeout_cycle)

    def _packet(self, cycle, event):
        kind, view = event[0], event[1]
        if kind == "framing":
            self.counters["front_framing" if view == 0 else "rear_framing"].add(cycle)
            self.note(cycle, f"framing error on view {view}")
        elif kind == "descriptor":
            self._insert(cycle, view, event[2], event[3])
        elif kind == "write":
            self._config_write(cycle, event[2] & 0xFFF, event[3])
        elif kind == "read":
            self._config_read(cycle, event[2] & 0xFFF, event[2] >> 12 & 1)

    def _insert(self, cycle, view, first, second):
        object_id = first & 0xFFFF
        x = first >> 16 & 0xFF
        angle = first >> 24 & 0xFF
        offset = first >> 32 & 0x1F
        line8 = second & 0xFF
        stamp = self.rings[view].stamp(line8, cycle)
        if stamp is None:
            self.counters["dropped"].add(cycle)
            self.note(cycle, f"descriptor {object_id} view {view} dropped, line {second & 0xFFFF_FFFF} has no stamp")
            return
        if len(self.entries) >= QUEUE_ENTRIES:
            self.counters["dropped"].add(cycle)
            self.post_checks.append(("full", cycle))
            self.note(cycle, f"descriptor {object_id} view {view} dropped, queue full")
            return

        entry = Entry(self.sequence, view, object_id, x, angle, offset, line8, cycle, stamp + (x >> 3),
                      (line8 + self.skew) & 0xFF)
        self.sequence += 1
        self.entries.append(entry)
        self.counters["entries"].add(cycle, +1)
        self.needs[view].append(entry)
        self.wake(entry.visible)

        candidates = [other for other in self.entries
                      if other.view != view and other.state == "waiting"
                      and (other.timeout_cycle is None or other.timeout_cycle > cycle + ENTRY_VISIBLE - 1)
                      and abs(other.x - x) <= self.tolerance and abs(signed8(line8 - other.line)) <= self.skew]
        if not candidates:
            self.note(cycle, f"descriptor {object_id} view {view} waits")
            return
        partner = min(candidates, key=lambda other: other.sequence)
        front, rear = (entry, partner) if view == 0 else (partner, entry)
        reference = max(front.view_reference, rear.view_reference)
        pair = Pair(front, rear, entry.sequence, cycle + READY_DELAY, reference, reference + LATENCY)
        for member in (front, rear):
            member.state = "paired"
            member.pair = pair
        self.pending.append(pair)
        self.due.setdefault(pair.deadline, []).append(pair)
        self.wake(pair.ready)
        self.wake(pair.deadline)
        self.note(cycle, f"pair front {front.object_id} rear {rear.object_id}, reference {reference}, "
                         f"deadline {pair.deadline}")

    # Configuration port

    def _config_write(self, cycle, address, data):
        if address == tables.MATCH:
            self.pending_config.append(("tolerance", data & 0xFF))
            self.pending_config.append(("skew", min(MAX_SKEW, data >> 8 & 0x1F)))
        elif address == tables.THRESHOLD:
            self.pending_config.append(("threshold", data & 0xFFFF_FFFF))
        elif address == tables.WEIGHT_COMMIT:
            if self.config_open:
                self.config_open = False
                self.update_events.setdefault(cycle + CONFIG_EFFECT, []).append("close")
                self.wake(cycle + CONFIG_EFFECT)
        elif tables.FRONT_WEIGHTS <= address < 0x800:
            self._open_update(cycle)
            memory = MEMORIES[(address - tables.FRONT_WEIGHTS) >> 9]
            word = address >> 1 & 0xFF
            if address & 1 == 0:
                self.holding = data
            else:
                if self.holding is None:
                    raise ScenarioError(f"{self.scenario.name}: cycle {cycle}: high half written before any "
                                        "low half")
                self.memories[memory][word] = data << 64 | self.holding

    def _open_update(self, cycle):
        if not self.config_open:
            self.config_open = True
            self.update_events.setdefault(cycle + CONFIG_EFFECT, []).append("open")
            self.wake(cycle + CONFIG_EFFECT)

    def _config_read(self, cycle, address, upper):
        capability = self.reads.get(cycle, False)
        if len(self.readbacks) >= READBACK_DEPTH:
            self.counters["front_framing"].add(cycle)
            self.post_checks.append(("readback", cycle))
            self.note(cycle, "read discarded, four readback words wait")
            return
        if tables.FRONT_WEIGHTS <= address < 0x800:
            self._open_update(cycle)
            memory = MEMORIES[(address - tables.FRONT_WEIGHTS) >> 9]
            value = self.memories[memory][address >> 1 & 0xFF]
            if value is None:
                raise ScenarioError(f"{self.scenario.name}: cycle {cycle}: read of weight word "
                                    f"{address >> 1 & 0xFF} of the {memory} memory, never written")
            data = value >> (64 * (address & 1) + 32 * upper) & 0xFFFF_FFFF
        else:
            data = 0 if upper else self._register(cycle, address)
        self.readbacks.append(Readback(cycle, data, capability))
        self.wake(cycle + READBACK_DELAY)

    def _register(self, cycle, address):
        since = self.wipe_cycle
        counters = self.counters

        def count(name):
            self.post_checks.append(("counter", cycle, name))
            return counters[name].value(cycle, since)

        if address == tables.CAPABILITY:
            return self.lanes | tables.revision_code(self.revision) << 8 | tables.CAPABILITY_CODE << 16
        if address == tables.MATCH:
            return self.tolerance | self.skew << 8
        if address == tables.THRESHOLD:
            return self.threshold
        if address == tables.STATUS:
            return int(self.config_open) | (count("entries") & 0x3F) << 8
        if address == tables.DROP_COUNT:
            framing = counters["front_framing"].value(cycle, since) + count("rear_framing")
            return (count("dropped") & 0xFFFF) | (framing & 0xFFFF) << 16
        if address == tables.CLASSIFIED_COUNT:
            return count("classified") & 0xFFFF_FFFF
        if address == tables.OVERRUN_COUNT:
            return count("overrun") & 0xFFFF_FFFF
        if address == tables.UNPAIRED_COUNT:
            return count("unpaired") & 0xFFFF_FFFF
        return 0

    def _update_events(self, cycle):
        for event in self.update_events.pop(cycle, []):
            if event == "close":
                self.update_open = False
                self.wake(cycle)
                self.note(cycle, "weight update closes")
                continue
            self.update_open = True
            self.note(cycle, "weight update opens")
            if self.last_dispatch is not None and self.last_dispatch >= cycle - GUARD:
                self.finding(cycle, f"weight update opens {cycle - self.last_dispatch} cycles after a dispatch")
            ready = [pair for pair in self.pending if pair.ready <= cycle + 2]
            if ready and self.stacks_free <= cycle + 2:
                self.finding(cycle, "weight update opens as a pair is about to be dispatched")
            for pair in list(self.active):
                finished = pair.dispatch + self.t_conv
                if finished <= cycle <= finished + FC_TIME:
                    self.finding(cycle, f"weight update opens while pair {pair.front.object_id} may be in the FC head")
                if cycle < finished:
                    pair.state = "abandoned"
                    self.active.remove(pair)
                    release = pair.dispatch + self.release_delay
                    if abs(cycle - release) <= 2:
                        self.finding(cycle, "weight update opens as the first layer releases its slots")
                    if cycle <= release:
                        pair.release_cancelled = True
                    self.note(cycle, f"pair {pair.front.object_id} abandoned")
            self.stacks_free = min(self.stacks_free, cycle)

    # Extraction

    def _slot_releases(self, cycle):
        for pair in self.releases.pop(cycle, []):
            if not pair.release_cancelled:
                for entry in (pair.front, pair.rear):
                    self._release(cycle, entry)

    def _extract(self, cycle, view):
        if self.extractor_idle[view] > cycle:
            return
        free = [slot for slot in range(SLOTS)
                if self.slot_owner[view][slot] is None and self.slot_free[view][slot] <= cycle]
        if not free:
            return
        needs = [entry for entry in self.needs[view] if self._needs_patch(entry)]
        self.needs[view][:] = needs
        ready = [entry for entry in needs if entry.visible <= cycle]
        if not ready:
            return
        entry = min(ready, key=lambda entry: (entry.state != "paired", entry.sequence))
        self.needs[view].remove(entry)
        slot = free[0]
        self.slot_owner[view][slot] = entry
        entry.slot = slot
        entry.job = self._steps(cycle, entry, slot)
        self.extractor_idle[view] = entry.job.last_step + 1
        self.wake(entry.job.last_step + 1)
        self.note(cycle, f"extraction of entry {entry.object_id} view {view} in slot {slot}, complete in cycle "
                         f"{entry.job.complete}{', invalid' if entry.job.bad else ''}")

    @staticmethod
    def _needs_patch(entry):
        if entry.freed or entry.job is not None:
            return False
        return entry.state == "waiting" or (entry.state == "paired" and entry.pair.state == "pending")

    def _steps(self, start, entry, slot):
        ring = self.rings[entry.view]
        writes = ring.writes
        columns, rows = PATCH_OFFSETS[entry.angle]
        pixels = np.zeros(256, dtype=np.int64)
        bad = False
        step = start
        for index in range(256):
            step += 1
            column = entry.x + columns[index]
            line = rows[index] - entry.offset
            if 0 <= column <= 255 and -22 <= line <= 0:
                line8 = (entry.line + line) & 0xFF
                bank = line8 & 3
                while writes.get(step) == bank:
                    step += 1
                value = ring.read(line8, column, step)
                if value is None:
                    bad = True
                else:
                    pixels[index] = value
        return Job(entry, slot, start, step, bad, pixels.reshape(16, 16), SLOT_COMPLETE[self.revision])

    # Dispatch and admission

    def _dispatch(self, cycle):
        if self.update_open or self.stacks_free > cycle:
            return
        ready = [pair for pair in self.pending if pair.ready <= cycle]
        if not ready:
            return
        pair = min(ready, key=lambda pair: pair.order)
        self.pending.remove(pair)
        self.last_dispatch = cycle
        pair.dispatch = cycle
        patches = [entry.job for entry in (pair.front, pair.rear)]
        complete = all(job is not None and job.complete <= cycle and not job.bad for job in patches)
        in_time = cycle + self.t_conv + ADMISSION_MARGIN <= pair.deadline
        distinct = pair.deadline != self.last_admitted_deadline
        if complete and in_time and distinct:
            pair.state = "admitted"
            pair.snapshot = tuple(tuple(self.memories[name]) for name in MEMORIES)
            self.active.append(pair)
            self.stacks_free = cycle + self.t_conv
            self.last_admitted_deadline = pair.deadline
            self.releases.setdefault(cycle + self.release_delay, []).append(pair)
            self.wake(cycle + self.release_delay)
            self.wake(self.stacks_free)
            self.note(cycle, f"pair {pair.front.object_id} dispatched and admitted")
        else:
            pair.state = "refused"
            for entry in (pair.front, pair.rear):
                self._release(cycle + 1, entry)
            self.wake(cycle + 1)
            reason = "patch" if not complete else "time" if not in_time else "deadline"
            self.note(cycle, f"pair {pair.front.object_id} dispatched and refused ({reason})")

    # Guard windows that need the future

    def _post_checks(self):
        for check in self.post_checks:
            if check[0] == "full":
                cycle = check[1]
                if any(cycle < when <= cycle + GUARD for when in self.entry_frees):
                    self.finding(cycle, "descriptor dropped by a full queue that frees an entry a few cycles later")
            elif check[0] == "readback":
                cycle = check[1]
                if any(cycle < when <= cycle + GUARD for when in self.readback_leaves):
                    self.finding(cycle, "read discarded just before a readback word leaves")
            elif check[0] == "counter":
                cycle, name = check[1], check[2]
                if self.counters[name].changed(cycle - COUNTER_GUARD, cycle + COUNTER_GUARD):
                    self.finding(cycle, f"read of a register whose {name} count changes within "
                                        f"{COUNTER_GUARD} cycles")


def simulate(scenario, log=None):
    """Words on the output port before the end cycle. With a list as log, events are appended to it."""
    return Block(scenario, log).run()
