from handcheck import HandTestCase

from l0sel.receiver import (AmbiguousCheck, BcidSequence, LockedReceiver, LockMonitor, UnknownOrbitSequence,
                            check_word)
from l0sel.words import ORBIT, alignment_idle, cluster_word, idle_word, label_idle

LABEL = 0x5C


def stream(first_bcid, count):
    return [idle_word((first_bcid + i) % ORBIT & 0xFF, LABEL) for i in range(count)]


def locked_at(count):
    """Receiver whose last word was the one of BCID count, orbit position known."""
    return LockedReceiver(LABEL, BcidSequence(0, True, count))


class BcidSequenceTests(HandTestCase):
    def test_orbit_wrap_with_known_count(self):
        sequence = BcidSequence(0, True, 3562)
        self.assertEqual(sequence.check(235), self.hand((True, 11)))
        self.assertEqual(sequence.check(0), self.hand((True, 0)))
        self.assertEqual(sequence.check(1), self.hand((True, 1)))

    def test_byte_after_3563_must_be_zero_once_the_orbit_is_known(self):
        self.assertEqual(BcidSequence(0, True, 3563).check(236)[0], self.hand(False))

    def test_before_the_orbit_is_known_both_steps_pass(self):
        self.assertEqual(BcidSequence(235).check(236), self.hand((True, 12)))
        wrap = BcidSequence(235)
        self.assertEqual(wrap.check(0), self.hand((True, 0)))
        self.assertEqual((wrap.orbit_known, wrap.count), self.hand((True, 0)))

    def test_mid_orbit_byte_wraps_modulo_256(self):
        self.assertEqual(BcidSequence(255).check(0), self.hand((True, 0)))
        self.assertEqual(BcidSequence(0, True, 255).check(0), self.hand((True, 0)))

    def test_one_bad_byte_does_not_resynchronize(self):
        sequence = BcidSequence(0, True, 100)
        results = [sequence.check(byte)[0] for byte in (101, 55, 103, 104)]
        self.assertEqual(results, self.hand([True, False, True, True]))

    def test_unknown_lock_time_raises_where_the_rules_differ(self):
        sequence = UnknownOrbitSequence(3563)
        with self.assertRaises(AmbiguousCheck):
            sequence.check(236)
        self.assertEqual(UnknownOrbitSequence(3563).check(0), self.hand((True, 0)))


class LockTests(HandTestCase):
    def test_three_failures_keep_lock_and_the_fourth_loses_it(self):
        monitor = LockMonitor()
        self.assertEqual([monitor.update(True) for _ in range(4)], self.hand([False, False, False, True]))

    def test_32_failures_within_256_crossings(self):
        monitor = LockMonitor()
        results = [monitor.update(crossing % 8 == 0) for crossing in range(249)]
        self.assertEqual(results.index(True), self.hand(248))

    def test_failures_spread_wider_than_256_crossings(self):
        monitor = LockMonitor()
        self.assertEqual(any(monitor.update(crossing % 9 == 0) for crossing in range(2000)), self.hand(False))

    def test_every_failing_word_is_flagged_and_counted_by_kind(self):
        receiver = locked_at(999)
        words = stream(1000, 6)
        words[1] ^= 1
        words[3] = words[3] ^ (0x6 << 2)
        results = [receiver.feed(word)[0] for word in words]
        self.assertEqual(results, self.hand([True, False, True, False, True, True]))
        self.assertEqual((receiver.counters["PARITY_ERRORS"], receiver.counters["BCID_ERRORS"],
                          receiver.counters["LOCK_LOSSES"], receiver.counters["WORDS"]), self.hand((1, 1, 0, 6)))

    def test_type_error_on_an_idle_word(self):
        receiver = locked_at(9)
        good, _, _ = receiver.feed(alignment_idle(11) ^ (0x3 << 20))
        self.assertEqual((good, receiver.counters["TYPE_ERRORS"]), self.hand((False, 1)))

    def test_label_error_loses_lock_at_once(self):
        receiver = locked_at(9)
        good, _, lost = receiver.feed(label_idle(10, LABEL ^ 0x80))
        self.assertEqual((good, lost, receiver.counters["LABEL_ERRORS"]), self.hand((False, True, 1)))

    def test_dead_link_reads_zero_words(self):
        receiver = locked_at(1000)
        results = [receiver.feed(0) for _ in range(4)]
        self.assertEqual([good for good, _, _ in results], self.hand([False, False, False, False]))
        self.assertEqual(results[3][2], self.hand(True))

    def test_write_slot_is_the_expected_count(self):
        receiver = locked_at(3561)
        slots = [receiver.feed(word)[1] for word in stream(3562, 3)]
        self.assertEqual(slots, self.hand([10, 11, 0]))
        garbage = cluster_word(10, 0, 77, 3, 0)
        self.assertEqual(receiver.feed(garbage)[:2], self.hand((False, 1)))

    def test_check_word_reports_slot_and_label(self):
        failures, label_error, slot = check_word(label_idle(20, 0x33), BcidSequence(0, True, 19), 0x33)
        self.assertEqual((sorted(failures), label_error, slot), self.hand(([], False, 4)))
