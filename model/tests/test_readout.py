from handcheck import HandTestCase

from l0sel.readout import (Readout, decode_stream, event_crc_ok, event_words, header_word, is_header, marker_words,
                           used_depth)
from l0sel.selection import CLUSTER, FLAGGED, IDLE_CLASS, MASKED
from l0sel.words import READOUT_IDLE, cluster_word


def record(bcid=0x234, classes=None, words=None):
    return {"bcid": bcid, "classes": classes or [IDLE_CLASS] * 14, "words": words or [0] * 14,
            "energy_sum": 0, "spd_count": 0, "lost_count": 0}


def header_word_list(number):
    return [header_word(number, marker=True), READOUT_IDLE]


def run(unit, accepts, crossings, bc_resets=()):
    stream = []
    for crossing in range(crossings):
        stream.append(unit.step(record(bcid=crossing), crossing in accepts, crossing in bc_resets))
    return stream


def kind(frame):
    return "marker" if frame["marker"] else "cut" if frame["cut"] else "event"


class FrameTests(HandTestCase):
    def test_header_words(self):
        self.assertEqual(header_word(5), self.hand(0xC00000B))
        self.assertEqual(header_word(5, marker=True), self.hand(0xE00000A))
        self.assertEqual(is_header(READOUT_IDLE), self.hand(False))

    def test_event_with_all_links_empty(self):
        words = event_words(record(bcid=0x034), 7, 3, 0x1FE)
        self.assertEqual(words[4:], self.hand([0xCC011] * 14))
        self.assertEqual(words[1], self.hand((0x034 << 16) | (3 << 8) | 0xFE))
        frames = decode_stream([READOUT_IDLE] + words + [READOUT_IDLE])
        self.assertEqual((len(frames), frames[0]["number"], frames[0]["crc_ok"]), self.hand((1, 7, True)))

    def test_class_control_word(self):
        classes = [CLUSTER, IDLE_CLASS, MASKED, FLAGGED] + [IDLE_CLASS] * 10
        words = [cluster_word(9, 0, 0x10, 1, 0)] + [0] * 13
        control2 = event_words(record(bcid=0x10, classes=classes, words=words), 0, 1, 0)[2]
        self.assertEqual(control2, self.hand(0x55555E4))

    def test_cluster_words_pass_unchanged(self):
        word = cluster_word(200, 2, 0x10, 0x33, 1)
        body = event_words(record(bcid=0x10, classes=[CLUSTER] + [MASKED] * 13, words=[word] * 14), 0, 1, 0)
        self.assertEqual((body[4], body[5]), self.hand((word, 0xC4001)))

    def test_crc_covers_every_word(self):
        words = event_words(record(), 1, 1, 0)
        self.assertEqual(event_crc_ok(words), self.hand(True))
        words[10] ^= 1 << 13
        self.assertEqual(event_crc_ok(words), self.hand(False))


class DerandomizerTests(HandTestCase):
    def test_event_timing_on_the_link(self):
        stream = run(Readout(depth=4, l0_depth=1), {5}, 30)
        busy = [crossing for crossing, word in enumerate(stream) if word != READOUT_IDLE]
        self.assertEqual((busy[0], busy[-1], len(busy)), self.hand((6, 23, 18)))

    def test_refused_accept_leaves_a_marker(self):
        stream = run(Readout(depth=1, l0_depth=1), {5, 6, 24}, 70)
        frames = decode_stream(stream)
        self.assertEqual([(frame["marker"], frame["number"]) for frame in frames],
                         self.hand([(False, 0), (True, 1), (False, 2)]))
        self.assertEqual(frames[2]["refused"], self.hand(1))

    def test_queue_frees_its_place_in_the_idle_crossing(self):
        accepted = decode_stream(run(Readout(depth=1, l0_depth=1), {5, 24}, 70))
        refused = decode_stream(run(Readout(depth=1, l0_depth=1), {5, 23}, 70))
        self.assertEqual(([frame["marker"] for frame in accepted], [frame["marker"] for frame in refused]),
                         self.hand(([False, False], [False, True])))

    def test_occupancy_field(self):
        frames = decode_stream(run(Readout(depth=32, l0_depth=1), {5, 6, 7}, 120))
        self.assertEqual([frame["occupancy"] for frame in frames], self.hand([1, 2, 3]))

    def test_accepts_refused_after_core_reset_until_ring_rewritten(self):
        unit = Readout(depth=32, l0_depth=10)
        unit.core_reset()
        accepts = {3, 25, 30, 31, 32}
        frames = decode_stream(run(unit, accepts, 120, bc_resets={20}))
        # The accepts of 30 and 31 select the reads of 20 and 21, whose targets come from the count before the BC reset
        self.assertEqual([(frame["marker"], frame["number"]) for frame in frames],
                         self.hand([(True, 0), (True, 1), (True, 2), (True, 3), (False, 4)]))
        self.assertEqual(frames[4]["bcid"], self.hand(22))

    def test_accepts_refused_after_a_phase_loss_until_the_ring_is_rewritten(self):
        unit = Readout(depth=32, l0_depth=5)
        stream = []
        for crossing in range(120):
            stream.append(unit.step(record(bcid=crossing), crossing in {10, 40, 66, 67}, crossing == 60,
                                    calibrated=not 30 <= crossing < 35))
        # The local count stands in the gap, so the BC reset of 60 is c = 55 and 67 is c + L0_DEPTH + 2
        frames = decode_stream(stream)
        self.assertEqual([(kind(frame), frame["number"]) for frame in frames],
                         self.hand([("event", 0), ("marker", 1), ("marker", 2), ("event", 3)]))
        self.assertEqual((frames[0]["bcid"], frames[3]["bcid"]), self.hand((5, 62)))

    def test_phase_loss_pauses_the_event_being_sent_and_keeps_the_queued_ones(self):
        # Four words of event 0 leave before the gap and 14 after it, then its IDLE
        unit = Readout(depth=32, l0_depth=1)
        stream = [unit.step(record(bcid=crossing), crossing in (10, 11), calibrated=not 15 <= crossing < 2015)
                  for crossing in range(2100)]
        frames = decode_stream(stream)
        self.assertEqual([(kind(frame), frame["number"]) for frame in frames], self.hand([("cut", 0), ("event", 1)]))
        self.assertEqual((frames[1]["bcid"], frames[1]["start"]), self.hand((10, 2030)))

    def test_queued_events_become_markers_at_core_reset(self):
        unit = Readout(depth=32, l0_depth=1)
        stream = [unit.step(record(), crossing in (2, 3)) for crossing in range(5)]
        unit.core_reset(held=24)
        stream += [unit.step(record()) for _ in range(40)]
        frames = decode_stream(stream)
        self.assertEqual([(kind(frame), frame["number"]) for frame in frames],
                         self.hand([("cut", 0), ("marker", 1)]))
        self.assertEqual((len(frames[0]["words"]), frames[1]["start"]), self.hand((2, 29)))

    def test_event_counter_reset_clears_the_refused_count(self):
        unit = Readout(depth=1, l0_depth=1)
        stream = run(unit, {5, 6}, 30)
        stream += [unit.step(record(bcid=0x100 + crossing), crossing == 2, ec_reset=crossing == 2)
                   for crossing in range(30)]
        frames = decode_stream(stream)
        # The accept in the crossing of the EC reset takes number 0
        self.assertEqual([(kind(frame), frame["number"]) for frame in frames],
                         self.hand([("event", 0), ("marker", 1), ("event", 0)]))
        self.assertEqual((frames[0]["refused"], frames[2]["refused"], frames[2]["bcid"]), self.hand((0, 0, 0x101)))

    def test_burst_fills_the_derandomizer(self):
        unit = Readout(depth=32, l0_depth=1)
        frames = decode_stream(run(unit, set(range(10, 60)), 1100))
        markers = [frame["number"] for frame in frames if frame["marker"]]
        self.assertEqual(markers, self.hand([33, 34, 35, 36, 37] + list(range(39, 50))))
        self.assertEqual((frames[38]["refused"], frames[38]["occupancy"], frames[32]["occupancy"]),
                         self.hand((5, 32, 32)))
        self.assertEqual([frame["number"] for frame in frames], self.hand(list(range(50))))

    def test_depth_change_applies_from_the_next_crossing(self):
        unit = Readout(depth=32, l0_depth=1)
        stream = run(unit, {50}, 100)
        unit.set_l0_depth(80)
        stream += [unit.step(record(bcid=100 + crossing), crossing in (0, 1)) for crossing in range(100)]
        self.assertEqual([frame["bcid"] for frame in decode_stream(stream)], self.hand([49, 99, 21]))

    def test_depth_increase_after_core_reset_refuses_crossings_before_the_bc_reset(self):
        frames = []
        for new_depth in (None, 30):
            unit = Readout(depth=32, l0_depth=10)
            unit.core_reset()
            stream = run(unit, {}, 40, bc_resets={20})
            if new_depth:
                unit.set_l0_depth(new_depth)
            stream += [unit.step(record(bcid=40 + crossing), crossing == 5) for crossing in range(40)]
            frames.append(kind(decode_stream(stream)[0]))
        self.assertEqual(frames, self.hand(["event", "marker"]))

    def test_depth_register_values(self):
        self.assertEqual([used_depth(value) for value in (0, 1, 80, 160, 161, 255)],
                         self.hand([1, 1, 80, 160, 160, 160]))

    def test_readout_idle_ends_a_cut_frame(self):
        words = event_words(record(), 4, 1, 0)
        frames = decode_stream(words[:6] + [READOUT_IDLE] * 3 + header_word_list(5))
        self.assertEqual([(kind(frame), frame["number"]) for frame in frames],
                         self.hand([("cut", 4), ("marker", 5)]))
        self.assertEqual(len(frames[0]["words"]), self.hand(6))

    def test_control_word_2_may_equal_the_readout_idle(self):
        classes = [(READOUT_IDLE >> (2 * link)) & 3 for link in range(14)]
        words = event_words(record(classes=classes, words=[cluster_word(7, 1, 0x34, 2, 0)] * 14), 9, 1, 0)
        frames = decode_stream(words + [READOUT_IDLE])
        self.assertEqual((words[2], kind(frames[0]), frames[0]["crc_ok"]), self.hand((0xE4FC6FC, "event", True)))
        cut = decode_stream(words[:2] + [READOUT_IDLE] * 4)
        self.assertEqual((kind(cut[0]), len(cut[0]["words"])), self.hand(("cut", 2)))

    def test_event_counter_reset(self):
        unit = Readout(depth=32, l0_depth=1)
        stream = run(unit, {2}, 25)
        unit.ec_reset()
        stream += [unit.step(record(), crossing == 0) for crossing in range(25)]
        self.assertEqual([frame["number"] for frame in decode_stream(stream)], self.hand([0, 0]))


class CoreResetNumberingTests(HandTestCase):
    def test_accept_in_every_crossing_of_a_core_reset_is_numbered(self):
        unit = Readout(depth=32, l0_depth=1)
        stream = [unit.step(record(), crossing in (5, 6)) for crossing in range(10)]
        unit.core_reset(held=16)
        stream += [unit.step(record(), True) for _ in range(20)]
        stream += [unit.step(record()) for _ in range(90)]
        frames = decode_stream(stream)
        # Event 0 is cut, queued event 1 leaves as a marker, and accepts 2 to 21 are refused
        self.assertEqual([(kind(frame), frame["number"]) for frame in frames[:3]],
                         self.hand([("cut", 0), ("marker", 1), ("marker", 2)]))
        self.assertEqual([frame["number"] for frame in frames], self.hand(list(range(22))))
        self.assertEqual((unit.event_counter, unit.refused, frames[1]["start"]), self.hand((22, 20, 26)))

    def test_event_counter_reset_inside_a_core_reset_is_taken(self):
        unit = Readout(depth=32, l0_depth=1)
        stream = [unit.step(record(), crossing == 2) for crossing in range(25)]
        unit.core_reset(held=16)
        stream += [unit.step(record(), crossing in (3, 9), ec_reset=crossing == 5) for crossing in range(40)]
        frames = decode_stream(stream)
        self.assertEqual([(kind(frame), frame["number"]) for frame in frames],
                         self.hand([("event", 0), ("marker", 1), ("marker", 0)]))
        self.assertEqual((unit.event_counter, unit.refused, unit.numbers_doubtful), self.hand((1, 1, False)))

    def test_blind_crossings_take_no_command_and_put_the_numbers_in_doubt(self):
        unit = Readout(depth=32, l0_depth=1)
        unit.step(record(), ec_reset=True)
        certain = unit.numbers_doubtful
        unit.core_reset(held=24, blind=24)
        stream = [unit.step(record(), True, ec_reset=crossing == 3) for crossing in range(24)]
        self.assertEqual((certain, unit.numbers_doubtful, unit.event_counter, stream.count(READOUT_IDLE)),
                         self.hand((False, True, 0, 24)))
        unit.step(record(), ec_reset=True)
        self.assertEqual(unit.numbers_doubtful, self.hand(False))

    def test_register_reset_leaves_the_numbers_certain(self):
        unit = Readout(depth=32, l0_depth=1)
        unit.step(record(), ec_reset=True)
        unit.core_reset(held=16)
        for crossing in range(30):
            unit.step(record(), crossing % 4 == 0)
        self.assertEqual((unit.numbers_doubtful, unit.event_counter), self.hand((False, 8)))

    def test_power_on_puts_the_numbers_in_doubt(self):
        self.assertEqual(Readout().numbers_doubtful, self.hand(True))


class QueueBoundTests(HandTestCase):
    def test_back_to_back_accepts_lose_markers_at_128_items(self):
        # After 136 accepts 8 events have started and 128 items wait. From then on only the
        # accept in the crossing where an event starts finds a place: 9 events start in the
        # remaining 184 crossings, so 175 markers are lost.
        unit = Readout(depth=32, l0_depth=1)
        stream = [unit.step(record(), 10 <= crossing < 330) for crossing in range(8000)]
        frames = decode_stream(stream)
        numbers = [frame["number"] for frame in frames]
        missing = [number for number in range(320) if number not in numbers]
        self.assertEqual((unit.lost, len(frames), missing[0]), self.hand((175, 145, 136)))
        # 32 events fill the derandomizer, 7 more enter as events finish before the queue is
        # full, and each of the 9 later starts lets one event in.
        self.assertEqual((unit.event_counter, unit.refused), self.hand((320, 320 - 48)))

    def test_queue_never_holds_more_than_128_items(self):
        unit = Readout(depth=32, l0_depth=1)
        largest = 0
        for crossing in range(400):
            unit.step(record(), True)
            largest = max(largest, len(unit.queue))
        self.assertEqual(largest, self.hand(128))


def framing_stream():
    """Events at BCIDs above 3,072 with link 13 flagged, one whose control word 2 equals the readout IDLE."""
    flagged = [IDLE_CLASS] * 13 + [FLAGGED]
    idle_classes = [(READOUT_IDLE >> (2 * link)) & 3 for link in range(14)]
    stream = [READOUT_IDLE] * 3
    truth = []

    def add(words):
        truth.append((len(stream), "marker" if len(words) == 2 else "event", (words[0] >> 1) & 0xFFFFFF))
        stream.extend(words)

    add(event_words(record(bcid=3100, classes=flagged), 917887, 3, 0) + [READOUT_IDLE])
    add(marker_words(917888))
    for spd in range(16):
        # Control word 3 after the IDLE-like control word 2 then looks like an event header
        special = dict(record(bcid=3300, classes=idle_classes), energy_sum=0xD00, spd_count=spd)
        words = event_words(special, 917889, 1, 1)
        if is_header(words[3]) and not (words[3] >> 25) & 1:
            break
    add(words + [READOUT_IDLE])
    # A readout IDLE also closes the 18 words from control word 3, so only the CRC-8 rejects them
    stream.extend([READOUT_IDLE] * 3)
    for number, bcid in ((917890, 3500), (917892, 3563)):
        add(event_words(record(bcid=bcid, classes=flagged, words=[0] * 14), number, 2, 1) + [READOUT_IDLE])
        add(marker_words(number + 1))
    stream.extend([READOUT_IDLE] * 4)
    return stream, truth, words


class FramingTests(HandTestCase):
    def test_control_word_1_above_bcid_3072_looks_like_a_header(self):
        words = event_words(record(bcid=3100, classes=[IDLE_CLASS] * 13 + [FLAGGED]), 917887, 3, 0)
        self.assertEqual((words[1], is_header(words[1])), self.hand((0xC1C0300, True)))

    def test_receiver_starting_at_every_word_frames_the_next_events(self):
        stream, truth, special = framing_stream()
        self.assertEqual((is_header(special[3]), special[2] == READOUT_IDLE), self.hand((True, True)))
        misses = []
        for start in range(len(stream)):
            frames = decode_stream(stream[start:], synced=False)
            kept = [(frame["start"] + start, kind(frame), frame["number"]) for frame in frames if not frame["cut"]]
            wanted = [item for item in truth if item[0] - 1 >= start]
            if kept != wanted:
                misses.append(start)
        self.assertEqual(len(misses), self.hand(0), f"starts framed wrongly: {misses}")
        self.assertEqual(len(truth), self.hand(7))

    def test_false_candidate_after_idle_control_word_is_rejected_by_its_crc(self):
        stream, truth, _ = framing_stream()
        header = truth[2][0]
        frames = decode_stream(stream[header:], synced=False)
        self.assertEqual([(kind(frame), frame["start"] + header) for frame in frames][:2],
                         self.hand([("cut", header + 3), ("event", truth[3][0])]))
