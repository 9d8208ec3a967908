MESSAGE_BITS = 126
MESSAGE_PAIRS = 9
FRAME_DATA = 0b10
FRAME_IDLE = 0b01
CRC_POLY = 0x07


def _byte_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) & 0xFF) ^ (CRC_POLY if crc & 0x80 else 0)
        table.append(crc)
    return table


CRC_TABLE = _byte_table()


def crc8(value, width, crc=0):
    """CRC-8 (0x07), no reflection, no final XOR, over width bits of value, MSB first."""
    if crc == 0:
        value &= (1 << width) - 1
        # Leading zero bits leave a zero register unchanged, so the value is taken a byte at a time
        for shift in range((width + 7) // 8 * 8 - 8, -8, -8):
            crc = CRC_TABLE[crc ^ ((value >> shift) & 0xFF)]
        return crc
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> i)) & 1
        crc = ((crc << 1) & 0xFF) ^ (CRC_POLY if feedback else 0)
    return crc


def crc8_bits(bits, crc=0):
    for bit in bits:
        feedback = ((crc >> 7) ^ bit) & 1
        crc = ((crc << 1) & 0xFF) ^ (CRC_POLY if feedback else 0)
    return crc


def _field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"message field {name} = {value} does not fit in {width} bits")
    return value


def candidate_field(winner):
    energy, cell = winner
    return (_field(energy, 8, "energy") << 14) | _field(cell, 14, "cell address")


def assemble(frame_code, bcid_byte, electron, photon, pi0, energy_sum, spd_count, lost_count, global_pi0=(0, 0)):
    body = _field(frame_code, 2, "frame code")
    body = (body << 8) | _field(bcid_byte, 8, "BCID")
    for winner in (electron, photon, pi0, global_pi0):
        body = (body << 22) | candidate_field(winner)
    body = (body << 12) | _field(energy_sum, 12, "energy sum")
    body = (body << 4) | _field(spd_count, 4, "SPD count")
    body = (body << 4) | _field(lost_count, 4, "lost count")
    return (body << 8) | crc8(body, MESSAGE_BITS - 8)


def data_message(bcid_byte, result):
    return assemble(FRAME_DATA, bcid_byte, result["electron"], result["photon"], result["pi0"],
                    result["energy_sum"], result["spd_count"], result["lost_count"])


IDLE_MESSAGE = assemble(FRAME_IDLE, 0, (0, 0), (0, 0), (0, 0), 0, 0, 0)


def disassemble(message):
    def winner(lsb):
        return ((message >> (lsb + 14)) & 0xFF, (message >> lsb) & 0x3FFF)

    return {
        "frame_code": (message >> 124) & 0x3,
        "bcid": (message >> 116) & 0xFF,
        "electron": winner(94),
        "photon": winner(72),
        "pi0": winner(50),
        "global_pi0": winner(28),
        "energy_sum": (message >> 16) & 0xFFF,
        "spd_count": (message >> 12) & 0xF,
        "lost_count": (message >> 8) & 0xF,
        "crc": message & 0xFF,
    }


def crc_ok(message):
    return crc8(message >> 8, MESSAGE_BITS - 8) == message & 0xFF


def pair_bits(message, pair):
    """The 14 bits of one output pair in sending order."""
    top = MESSAGE_BITS - 1 - 14 * pair
    return [(message >> (top - i)) & 1 for i in range(14)]


def to_hex(message):
    return f"{message:032x}"
