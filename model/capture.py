from collections import deque
from dataclasses import dataclass, field

ROWS = 256
ROW_DWORDS = 8
ENTRY_DWORDS = 4
CAP_BURST = 32

SIDEBAND_FIRST = 1 << 31
SIDEBAND_LAST = 1 << 30
SIDEBAND_TRIGGER = 1 << 29
SIDEBAND_LOSS = 1 << 28
SIDEBAND_PRIMITIVE_SHIFT = 20
TIMESTAMP_MASK = 0xFFFFF


@dataclass
class Entry:
    dwords: list = field(default_factory=list)     # (value, primitive)
    time: int = 0


@dataclass
class Beat:
    row: int
    dwords: list
    sideband: int
    last: bool


class Capture:
    """Elastic buffer, capture window and readout of one partition, a cycle at a time.

    The SRAM port does one write or one read a cycle. A read needs a readout
    credit. Readout has the port until the buffer holds half its entries
    full; from then on every full entry is written before the next read.
    """

    def __init__(self, eb_entries=8, after=128, length=256):
        self.eb_entries = eb_entries
        self.after = after
        self.length = length
        self.full = deque()
        self.filling = Entry()
        self.draining = False
        self.write_row = 0
        self.write_half = 0
        self.row_pending = None                  # bank 0 entry of the row being written
        self.banks = [[None] * ROWS, [None] * ROWS]
        self.sideband = [0] * ROWS
        self.loss = False
        self.trigger_pending = False
        self.window = None                       # dict of the latched window
        self.protected = set()
        self.eb_overflow = 0
        self.refused = 0
        self.credits = 0
        self.burst_left = 0
        self.beats = []

    # control
    def trigger(self):
        if self.window is None:
            first = (self.write_row + self.after - self.length + 1) % ROWS
            self.window = {
                "trigger": self.write_row,
                "first": first,
                "last": (self.write_row + self.after) % ROWS,
                "rows": self.length,
                "state": "filling",
                "next_read": first,
                "read": 0,
            }
            self.trigger_pending = True

    def pending(self):
        return self.window is not None and self.window["state"] == "waiting"

    def grant(self):
        if self.pending() and self.burst_left == 0:
            self.burst_left = min(CAP_BURST, self.window["rows"] - self.window["read"])

    def credit(self):
        self.credits += 1

    # kept dwords
    def dword(self, value, primitive, time):
        if not self.filling.dwords and len(self.full) >= self.eb_entries:
            self.eb_overflow += 1
            self.loss = True
            return
        if not self.filling.dwords:
            self.filling.time = time
        self.filling.dwords.append((value, primitive))
        if len(self.filling.dwords) == ENTRY_DWORDS:
            self.full.append(self.filling)
            self.filling = Entry()

    # one cycle of the SRAM port
    def step(self):
        if len(self.full) >= self.eb_entries // 2:
            self.draining = True
        if not self.full:
            self.draining = False

        read_ready = self.burst_left > 0 and self.credits > 0
        if self.full and (self.draining or not read_ready):
            self.write_entry(self.full.popleft())
        elif read_ready:
            self.read_row()

    def write_entry(self, entry):
        row = self.write_row
        if row in self.protected:
            self.refused += len(entry.dwords)
            self.loss = True
            return
        if self.write_half == 0:
            self.banks[0][row] = entry
            self.row_pending = entry
            self.write_half = 1
            return

        first = self.row_pending
        self.banks[1][row] = entry
        flags = [p for _, p in first.dwords] + [p for _, p in entry.dwords]
        sideband = first.time & TIMESTAMP_MASK
        sideband |= sum(int(p) << (SIDEBAND_PRIMITIVE_SHIFT + i) for i, p in enumerate(flags))
        if self.loss:
            sideband |= SIDEBAND_LOSS
            self.loss = False
        if self.trigger_pending and self.window is not None and self.window["trigger"] == row:
            sideband |= SIDEBAND_TRIGGER
            self.trigger_pending = False
        self.sideband[row] = sideband
        self.write_half = 0
        self.write_row = (row + 1) % ROWS

        window = self.window
        if window is not None and window["state"] == "filling" and row == window["last"]:
            window["state"] = "waiting"
            self.protected = {(window["first"] + i) % ROWS for i in range(window["rows"])}

    def read_row(self):
        window = self.window
        row = window["next_read"]
        self.credits -= 1
        self.burst_left -= 1
        empty = Entry([(0, False)] * ENTRY_DWORDS)
        halves = [bank[row] or empty for bank in self.banks]
        dwords = [d for half in halves for d, _ in half.dwords]
        sideband = self.sideband[row]
        if window["read"] == 0:
            sideband |= SIDEBAND_FIRST
        window["read"] += 1
        last_row = window["read"] == window["rows"]
        if last_row:
            sideband |= SIDEBAND_LAST
        self.beats.append(Beat(row, dwords, sideband, last_row or self.burst_left == 0))
        self.protected.discard(row)
        window["next_read"] = (row + 1) % ROWS
        if last_row:
            self.window = None
            self.burst_left = 0
