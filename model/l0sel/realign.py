from .words import BUFFER_DEPTH, ORBIT, word_bcid

SIDE_HOLD_CROSSINGS = 32
MAX_LAG = 7


class RealignmentBuffer:
    """16-entry buffer of one link; an entry is (good, word) where good may be None when unknown."""

    def __init__(self):
        self.slots = [(False, 0)] * BUFFER_DEPTH

    def write(self, slot, good, word):
        self.slots[slot % BUFFER_DEPTH] = (good, word)

    def entry(self, bcid):
        return self.slots[bcid % ORBIT % BUFFER_DEPTH]

    def holds(self, bcid):
        """True when the slot of this crossing carries its BCID byte."""
        return word_bcid(self.entry(bcid)[1]) == bcid % ORBIT & 0xFF

    def read(self, target, lag_lo, lag_hi):
        """The three reads of one crossing (cycles R, R+1 and R+2)."""
        if not (0 <= lag_lo <= MAX_LAG and 0 <= lag_hi <= MAX_LAG):
            raise ValueError("lag window bounds are 3 bits")
        good, word = self.entry(target)
        match = self.holds(target)
        ahead_lo = self.holds(target + lag_lo)
        ahead_hi = self.holds(target + lag_hi + 1)
        return {
            "good": good,
            "word": word,
            "match": match,
            "mismatch": not match,
            "inside": ahead_lo and not ahead_hi,
        }


class SideStatus:
    """side_ok of one side as core sees it: every link of the side is flagged while it is 0
    and for 32 crossings after it returns."""

    def __init__(self, side_ok=True):
        self.side_ok = side_ok
        self.hold = 0 if side_ok else SIDE_HOLD_CROSSINGS

    def update(self, side_ok):
        """Called once a crossing with the synchronized side_ok; True when the side's links read flagged."""
        if not side_ok:
            self.hold = SIDE_HOLD_CROSSINGS
            self.side_ok = False
            return True
        if not self.side_ok:
            self.side_ok = True
        if self.hold:
            self.hold -= 1
            return True
        return False


def read_status(read, enabled=True, side_flagged=False):
    """Flag and counter events of one link for one crossing.

    Returns (flag, counts). flag is True, False or None when it depends on a
    lock state that the model does not know. counts lists (counter, certain)
    pairs. Read mismatches and lag errors are counted independently, and only
    while the entry is good and the side is not flagged.
    """
    good = read["good"]
    counts = []
    if good is not False and enabled and not side_flagged:
        if read["mismatch"]:
            counts.append(("READ_MISMATCHES", good is True))
        if not read["inside"]:
            counts.append(("LAG_ERRORS", good is True))
    if not enabled or side_flagged or read["mismatch"] or not read["inside"] or good is False:
        return True, counts
    if good is None:
        return None, counts
    return False, counts
