from handcheck import HandTestCase

from l0sel.words import (IDLE, K_A, K_E, READOUT_IDLE, PrbsChecker, Prbs7, alignment_idle, alignment_mimics,
                         decode_word, empty_word, encode_word, idle_content_ok, idle_word, label_fields, label_idle,
                         pair_frames, parity28, prbs_crossing_word, word_label)


class LinkWordTests(HandTestCase):
    def test_cluster_word_layout(self):
        word = encode_word(energy=0xA5, kind=1, bcid=0x3C, address=0x5A, spd=1)
        self.assertEqual(word, self.hand(0xA54D6B2))

    def test_decode_fields(self):
        fields = decode_word(0xA54D6B2)
        self.assertEqual((fields["energy"], fields["type"], fields["bcid"], fields["address"], fields["spd"]),
                         self.hand((0xA5, 1, 0x3C, 0x5A, 1)))

    def test_parity_is_even_over_28_bits(self):
        self.assertEqual(parity28(0xA54D6B2), self.hand(0))
        self.assertEqual(parity28(0xA54D6B3), self.hand(1))

    def test_alignment_idle_on_odd_byte(self):
        self.assertEqual(alignment_idle(0x01), self.hand(0xE4C06C5))
        self.assertEqual(idle_word(0x01, 0x5C), self.hand(0xE4C06C5))

    def test_label_idle_on_even_byte(self):
        self.assertEqual(label_idle(0x02, 0x5C), self.hand(0xD6C3C08))
        self.assertEqual(idle_word(0x02, 0x5C), self.hand(0xD6C3C08))

    def test_label_fields_and_guards(self):
        self.assertEqual(label_fields(0x5C), self.hand((0xD6, 0xF0)))
        self.assertEqual(label_fields(0x00), self.hand((0xC6, 0x80)))
        self.assertEqual(label_fields(0xFF), self.hand((0xFE, 0xFC)))
        self.assertEqual([word_label(label_idle(0x40, label)) for label in range(256)], self.hand(list(range(256))))

    def test_no_label_word_shows_an_alignment_frame(self):
        failing = [label for label in range(256) if alignment_mimics(label)]
        self.assertEqual(len(failing), self.hand(0), f"labels that mimic an alignment frame: {failing}")

    def test_mimic_check_catches_complement_labels(self):
        # The earlier label word (E = L, A = ~L) with label 0xC9 shows both
        # alignment frames one bit early.
        def complement(byte, label):
            return encode_word(label, IDLE, byte, ~label & 0xFF)
        offsets = sorted({(pair, offset) for pair, offset, _ in alignment_mimics(0xC9, complement)})
        self.assertEqual(offsets, self.hand([(0, 7), (0, 13), (1, 13)]))
        self.assertEqual(len([label for label in range(256) if alignment_mimics(label, complement)]), self.hand(234))

    def test_alignment_frames_are_barker_and_complement(self):
        (pair0_a, _), (pair1_a, _) = pair_frames(alignment_idle(0x33))
        self.assertEqual((pair0_a, pair1_a), self.hand((0b1110010, 0b0001101)))
        self.assertEqual((K_E >> 1, K_A >> 1), self.hand((0b1110010, 0b0001101)))

    def test_type_check_of_idle_content(self):
        self.assertEqual(idle_content_ok(alignment_idle(0x07)), self.hand(True))
        self.assertEqual(idle_content_ok(alignment_idle(0x07) ^ (0x3 << 20)), self.hand(False))
        self.assertEqual(idle_content_ok(label_idle(0x08, 0x11) ^ (0x3 << 6)), self.hand(False))
        # Label content on an odd byte is a type error.
        self.assertEqual(idle_content_ok(encode_word(0x11, 3, 0x09, 0xEE)), self.hand(False))
        # Alignment content on an even byte fails the label guards.
        self.assertEqual(idle_content_ok(encode_word(K_E, 3, 0x08, K_A)), self.hand(False))
        self.assertEqual(idle_content_ok(encode_word(0xC6, 3, 0x08, 0x81)), self.hand(False))

    def test_empty_and_readout_idle_words(self):
        self.assertEqual(empty_word(0x10), self.hand(0xC4001))
        self.assertEqual(empty_word(0x34), self.hand(0xCC011))
        self.assertEqual(READOUT_IDLE, self.hand(0xE4FC6FC))


class PrbsTests(HandTestCase):
    def test_first_bits_from_all_ones(self):
        self.assertEqual(Prbs7().bits(14), self.hand([0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1]))

    def test_period_and_balance(self):
        generator = Prbs7()
        bits = generator.bits(127)
        self.assertEqual(generator.state, self.hand(0x7F))
        self.assertEqual(sum(bits), self.hand(64))

    def test_crossing_word(self):
        self.assertEqual(prbs_crossing_word(0), self.hand(0x20C083))

    def test_checker_counts_each_flipped_bit_once(self):
        bits = Prbs7(0x35).bits(300)
        for position in (60, 100, 101):
            bits[position] ^= 1
        checker = PrbsChecker()
        self.assertEqual(checker.feed(bits), self.hand(3))

    def test_checker_counts_nothing_before_it_is_synchronized(self):
        # Frame 0 seeds and frames 1 to 4 must follow, with errors in frames 0 and 2
        bits = Prbs7(0x35).bits(300)
        for position in (3, 20):
            bits[position] ^= 1
        checker = PrbsChecker()
        self.assertEqual(checker.feed(bits), self.hand(0))
        self.assertEqual(checker.synced, self.hand(True))

    def test_checker_drops_a_slipped_bit_and_synchronizes_again(self):
        bits = Prbs7(0x11).bits(600)
        for position in (80, 400):
            bits[position] ^= 1
        del bits[200]
        checker = PrbsChecker()
        self.assertEqual(checker.feed(bits), self.hand(2))
        self.assertEqual(checker.synced, self.hand(True))

    def test_checker_never_synchronizes_on_zeros(self):
        checker = PrbsChecker()
        self.assertEqual(checker.feed([0] * 210), self.hand(0))
        self.assertEqual(checker.synced, self.hand(False))

    def test_waiting_errors_are_counted_when_the_mode_ends(self):
        bits = Prbs7(0x35).bits(140)
        bits[138] ^= 1
        checker = PrbsChecker()
        self.assertEqual(checker.feed(bits), self.hand(0))
        self.assertEqual(checker.stop(), self.hand(1))
