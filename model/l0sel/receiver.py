from collections import deque

from .words import (IDLE, ORBIT, BUFFER_DEPTH, idle_content_ok, parity28, word_bcid, word_label, word_type)

CONSECUTIVE_FAILURES = 4
WINDOW_FAILURES = 32
FAILURE_WINDOW = 256
LABEL_WORDS_TO_LOCK = 4

# Receiver states as read in LINK_STATUS
STATE_RESET = 0
STATE_WAIT_CALIBRATION = 1
STATE_SLIP_SEARCH = 2
STATE_EYE_SCAN = 3
STATE_WORD_CHECK = 4
STATE_LABEL_CHECK = 5
STATE_LOCKED = 6
STATE_LABEL_ERROR = 7
STATE_PRBS = 8


class AmbiguousCheck(RuntimeError):
    """The outcome depends on whether the receiver has seen an orbit wrap, which the model does not know."""


class BcidSequence:
    """BCID sequence check of a locked link with the 12-bit count and the orbit-wrap rule."""

    def __init__(self, first_byte, orbit_known=False, count=None):
        if orbit_known and count is None:
            raise ValueError("a known orbit position needs its count")
        self.byte = first_byte
        self.orbit_known = orbit_known
        self.count = count if orbit_known else None

    def check(self, byte):
        """Advance by one crossing; returns (passed, write slot).

        Before the orbit is known a 0 after 235 is the wrap, and that word is
        written at slot 0 so that the read of crossing 0 does not find a stale
        entry.
        """
        if self.orbit_known:
            self.count = (self.count + 1) % ORBIT
            self.byte = self.count & 0xFF
            return byte == self.byte, self.count % BUFFER_DEPTH
        plus_one = (self.byte + 1) & 0xFF
        if self.byte == 235 and byte == 0:
            self.orbit_known = True
            self.count = 0
            self.byte = 0
            return True, 0
        self.byte = plus_one
        return byte == plus_one, plus_one % BUFFER_DEPTH


class UnknownOrbitSequence:
    """Locked at a time the model does not know, so the orbit may or may not have been seen since."""

    def __init__(self, count):
        self.known = BcidSequence(0, True, count)
        self.unknown = BcidSequence(count & 0xFF)

    @property
    def orbit_known(self):
        return None

    @property
    def byte(self):
        return self.known.byte

    def check(self, byte):
        result_known = self.known.check(byte)
        result_unknown = self.unknown.check(byte)
        if result_known != result_unknown:
            raise AmbiguousCheck(f"BCID byte {byte} gives {result_known} with the orbit known "
                                 f"and {result_unknown} without")
        return result_known

    def settle(self):
        """After a wrap both readings agree from then on."""
        return self.known if self.unknown.orbit_known else self


class LockMonitor:
    """Lock loss after 4 consecutive failing words or 32 failing words within 256 crossings."""

    def __init__(self):
        self.consecutive = 0
        self.window = deque()
        self.failures_in_window = 0

    def update(self, failed):
        self.window.append(failed)
        self.failures_in_window += failed
        if len(self.window) > FAILURE_WINDOW:
            self.failures_in_window -= self.window.popleft()
        self.consecutive = self.consecutive + 1 if failed else 0
        return self.consecutive >= CONSECUTIVE_FAILURES or self.failures_in_window >= WINDOW_FAILURES


def check_word(word, sequence, expected_label):
    """Checks of one word on a locked link; returns the failing kinds, the label result and the slot."""
    failures = set()
    if parity28(word):
        failures.add("parity")
    byte = word_bcid(word)
    passed, slot = sequence.check(byte)
    if not passed:
        failures.add("bcid")
    label_error = False
    if word_type(word) == IDLE:
        if not idle_content_ok(word):
            failures.add("type")
        elif not byte & 1 and word_label(word) != expected_label:
            label_error = True
    return failures, label_error, slot


class LinkCounters:
    NAMES = ("PARITY_ERRORS", "TYPE_ERRORS", "BCID_ERRORS", "LABEL_ERRORS", "LOCK_LOSSES",
             "PRBS_ERRORS", "READ_MISMATCHES", "LAG_ERRORS", "WORDS")

    def __init__(self):
        self.values = dict.fromkeys(self.NAMES, 0)

    def add(self, name, amount=1):
        self.values[name] = (self.values[name] + amount) & 0xFFFFFFFF

    def __getitem__(self, name):
        return self.values[name]


class LockedReceiver:
    """Word checks, counters and lock loss of one link from the crossing it is locked.

    feed() takes the 28 bits of one crossing and returns (good, slot, lost) where
    slot is the write address of this crossing.
    """

    def __init__(self, expected_label, sequence, counters=None):
        self.expected_label = expected_label
        self.sequence = sequence
        self.monitor = LockMonitor()
        self.counters = counters or LinkCounters()
        self.locked = True
        self.last_label_error = False

    def feed(self, word):
        failures, label_error, slot = check_word(word, self.sequence, self.expected_label)
        if isinstance(self.sequence, UnknownOrbitSequence):
            self.sequence = self.sequence.settle()
        self.counters.add("WORDS")
        for kind in sorted(failures):
            self.counters.add({"parity": "PARITY_ERRORS", "type": "TYPE_ERRORS", "bcid": "BCID_ERRORS"}[kind])
        if label_error:
            self.counters.add("LABEL_ERRORS")
        self.last_label_error = label_error
        lost = self.monitor.update(bool(failures))
        if label_error:
            lost = True
        if lost:
            self.locked = False
            self.counters.add("LOCK_LOSSES")
        good = not failures and not label_error
        return good, slot, lost
