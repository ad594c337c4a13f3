"""Stimulus of one testbench run and its case file."""

from dataclasses import dataclass
from pathlib import Path

from model.tables import REVISIONS, WEIGHT_COMMIT

# Case record kinds
LINE = 0x01
DESC = 0x02
RESET = 0x03
EXPECT = 0x04
END = 0x05

MIN_LINE_PERIOD = 256
MIN_RESET = 2
MAX_DESCRIPTOR_DELAY = 256
MAX_OFFSET = 22


class ScenarioError(ValueError):
    """A scenario that breaks the port contract, or whose outcome the documents leave open."""


@dataclass(frozen=True)
class Line:
    view: int
    cycle: int
    timestamp: int
    spacing: int
    beats: int
    seed: int


@dataclass(frozen=True)
class Beat:
    view: int
    cycle: int
    data: int
    last: bool


@dataclass(frozen=True)
class Reset:
    cycle: int
    length: int


@dataclass(frozen=True)
class Read:
    cycle: int
    capability: bool


class Scenario:
    """Inputs of one run, built call by call, in any order of cycles."""

    def __init__(self, name, revision="base", lanes=16, strict=True, guards=True):
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}")
        if not 12 <= lanes <= 24:
            raise ValueError("lanes must be 12 to 24")
        self.name = name
        self.revision = revision
        self.lanes = lanes
        self.strict = strict
        self.guards = guards
        self.lines = []
        self.beats = []
        self.resets = []
        self.reads = []
        self.end_cycle = None

    # Stimulus

    def reset(self, cycle, length):
        self.resets.append(Reset(cycle, length))

    def line(self, view, cycle, timestamp, spacing=1, beats=32, seed=0):
        if view not in (0, 1) or not 1 <= spacing <= 255 or not 1 <= beats <= 255:
            raise ValueError("line needs view 0 or 1, spacing 1 to 255 and beats 1 to 255")
        self.lines.append(Line(view, cycle, timestamp & 0xFFFF_FFFF, spacing, beats, seed & 0xFFFF_FFFF))

    def beat(self, view, cycle, data, last):
        self.beats.append(Beat(view, cycle, data & (2**64 - 1), bool(last)))

    def descriptor(self, view, cycle, object_id, x, angle, offset, timestamp):
        if not (0 <= object_id < 1 << 16 and 0 <= x < 256 and 0 <= angle < 256 and 0 <= offset < 32):
            raise ValueError("descriptor field out of range")
        first = object_id | x << 16 | angle << 24 | offset << 32
        self.beat(view, cycle, first, False)
        self.beat(view, cycle + 1, timestamp & 0xFFFF_FFFF, True)

    def config_write(self, cycle, address, data):
        self.beat(0, cycle, 1 << 62 | (address & 0xFFF), False)
        self.beat(0, cycle + 1, data, True)

    def config_read(self, cycle, address, upper=False, capability=False):
        self.beat(0, cycle, 2 << 62 | int(bool(upper)) << 12 | (address & 0xFFF), False)
        self.beat(0, cycle + 1, 0, True)
        self.reads.append(Read(cycle + 1, capability))

    def load_weights(self, cycle, weights):
        """Write every used weight word, one packet every two cycles, then WEIGHT_COMMIT; returns the next free cycle."""
        for address, data in weights.packets(self.revision):
            self.config_write(cycle, address, data)
            cycle += 2
        self.config_write(cycle, WEIGHT_COMMIT, 0)
        return cycle + 2

    def end(self, cycle):
        self.end_cycle = cycle

    # Views of the stimulus for the model

    def sorted_lines(self):
        return sorted(self.lines, key=lambda line: (line.cycle, line.view))

    def sorted_beats(self):
        return sorted(self.beats, key=lambda beat: (beat.cycle, beat.view))

    def line_beats(self, view):
        """(cycle, line, beat index) of every pixel beat on the port, each line cut short by the next one."""
        lines = [line for line in self.sorted_lines() if line.view == view]
        beats = []
        for index, line in enumerate(lines):
            stop = lines[index + 1].cycle if index + 1 < len(lines) else None
            for number in range(line.beats):
                cycle = line.cycle + number * line.spacing
                if stop is not None and cycle >= stop:
                    break
                beats.append((cycle, line, number))
        return beats

    def low_cycles(self):
        """Merged intervals [start, stop) in which rst_n is low."""
        intervals = []
        for reset in sorted(self.resets, key=lambda reset: reset.cycle):
            start, stop = reset.cycle, reset.cycle + reset.length
            if intervals and start <= intervals[-1][1]:
                intervals[-1][1] = max(intervals[-1][1], stop)
            else:
                intervals.append([start, stop])
        return [tuple(interval) for interval in intervals]

    # Port contract

    def check(self):
        """Raise ScenarioError where the stimulus breaks the port contract (always for what cannot be driven)."""
        if self.end_cycle is None:
            raise ScenarioError(f"{self.name}: no end cycle")
        seen = set()
        for beat in self.beats:
            if (beat.view, beat.cycle) in seen:
                raise ScenarioError(f"{self.name}: two descriptor beats of view {beat.view} in cycle {beat.cycle}")
            seen.add((beat.view, beat.cycle))
        starts = set()
        for line in self.lines:
            if (line.view, line.cycle) in starts:
                raise ScenarioError(f"{self.name}: two lines of view {line.view} start in cycle {line.cycle}")
            starts.add((line.view, line.cycle))
        if min((record.cycle for record in self.lines + self.beats + self.resets), default=0) < 0:
            raise ScenarioError(f"{self.name}: negative cycle")
        if not self.strict:
            return
        first = min(self.resets, key=lambda reset: reset.cycle, default=None)
        if first is None or first.cycle != 0:
            raise ScenarioError(f"{self.name}: the first record must be a reset in cycle 0")
        for reset in self.resets:
            if reset.length < MIN_RESET:
                raise ScenarioError(f"{self.name}: reset in cycle {reset.cycle} shorter than {MIN_RESET} cycles")
        for view in (0, 1):
            lines = [line for line in self.sorted_lines() if line.view == view]
            for previous, line in zip(lines, lines[1:]):
                if line.cycle - previous.cycle < MIN_LINE_PERIOD:
                    raise ScenarioError(f"{self.name}: view {view} line starts in cycles {previous.cycle} and "
                                        f"{line.cycle} are less than {MIN_LINE_PERIOD} apart")
                if line.timestamp != (previous.timestamp + 1) & 0xFFFF_FFFF:
                    raise ScenarioError(f"{self.name}: view {view} timestamp {line.timestamp} in cycle {line.cycle} "
                                        f"does not follow {previous.timestamp}")
            self._check_packets(view)
            self._check_descriptors(view, lines)

    def _check_packets(self, view):
        last = None
        for beat in self.sorted_beats():
            if beat.view != view or not beat.last:
                continue
            if last is not None and beat.cycle - last < 2:
                raise ScenarioError(f"{self.name}: view {view} packets end in cycles {last} and {beat.cycle}")
            last = beat.cycle

    def _check_descriptors(self, view, lines):
        ends = {}
        for cycle, line, number in self.line_beats(view):
            ends[line] = cycle
        beats = [beat for beat in self.sorted_beats() if beat.view == view]
        for first, second in zip(beats, beats[1:]):
            if first.last or not second.last or second.cycle != first.cycle + 1 or first.data >> 62 != 0:
                continue
            offset = first.data >> 32 & 0x1F
            if offset > MAX_OFFSET:
                raise ScenarioError(f"{self.name}: descriptor in cycle {second.cycle} has offset {offset}")
            timestamp = second.data & 0xFFFF_FFFF
            closing = [line for line in lines if line.timestamp == timestamp and line.cycle <= second.cycle]
            if not closing:
                raise ScenarioError(f"{self.name}: descriptor in cycle {second.cycle} names line {timestamp}, "
                                    f"which view {view} has not started")
            last_beat = ends.get(closing[-1], closing[-1].cycle)
            if not last_beat < second.cycle <= last_beat + MAX_DESCRIPTOR_DELAY:
                raise ScenarioError(f"{self.name}: descriptor in cycle {second.cycle} is not within "
                                    f"{MAX_DESCRIPTOR_DELAY} cycles after the last beat of line {timestamp} "
                                    f"(cycle {last_beat})")

    # Case file

    def records(self, words, workload=False):
        """The 128-bit records of the case file, in ascending cycle order."""
        records = []
        for reset in self.resets:
            records.append((reset.cycle, RESET, reset.length & 0xFFFF_FFFF))
        for line in self.lines:
            records.append((line.cycle, LINE, line.view << 80 | line.timestamp << 48 | line.spacing << 40
                            | line.beats << 32 | line.seed))
        for beat in self.beats:
            records.append((beat.cycle, DESC, beat.view << 80 | int(beat.last) << 64 | beat.data))
        for word in words:
            fields = (int(word.capability) << 81 | int(workload and word.classified) << 80 | word.tuser << 64
                      | (word.reference_cycle & 0xFFFF_FFFF) << 32 | word.data)
            records.append((word.cycle, EXPECT, fields))
        records.append((self.end_cycle, END, 0))
        records.sort(key=lambda record: (record[0], record[1]))
        return [cycle << 96 | kind << 88 | fields for cycle, kind, fields in records]

    def write(self, path, words, workload=False):
        late = [word for word in words if word.cycle >= self.end_cycle]
        if late:
            raise ScenarioError(f"{self.name}: word in cycle {late[0].cycle} is not before the end cycle")
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("".join(f"{record:032x}\n" for record in self.records(words, workload)))
