from collections import deque

from .message import crc8_bits
from .selection import CLUSTER
from .words import NUM_LINKS, READOUT_IDLE, WORD_BITS, empty_word, parity28

RING_ENTRIES = 1024
DERANDOMIZER_DEPTH = 32
QUEUE_ITEMS = 128
EVENT_WORDS = 18
EVENT_CROSSINGS = 19
MAX_L0_DEPTH = 160
EVENT_NUMBER_MASK = (1 << 24) - 1


# READOUT WORDS
def header_word(event_number, marker=False):
    body = (0b11 << 26) | (int(marker) << 25) | ((event_number & EVENT_NUMBER_MASK) << 1)
    return body | (parity28(body) ^ 1)


def is_header(word):
    return (word >> 26) == 0b11 and parity28(word) == 1


def event_words(record, event_number, occupancy, refused):
    """The 18 words of one event.

    record holds the crossing's 12-bit BCID, the class and word of each link,
    and the message's energy sum, SPD count and lost count. The CRC-8 of
    control word 3 covers the 18 words in sending order without its own 8 bits.
    """
    classes = record["classes"]
    if len(classes) != NUM_LINKS:
        raise ValueError("an event has 14 links")
    bcid = record["bcid"]
    control1 = ((bcid & 0xFFF) << 16) | ((occupancy & 0xFF) << 8) | (refused & 0xFF)
    control2 = 0
    for link, word_class in enumerate(classes):
        control2 |= word_class << (2 * link)
    clusters = [word if word_class == CLUSTER else empty_word(bcid & 0xFF)
                for word_class, word in zip(classes, record["words"])]
    control3_top = ((record["energy_sum"] & 0xFFF) << 8) | ((record["spd_count"] & 0xF) << 4) | (record["lost_count"] & 0xF)
    header = header_word(event_number)
    bits = []
    for word in (header, control1, control2):
        bits += _bits(word, WORD_BITS)
    bits += _bits(control3_top, 20)
    for word in clusters:
        bits += _bits(word, WORD_BITS)
    crc = crc8_bits(bits)
    return [header, control1, control2, (control3_top << 8) | crc] + clusters


def _bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def event_crc_ok(words):
    bits = []
    for word in words[:3]:
        bits += _bits(word, WORD_BITS)
    bits += _bits(words[3] >> 8, 20)
    for word in words[4:]:
        bits += _bits(word, WORD_BITS)
    return crc8_bits(bits) == words[3] & 0xFF


def marker_words(event_number):
    return [header_word(event_number, marker=True), READOUT_IDLE]


def decode_stream(words, synced=True):
    """Frames of a readout word stream, as a receiver finds them.

    A header is a candidate only right after a readout IDLE word. A marker is
    kept when a readout IDLE follows it, and an event when its 18 words pass
    the CRC-8 and a readout IDLE follows them. A candidate that fails is
    reported as cut and the search goes on from the word after it. With
    synced set the stream starts at a frame boundary, as after power-on.
    """
    frames = []
    index = 0
    after_idle = synced
    while index < len(words):
        word = words[index]
        if word == READOUT_IDLE:
            after_idle = True
            index += 1
            continue
        if not after_idle or not is_header(word):
            after_idle = False
            index += 1
            continue
        after_idle = False
        number = (word >> 1) & EVENT_NUMBER_MASK
        if (word >> 25) & 1:
            if index + 1 < len(words) and words[index + 1] == READOUT_IDLE:
                frames.append({"marker": True, "cut": False, "number": number, "start": index})
            else:
                frames.append({"marker": True, "cut": True, "number": number, "start": index, "words": [word]})
            index += 1
            continue
        body = words[index:index + EVENT_WORDS]
        closed = index + EVENT_WORDS < len(words) and words[index + EVENT_WORDS] == READOUT_IDLE
        if len(body) < EVENT_WORDS or not closed or not event_crc_ok(body):
            frames.append({"marker": False, "cut": True, "number": number, "start": index,
                           "words": _cut_words(body)})
            index += 1
            continue
        control1, control2, control3 = body[1], body[2], body[3]
        frames.append({
            "marker": False,
            "cut": False,
            "number": number,
            "start": index,
            "bcid": control1 >> 16,
            "occupancy": (control1 >> 8) & 0xFF,
            "refused": control1 & 0xFF,
            "classes": [(control2 >> (2 * link)) & 3 for link in range(NUM_LINKS)],
            "energy_sum": control3 >> 16,
            "spd_count": (control3 >> 12) & 0xF,
            "lost_count": (control3 >> 8) & 0xF,
            "crc_ok": True,
            "clusters": body[4:],
            "words": body,
        })
        index += EVENT_WORDS
    return frames


def _cut_words(body):
    """The words of a failed candidate up to the first readout IDLE."""
    for position, word in enumerate(body):
        if word == READOUT_IDLE:
            return body[:position]
    return body


# L0 BUFFER, DERANDOMIZER AND SERIALIZER
class Readout:
    """Ring, derandomizer and readout serializer, stepped once a crossing.

    An accept in crossing u is judged after the serializer's step of u: the
    event that sends its IDLE word in u has already left the queue. An event
    accepted into an empty queue starts in u + 1, sends 18 words and one
    readout IDLE, and the next event starts right after. A refused accept
    leaves a marker behind the newest queued item, or at once when the queue
    is empty. An accept that finds 128 items waiting is refused and its
    marker is lost.
    """

    def __init__(self, depth=DERANDOMIZER_DEPTH, l0_depth=MAX_L0_DEPTH):
        self.depth = depth
        self.l0_depth = used_depth(l0_depth)
        self.pending_depth = None
        self.ring = {}
        self.queue = deque()
        self.sending = deque()
        self.events_queued = 0
        self.sending_event = False
        self.event_counter = 0
        self.refused = 0
        self.lost = 0
        self.numbers_doubtful = True
        self.crossing = 0
        self.bcr_seen = True
        self.valid_after = None
        self.held = 0
        self.blind = 0
        self.selected = {}

    def core_reset(self, held=0, blind=0):
        """Queued events leave as markers, so numbering stays aligned, and the event being sent is cut.

        For held crossings afterwards the unit sends readout IDLE words and
        ignores BC resets. It still takes accepts, which are refused with
        their markers, and event-counter resets. In the first blind of them
        no command is seen at all (PLL C relock, ttc loss), and the event
        numbers are in doubt until the next event-counter reset.
        """
        for item in self.queue:
            if item[0] == "event":
                item[:] = ["marker", item[1]]
        self.events_queued = 0
        self.sending.clear()
        self.sending_event = False
        self.ring.clear()
        self.bcr_seen = False
        self.valid_after = None
        self.held = max(held, blind)
        self.blind = blind

    def doubt_numbers(self):
        """A crossing in which accepts may have gone unseen without a reset, such as a ttc loss."""
        self.numbers_doubtful = True

    def ec_reset(self):
        self.event_counter = 0
        self.refused = 0
        self.numbers_doubtful = False

    def set_l0_depth(self, value):
        """A register write; accepts use the new depth from the next crossing on."""
        self.pending_depth = used_depth(value)

    def step(self, record=None, accept=False, bc_reset=False, ec_reset=False, calibrated=True):
        """One crossing: store the record read in it, send one word, take the commands.

        A crossing without a calibrated phase still sends its word, but it
        has no step. Nothing is read or taken, and the readiness waits for a
        BC reset as after a core reset.
        """
        held = self.held > 0
        blind = self.blind > 0
        self.held -= held
        self.blind -= blind

        if record is not None and not held and calibrated:
            self.ring[self.crossing % RING_ENTRIES] = (self.crossing, record)

        word = READOUT_IDLE if held else self._send()

        if not calibrated:
            self.numbers_doubtful = True
            self.bcr_seen = False
            self.valid_after = None
        elif blind:
            self.numbers_doubtful = True
        else:
            if ec_reset:
                self.ec_reset()
            if accept:
                self._accept()
            if bc_reset and not held and not self.bcr_seen:
                self.bcr_seen = True
                # The read of the next crossing still has its target from the old count
                self.valid_after = self.crossing + 1
        if self.pending_depth is not None:
            self.l0_depth, self.pending_depth = self.pending_depth, None
        self.crossing += 1
        return word

    def _send(self):
        if not self.sending:
            if not self.queue:
                return READOUT_IDLE
            kind, number, *rest = self.queue.popleft()
            if kind == "event":
                self.selected[self.crossing] = rest[1]
                self.sending.extend(rest[0])
                self.sending.append(READOUT_IDLE)
                self.sending_event = True
            else:
                self.sending.extend(marker_words(number))
                self.sending_event = False
        word = self.sending.popleft()
        if not self.sending and self.sending_event:
            self.events_queued -= 1
            self.sending_event = False
        return word

    def occupancy(self):
        """Events accepted and not yet sent to their readout IDLE word, the one being sent included."""
        return self.events_queued

    def ready(self, selected):
        """After a core reset or a phase loss only crossings read from the second crossing after the next BC reset are served."""
        if not self.bcr_seen:
            return False
        return self.valid_after is None or selected > self.valid_after

    def _accept(self):
        number = self.event_counter
        self.event_counter = (self.event_counter + 1) & 0xFFFFFFFF
        if len(self.queue) >= QUEUE_ITEMS:
            self.refused = (self.refused + 1) & 0xFFFFFFFF
            self.lost += 1
            return False
        selected = self.crossing - self.l0_depth
        stored = self.ring.get(selected % RING_ENTRIES)
        ready = self.ready(selected) and stored is not None and stored[0] == selected
        if not ready or self.occupancy() >= self.depth:
            self.refused = (self.refused + 1) & 0xFFFFFFFF
            self.queue.append(["marker", number])
            return False
        self.events_queued += 1
        occupancy = self.occupancy()
        record = stored[1]() if callable(stored[1]) else stored[1]
        words = event_words(record, number, occupancy, self.refused)
        self.queue.append(["event", number, words, selected])
        return True


def used_depth(value):
    """L0_DEPTH as the readout uses it: 0 counts as 1 and values above 160 as 160."""
    return min(max(int(value), 1), MAX_L0_DEPTH)
