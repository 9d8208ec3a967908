from handcheck import HandTestCase

from l0sel.realign import RealignmentBuffer, SideStatus, read_status
from l0sel.words import ORBIT, idle_word


def word_of(bcid):
    return idle_word(bcid % ORBIT & 0xFF, 0x42)


def run_link(offset, write_lag=2, read_lag=5, crossings=60, lag=None):
    """A link that sends the word labelled t + offset in crossing t, written write_lag crossings
    later, and reads of target t at crossing t + read_lag after the writes of that crossing."""
    buffer = RealignmentBuffer()
    lag = read_lag - write_lag if lag is None else lag
    results = {}
    for time in range(crossings):
        sent = time - write_lag
        if sent >= 0:
            label = (sent + offset) % ORBIT
            buffer.write(label, True, word_of(label))
        target = time - read_lag
        if target >= 20:
            results[target] = buffer.read(target, lag, lag)
    return results


class RealignmentTests(HandTestCase):
    def test_on_time_link_is_inside_a_one_wide_window(self):
        reads = run_link(0)
        self.assertEqual({(read["match"], read["inside"]) for read in reads.values()}, self.hand({(True, True)}))

    def test_plus_one_offset_is_outside(self):
        reads = run_link(+1)
        self.assertEqual({(read["match"], read["inside"]) for read in reads.values()}, self.hand({(True, False)}))

    def test_minus_one_offset_is_outside(self):
        reads = run_link(-1)
        self.assertEqual({(read["match"], read["inside"]) for read in reads.values()}, self.hand({(True, False)}))
        flags = {read_status(read)[0] for read in reads.values()}
        self.assertEqual(flags, self.hand({True}))

    def test_offset_link_counts_lag_errors_only_while_good(self):
        read = run_link(+1)[30]
        self.assertEqual(read_status(read), self.hand((True, [("LAG_ERRORS", True)])))
        self.assertEqual(read_status(dict(read, good=False)), self.hand((True, [])))

    def test_read_mismatch(self):
        buffer = RealignmentBuffer()
        buffer.write(100, True, word_of(84))
        read = buffer.read(100, 0, 0)
        self.assertEqual((read["match"], read_status(read)[1][0]), self.hand((False, ("READ_MISMATCHES", True))))

    def test_slot_reused_after_12_crossings_at_the_orbit_wrap(self):
        self.assertEqual((3552 % 16, 0 % 16, (ORBIT - 3552) % ORBIT), self.hand((0, 0, 12)))
        buffer = RealignmentBuffer()
        buffer.write(3552 % 16, True, word_of(3552))
        buffer.write(0, True, word_of(0))
        self.assertEqual(buffer.holds(0), self.hand(True))

    def test_stale_entry_of_a_stopped_side_does_not_pass(self):
        buffer = RealignmentBuffer()
        for bcid in range(16):
            buffer.write(bcid % 16, True, word_of(bcid))
        stale = buffer.read(256, 0, 0)
        self.assertEqual((stale["good"], stale["match"]), self.hand((True, True)))
        side = SideStatus()
        self.assertEqual(read_status(stale, side_flagged=side.update(False))[0], self.hand(True))

    def test_side_stays_flagged_32_crossings_after_it_returns(self):
        side = SideStatus()
        side.update(False)
        flagged = [side.update(True) for _ in range(34)]
        self.assertEqual(flagged.count(True), self.hand(32))
        self.assertEqual(flagged[32], self.hand(False))
