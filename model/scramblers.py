BLOCK_TAP_NEAR = 39
BLOCK_TAP_FAR = 58
BLOCK_HISTORY_MASK = (1 << BLOCK_TAP_FAR) - 1

DWORD_SEED = 0xFFFF
DWORD_FEEDBACK = 0xA011


class BlockScrambler:
    """x^58 + x^39 + 1 over payload bits in line order.

    The history holds the last 58 line bits, bit k being the bit k + 1 places
    back, so the scrambler and descrambler share it.
    """

    def __init__(self, history=0):
        self.history = history

    def taps(self):
        return ((self.history >> (BLOCK_TAP_NEAR - 1)) ^ (self.history >> (BLOCK_TAP_FAR - 1))) & 1

    def scramble(self, bits):
        out = []
        for bit in bits:
            line = bit ^ self.taps()
            self.history = ((self.history << 1) | line) & BLOCK_HISTORY_MASK
            out.append(line)
        return out

    def descramble(self, bits):
        out = []
        for line in bits:
            out.append(line ^ self.taps())
            self.history = ((self.history << 1) | line) & BLOCK_HISTORY_MASK
        return out


def dword_mask(state):
    """Return (32-bit mask, next state) for one data dword."""
    mask = 0
    for step in range(32):
        out = (state >> 15) & 1
        state = (state << 1) & 0xFFFF
        if out:
            state ^= DWORD_FEEDBACK
        mask |= out << step
    return mask, state
