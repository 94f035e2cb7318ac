from collections import deque
from dataclasses import dataclass

ERR_CREDITS = 8
WATERMARK_MARKER = 0xFFFFFFFF
SEQUENCE_MODULUS = 1 << 16


@dataclass(frozen=True)
class Item:
    lane: int
    marker: bool
    time: int = 0            # record: ts_low of the first error
    sequence: int = 0        # marker: boundary number, modulo 2^16
    clear: bool = False
    high: int = 0            # marker: timestamp bits 63:32 from the boundary on
    tag: object = None


def sequence_before(a, b):
    """Serial-number order of two sequence numbers, modulo 2^16."""
    return a != b and ((b - a) % SEQUENCE_MODULUS) < SEQUENCE_MODULUS // 2


def head_watermark(queue, watermark):
    if not queue:
        return watermark
    head = queue[0]
    return WATERMARK_MARKER if head.marker else head.time


class Node:
    """Two-input merge node, input 0 from the lower lanes."""

    def __init__(self):
        self.queues = (deque(), deque())
        self.watermarks = [0, 0]

    def space(self, side):
        return len(self.queues[side]) < ERR_CREDITS

    def push(self, side, item):
        if not self.space(side):
            raise OverflowError("merge queue overrun")
        self.queues[side].append(item)

    def watermark(self):
        return min(head_watermark(self.queues[side], self.watermarks[side]) for side in (0, 1))

    def choose(self):
        """Return (side to send from, sides to pop) or None."""
        low, high = self.queues
        low_head = low[0] if low else None
        high_head = high[0] if high else None

        if low_head is not None and not low_head.marker:
            if high_head is None:
                if self.watermarks[1] >= low_head.time:
                    return 0, (0,)
            elif high_head.marker or high_head.time >= low_head.time:
                return 0, (0,)
        if high_head is not None and not high_head.marker:
            if low_head is None:
                if self.watermarks[0] > high_head.time:
                    return 1, (1,)
            elif low_head.marker or low_head.time > high_head.time:
                return 1, (1,)
        if low_head is not None and high_head is not None and low_head.marker and high_head.marker:
            if low_head.sequence == high_head.sequence:
                return 0, (0, 1)
            if sequence_before(low_head.sequence, high_head.sequence):
                return 0, (0,)
            return 1, (1,)
        return None

    def pop(self):
        choice = self.choose()
        if choice is None:
            return None
        side, pops = choice
        item = self.queues[side][0]
        for index in pops:
            self.queues[index].popleft()
        return item


class Source:
    """One partition's error stream: records and markers in the order it sends them.

    Each entry is (open cycle, send cycle, item). The open cycle of a record is
    the cycle of its first error, and the watermark covers it from then on,
    even while the record is still collecting errors.
    """

    def __init__(self, entries):
        self.entries = deque(sorted(entries, key=lambda entry: entry[1]))

    def watermark(self, cycle, ts_low):
        for opened, _, item in self.entries:
            if opened > cycle:
                break
            return WATERMARK_MARKER if item.marker else item.time
        return ts_low

    def ready(self, cycle):
        return bool(self.entries) and self.entries[0][1] <= cycle

    def pop(self):
        return self.entries.popleft()[2]


class Tree:
    """Seven nodes over eight sources, one item a node a cycle, queues of ERR_CREDITS."""

    def __init__(self, sources):
        self.sources = sources
        self.leaves = [Node() for _ in range(4)]
        self.middles = [Node() for _ in range(2)]
        self.root = Node()
        self.output = []

    def step(self, cycle, ts_low):
        # root to the output
        item = self.root.pop()
        if item is not None:
            self.output.append((cycle, item))

        # middle nodes to the root
        for index, node in enumerate(self.middles):
            if self.root.space(index):
                item = node.pop()
                if item is not None:
                    self.root.push(index, item)
        for index, node in enumerate(self.leaves):
            parent = self.middles[index // 2]
            if parent.space(index % 2):
                item = node.pop()
                if item is not None:
                    parent.push(index % 2, item)

        # sources to the leaves
        for lane, source in enumerate(self.sources):
            node = self.leaves[lane // 2]
            if node.space(lane % 2) and source.ready(cycle):
                node.push(lane % 2, source.pop())

        # watermarks cover every item not yet in the queue they feed
        for lane, source in enumerate(self.sources):
            self.leaves[lane // 2].watermarks[lane % 2] = source.watermark(cycle, ts_low)
        for index, node in enumerate(self.leaves):
            self.middles[index // 2].watermarks[index % 2] = node.watermark()
        for index, node in enumerate(self.middles):
            self.root.watermarks[index] = node.watermark()

    def busy(self):
        nodes = self.leaves + self.middles + [self.root]
        return any(s.entries for s in self.sources) or any(n.queues[0] or n.queues[1] for n in nodes)


def merge(entries_by_lane, boundaries=(), limit=1_000_000):
    """Run the tree over timed sources, with ts_low restarting at each boundary cycle."""
    tree = Tree([Source(entries) for entries in entries_by_lane])
    marks = sorted(boundaries)
    last_boundary = 0
    cycle = 0
    while tree.busy():
        while marks and marks[0] <= cycle:
            last_boundary = marks.pop(0)
        tree.step(cycle, (cycle - last_boundary) & 0xFFFFFFFF)
        cycle += 1
        if cycle > limit:
            raise RuntimeError("merge tree did not drain")
    return [item for _, item in tree.output]


def expected_order(items_by_interval):
    """Reference order: intervals in turn, records by time then lane, one marker a boundary."""
    out = []
    for interval, (records, marker) in enumerate(items_by_interval):
        out += sorted(records, key=lambda item: (item.time, item.lane))
        if marker is not None:
            out.append(marker)
    return out
