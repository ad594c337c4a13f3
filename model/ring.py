"""Line ring of one view, worked out in advance from the pixel stream and the resets."""

import bisect
from dataclasses import dataclass

from model.tables import EOL_PULSE, pixel

NEVER = float("inf")
RING_LINES = 32
BANKS = 4
BEATS = 32
STAMPS = 4


@dataclass
class LineInstance:
    timestamp: int
    seed: int
    start: int
    valid_from: float = NEVER
    valid_until: float = NEVER


class Ring:
    """Ring writes, line valid intervals, first-beat stamps and end-of-line pulses of one view.

    A ring write and a valid-bit change made in cycle w are seen by reads from cycle w + 1.
    Reset clears the valid bits and stamps at the end of the third cycle of reset.
    """

    def __init__(self, scenario, view, accepted, reset_starts):
        self.view = view
        self.reset_starts = reset_starts
        self.writes = {}
        self.slots = [[] for _ in range(RING_LINES)]
        self.starts = []
        self.start_cycles = []
        self.eols = []
        self.lines = []

        current = None
        count = 0
        previous = None
        resets = list(reset_starts)
        for cycle, line, number in scenario.line_beats(view):
            if not accepted(cycle):
                continue
            while resets and resets[0] <= cycle:
                resets.pop(0)
                current = None
                previous = None
            if number == 0:
                if previous is not None and line.timestamp != (previous + 1) & 0xFFFF_FFFF:
                    for instance in self.lines:
                        instance.valid_until = min(instance.valid_until, cycle + 2)
                slot = self.slots[line.timestamp % RING_LINES]
                if slot:
                    slot[-1].valid_until = min(slot[-1].valid_until, cycle + 2)
                current = LineInstance(line.timestamp, line.seed, cycle)
                slot.append(current)
                self.lines.append(current)
                self.starts.append((cycle, line.timestamp))
                self.start_cycles.append(cycle)
                previous = line.timestamp
                count = 1
                self.writes[cycle + 1] = line.timestamp % BANKS
            elif current is not None and count < BEATS:
                count += 1
                self.writes[cycle + 1] = current.timestamp % BANKS
                if count == BEATS:
                    current.valid_from = cycle + 2
                    self.eols.append((cycle + EOL_PULSE, current.timestamp & 0xFF, cycle))
                    current = None

        for instance in self.lines:
            later = bisect.bisect_right(reset_starts, instance.start)
            if later < len(reset_starts):
                instance.valid_until = min(instance.valid_until, reset_starts[later] + 3)

    def stamp(self, line8, cycle):
        """First-beat cycle of the line with these low timestamp bits among the four latest starts, or None."""
        last = bisect.bisect_right(self.start_cycles, cycle)
        resets = bisect.bisect_right(self.reset_starts, cycle)
        earliest = self.reset_starts[resets - 1] if resets else -1
        for index in range(last - 1, max(-1, last - 1 - STAMPS), -1):
            start, timestamp = self.starts[index]
            if start < earliest:
                break
            if timestamp & 0xFF == line8:
                return start
        return None

    def read(self, line8, column, cycle):
        """Pixel of a valid line with these low timestamp bits in a read in this cycle, or None."""
        for instance in reversed(self.slots[line8 % RING_LINES]):
            if instance.valid_from <= cycle < instance.valid_until:
                if instance.timestamp & 0xFF != line8:
                    return None
                return pixel(instance.timestamp, column, self.view, instance.seed)
        return None
