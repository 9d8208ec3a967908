# SIZES
NUM_LINKS = 14
LINKS_PER_SIDE = 7
ORBIT = 3564
ABORT_GAP = 119
WORD_BITS = 28
BUFFER_DEPTH = 16

# TYPE CODES
ELECTRON = 0
PHOTON = 1
PI0 = 2
IDLE = 3
CLUSTER_TYPES = (ELECTRON, PHOTON, PI0)

# Frame A of each pair in an alignment IDLE is the Barker-7 sequence or its complement
K_E = 0xE4
K_A = 0x1B

WORD_MASK = (1 << WORD_BITS) - 1


class WordError(ValueError):
    pass


def parity28(value):
    return bin(value & WORD_MASK).count("1") & 1


def bcid_byte(bcid):
    return bcid % ORBIT & 0xFF


def encode_word(energy, kind, bcid, address, spd=0, parity=None):
    for name, field, width in (("energy", energy, 8), ("type", kind, 2), ("BCID byte", bcid, 8),
                               ("address", address, 8), ("SPD", spd, 1)):
        if not 0 <= field < (1 << width):
            raise WordError(f"{name} {field} does not fit in {width} bits")
    word = (energy << 20) | (kind << 18) | ((bcid >> 4) << 14) | (address << 6) | ((bcid & 0xF) << 2) | (spd << 1)
    if parity is None:
        parity = parity28(word)
    return word | parity


def decode_word(word):
    if not 0 <= word <= WORD_MASK:
        raise WordError(f"word {word:#x} is wider than 28 bits")
    return {
        "energy": (word >> 20) & 0xFF,
        "type": (word >> 18) & 0x3,
        "bcid": (((word >> 14) & 0xF) << 4) | ((word >> 2) & 0xF),
        "address": (word >> 6) & 0xFF,
        "spd": (word >> 1) & 1,
        "parity": word & 1,
    }


def word_bcid(word):
    return (((word >> 14) & 0xF) << 4) | ((word >> 2) & 0xF)


def word_type(word):
    return (word >> 18) & 0x3


# IDLE WORDS
def alignment_idle(byte):
    return encode_word(K_E, IDLE, byte, K_A)


# Label IDLE fields: E = 11 L[7:5] 110 and A = 1 L[4:0] 00. The guard bits
# keep every label word off both alignment frames at every false slip.
LABEL_E_GUARD, LABEL_E_MASK = 0xC6, 0xC7
LABEL_A_GUARD, LABEL_A_MASK = 0x80, 0x83


def label_fields(label):
    if not 0 <= label < 0x100:
        raise WordError(f"label {label} does not fit in 8 bits")
    return LABEL_E_GUARD | (label >> 5) << 3, LABEL_A_GUARD | (label & 0x1F) << 2


def label_idle(byte, label):
    energy, address = label_fields(label)
    return encode_word(energy, IDLE, byte, address)


def word_label(word):
    fields = decode_word(word)
    return ((fields["energy"] >> 3) & 0x7) << 5 | (fields["address"] >> 2) & 0x1F


def idle_word(byte, label):
    """IDLE word of a front end: its kind follows the parity of its own BCID byte."""
    return alignment_idle(byte) if byte & 1 else label_idle(byte, label)


def cluster_word(energy, kind, byte, address, spd):
    if kind not in CLUSTER_TYPES:
        raise WordError(f"cluster type {kind} is not 0, 1 or 2")
    return encode_word(energy, kind, byte, address, spd)


def idle_content_ok(word):
    """Type check of a type-3 word: alignment on an odd byte, label on an even byte."""
    fields = decode_word(word)
    if fields["spd"]:
        return False
    if fields["bcid"] & 1:
        return fields["energy"] == K_E and fields["address"] == K_A
    return (fields["energy"] & LABEL_E_MASK) == LABEL_E_GUARD and (fields["address"] & LABEL_A_MASK) == LABEL_A_GUARD


def is_label_word(word):
    return word_type(word) == IDLE and not word_bcid(word) & 1 and idle_content_ok(word)


def is_alignment_word(word):
    return word_type(word) == IDLE and word_bcid(word) & 1 and idle_content_ok(word)


# ALIGNMENT FRAME MIMICS
def alignment_mimics(label, label_word=label_idle):
    """Places where an all-IDLE stream shows a pair's alignment frame at a false slip.

    Returns (pair, bit offset, BCID byte) for every 7-bit window that starts in
    the word of that byte, at an offset other than frame A of an alignment
    word, and equals the pair's alignment frame. Clusters are left out, since
    their fields are data. Labels and alignment words alternate, so one pass
    over the bytes of an orbit covers every neighbour.
    """
    frames = (K_E >> 1, K_A >> 1)
    found = []
    for byte in range(236):
        following = 0 if byte == 235 else byte + 1
        words = [alignment_idle(b) if b & 1 else label_word(b, label) for b in (byte, following)]
        for pair in (0, 1):
            shift = 14 if pair == 0 else 0
            stream = ((words[0] >> shift) & 0x3FFF) << 14 | (words[1] >> shift) & 0x3FFF
            for offset in range(1 if byte & 1 else 0, 14):
                if (stream >> (21 - offset)) & 0x7F == frames[pair]:
                    found.append((pair, offset, byte))
    return found


# READOUT WORDS
READOUT_IDLE = alignment_idle(0xFF)


def empty_word(byte):
    """Readout stand-in for a link without a cluster; type 3 with zero fields is no IDLE word."""
    return encode_word(0, IDLE, byte, 0)


# PAIR BIT ORDER
def word_bits(word):
    """The 28 bits of a word in the order they leave the pins: pair 0 then pair 1, MSB first."""
    return [(word >> (WORD_BITS - 1 - i)) & 1 for i in range(WORD_BITS)]


def pair_frames(word):
    """Frames A and B of pair 0 and pair 1, 7 bits each."""
    pair0 = (word >> 14) & 0x3FFF
    pair1 = word & 0x3FFF
    return (pair0 >> 7, pair0 & 0x7F), (pair1 >> 7, pair1 & 0x7F)


# PRBS-7
class Prbs7:
    """x^7 + x^6 + 1 generator, one bit per UI; the state is the last seven bits sent."""

    def __init__(self, state=0x7F):
        if not 0 < state < 0x80:
            raise ValueError("PRBS-7 state must be 7 bits and not zero")
        self.state = state

    def next_bit(self):
        bit = ((self.state >> 6) ^ (self.state >> 5)) & 1
        self.state = ((self.state << 1) | bit) & 0x7F
        return bit

    def bits(self, count):
        return [self.next_bit() for _ in range(count)]


def prbs_crossing_word(crossing):
    """The 28 bits sent in one crossing by a link in PRBS mode, read as a word.

    Both pairs send the same sequence, which starts in state 0x7F at crossing 0
    and advances 14 bits every crossing of the run.
    """
    generator = Prbs7()
    if crossing:
        skip = (14 * crossing) % 127
        generator.bits(skip)
    pair = 0
    for bit in generator.bits(14):
        pair = (pair << 1) | bit
    return (pair << 14) | pair


class PrbsChecker:
    """Checker of one pair, fed 7-bit frames.

    Unsynchronized, each frame predicts the next, and four consecutive nonzero
    frames that follow their prediction synchronize it. Synchronized, the
    prediction runs on its own and every differing bit is an error. Four
    consecutive frames with errors lose the sequence and their errors are
    dropped, which is why every count waits three frames before it is released.
    """

    SYNC_FRAMES = 4
    LOSS_FRAMES = 4

    def __init__(self):
        self.synced = False
        self.expected = None
        self.match_run = 0
        self.error_run = 0
        self.waiting = []
        self.errors = 0
        self.pending_bits = []

    @staticmethod
    def next_frame(frame):
        generator = Prbs7(frame) if frame else None
        if generator is None:
            return 0
        value = 0
        for bit in generator.bits(7):
            value = (value << 1) | bit
        return value

    def feed_frame(self, frame):
        """One frame, first bit in bit 6; returns the errors released so far."""
        if not self.synced:
            follows = self.expected == frame and frame != 0
            self.match_run = self.match_run + 1 if follows else 0
            self.synced = follows and self.match_run == self.SYNC_FRAMES
            self.expected = self.next_frame(frame)
            self._release(0)
            return self.errors
        wrong = bin(self.expected ^ frame).count("1")
        self.error_run = self.error_run + 1 if wrong else 0
        if self.error_run == self.LOSS_FRAMES:
            self.synced = False
            self.match_run = 0
            self.error_run = 0
            self.waiting = []
            self.expected = self.next_frame(frame)
            return self.errors
        self.expected = self.next_frame(self.expected)
        self._release(wrong)
        return self.errors

    def _release(self, count):
        self.waiting.append(count)
        if len(self.waiting) == self.LOSS_FRAMES:
            self.errors += self.waiting.pop(0)

    def stop(self):
        """Leaving PRBS mode: the waiting counts drain into the total."""
        self.errors += sum(self.waiting)
        self.waiting = []
        self.synced = False
        self.expected = None
        self.match_run = 0
        self.error_run = 0
        return self.errors

    def feed(self, bits):
        """Bits in the order received, taken as consecutive frames."""
        self.pending_bits.extend(bits)
        while len(self.pending_bits) >= 7:
            frame = 0
            for bit in self.pending_bits[:7]:
                frame = (frame << 1) | bit
            del self.pending_bits[:7]
            self.feed_frame(frame)
        return self.errors
