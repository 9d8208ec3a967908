from handcheck import HandTestCase

from l0sel.message import (IDLE_MESSAGE, FRAME_DATA, assemble, crc8, crc_ok, disassemble, pair_bits)


def polynomial_remainder(value, width):
    """CRC as the remainder of value * x^8 by x^8 + x^2 + x + 1, by long division."""
    remainder = value << 8
    for bit in range(width + 7, 7, -1):
        if remainder >> bit & 1:
            remainder ^= 0x107 << (bit - 8)
    return remainder


class MessageTests(HandTestCase):
    def test_crc_catalogue_check_value(self):
        self.assertEqual(crc8(int.from_bytes(b"123456789", "big"), 72), self.hand(0xF4))

    def test_idle_message_constant(self):
        self.assertEqual(IDLE_MESSAGE, self.hand(0x10000000000000000000000000000061))
        self.assertEqual(IDLE_MESSAGE & 0xFF, self.hand(0x61))

    def test_crc_is_the_polynomial_remainder(self):
        message = assemble(FRAME_DATA, 0x12, (1, 1), (0xFF, 0x3FFF), (0x80, 0x2000), 0x345, 5, 2)
        self.assertEqual(message & 0xFF, polynomial_remainder(message >> 8, 118))
        self.assertEqual(crc_ok(message), self.hand(True))
        self.assertEqual(crc_ok(message ^ (1 << 60)), self.hand(False))

    def test_field_positions(self):
        message = assemble(FRAME_DATA, 0x12, (1, 1), (0, 0), (0, 0), 0x345, 5, 2)
        body = (2 << 124) | (0x12 << 116) | (1 << 108) | (1 << 94) | (0x345 << 16) | (5 << 12) | (2 << 8)
        self.assertEqual(message >> 8, self.hand(body >> 8))

    def test_photon_pi0_and_reserved_fields(self):
        message = assemble(FRAME_DATA, 0, (0, 0), (0xAB, 0x0123), (0xCD, 0x3210), 0, 0, 0)
        fields = disassemble(message)
        self.assertEqual((fields["photon"], fields["pi0"], fields["global_pi0"]),
                         self.hand(((0xAB, 0x0123), (0xCD, 0x3210), (0, 0))))
        self.assertEqual(message >> 72 & ((1 << 22) - 1), self.hand((0xAB << 14) | 0x0123))

    def test_output_pairs(self):
        self.assertEqual(pair_bits(IDLE_MESSAGE, 0), self.hand([0, 1] + [0] * 12))
        self.assertEqual(pair_bits(IDLE_MESSAGE, 8), self.hand([0] * 6 + [0, 1, 1, 0, 0, 0, 0, 1]))

    def test_calibration_pattern_never_decodes_as_data(self):
        # Every pair repeats frame A of the IDLE message while frame_l is in
        # reset or calibrates. A receiver may see it at any of the 14 UI
        # offsets, and a slip of the divider may move the offset inside a
        # message.
        def decode(pairs):
            value = 0
            for bits in pairs:
                for bit in bits:
                    value = value << 1 | bit
            return value >> 124 == FRAME_DATA and crc_ok(value)

        repeated = [pair_bits(IDLE_MESSAGE, pair)[:7] * 6 for pair in range(9)]
        whole = [pair_bits(IDLE_MESSAGE, pair) * 3 for pair in range(9)]
        data_repeated = 0
        for before in range(14):
            for after in range(14):
                for cut in range(15):
                    pairs = [stream[before:before + cut] + stream[after + cut:after + 14] for stream in repeated]
                    data_repeated += decode(pairs)
        data_whole = [offset for offset in range(14) if decode([stream[offset:offset + 14] for stream in whole])]
        self.assertEqual(data_repeated, self.hand(0))
        self.assertEqual(data_whole, self.hand([1]))
