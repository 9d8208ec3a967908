import os

from handcheck import HandTestCase

from l0sel.board import BoardModel
from l0sel.scenario import Plan, load
from l0sel.ttc import CMD_L0_ACCEPT
from l0sel.words import ORBIT

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")
SHORT = {"training": 400, "commission": 60}
# Commissioning chooses READ_DELAY 23 in the testbench runs of the readout cases
READ_CROSSINGS = 7
LETTERS = {"event": "E", "marker": "M", "lost": "L", "unknown": "U"}


BUILT = {}


def case(name):
    """Each case is built once per process."""
    if name not in BUILT:
        plan = Plan(load(os.path.join(CASES, f"{name}.json"), SHORT))
        model = BoardModel(plan)
        BUILT[name] = plan, model, model.readout(READ_CROSSINGS)
    return BUILT[name]


def accepts(plan):
    return [crossing for crossing, command in enumerate(plan.ttc) if command & CMD_L0_ACCEPT]


def empty_word(byte):
    word = (3 << 18) | (byte >> 4) << 14 | (byte & 0xF) << 2
    return word | bin(word).count("1") & 1


class BurstCaseTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan, cls.model, cls.frames = case("burst")

    def test_first_burst_fills_the_derandomizer(self):
        # Event k of the burst leaves the queue with its IDLE word 19 (k + 1) crossings after the
        # first accept, and the queue holds 32 events.
        first = [frame for frame in self.frames if frame["first"] < self.plan.body + 1500]
        markers = [frame["number"] for frame in first if frame["kind"] == "marker"]
        self.assertEqual(markers, self.hand([33, 34, 35, 36, 37] + list(range(39, 57)) + [58, 59]))

    def test_refused_count_and_occupancy_in_the_event_after_the_first_refusals(self):
        event = [frame for frame in self.frames if frame["number"] == 38][0]
        control1 = event["words"][1]
        self.assertEqual(((control1 >> 8) & 0xFF, control1 & 0xFF), self.hand((32, 5)))

    def test_event_counter_reset_meets_an_accept(self):
        last = self.frames[-6:]
        self.assertEqual([frame["number"] for frame in last], self.hand([0, 1, 2, 3, 4, 5]))
        self.assertEqual(last[0]["words"][1] & 0xFF, self.hand(0))

    def test_every_frame_is_known(self):
        self.assertEqual({frame["kind"] for frame in self.frames}, self.hand({"event", "marker"}))


class DepthCaseTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan, cls.model, cls.frames = case("depth")

    def test_each_event_is_the_crossing_read_l0_depth_before_its_accept(self):
        body = self.plan.body
        schedule = [(body, 1), (body + 3000, 80), (body + 6000, 160), (body + 9000, 1), (body + 10500, 160)]
        expected = []
        for accept in accepts(self.plan):
            depth = [value for start, value in schedule if start <= accept][-1]
            expected.append((accept - depth - READ_CROSSINGS + self.plan.bcid0) % ORBIT)
        self.assertEqual([frame["bcid"] for frame in self.frames], self.hand(expected))

    def test_no_accept_while_the_depth_write_lands(self):
        body = self.plan.body
        near = [accept for accept in accepts(self.plan) for write in (3000, 6000, 9000)
                if body + write - 2 <= accept <= body + write + 14]
        self.assertEqual(near, self.hand([]))

    def test_register_lines(self):
        lines = [text for _, text in self.plan.regs if text.startswith("read")]
        self.assertEqual(lines[:3], self.hand(["read 00018 00000001", "read 00003 00000600 00000600",
                                               "readerr 000ff"]))


class ResetCaseTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan, cls.model, cls.frames = case("readout_reset")

    def test_frames_around_the_core_reset(self):
        # 34 of the 40 burst accepts are taken, event 10 is on the link when the reset comes,
        # and 11 to 13 may start within the 19 crossings the reset takes to arrive behind a bus
        # time-out, so they are unknown. 14 to 39 leave as markers, and the accepts every 30
        # crossings are refused until one selects a read whose target comes from the count after
        # the BC reset (an accept from BCID 161 of the next orbit on).
        pattern = "".join(LETTERS[frame["kind"]] for frame in self.frames)
        self.assertEqual(pattern, self.hand("E" * 10 + "L" * 4 + "M" * 107 + "U" + "E" * 68))
        self.assertEqual([frame["number"] for frame in self.frames], self.hand(list(range(190))))

    def test_queued_events_are_not_counted_as_refused(self):
        first_event = [frame for frame in self.frames if frame["kind"] == "event" and frame["number"] > 100][0]
        self.assertEqual(first_event["words"][1] & 0xFF, self.hand(87))


class EmptyLinksTests(HandTestCase):
    def test_crossings_with_every_link_empty_are_read_out(self):
        plan, model, frames = case("readout_short")
        quiet = range(plan.body + 3000, plan.body + 3400)
        empty = [frame for frame in frames if frame["kind"] == "event" and frame["crossing"] in quiet]
        self.assertEqual(len(empty) >= 12, self.hand(True))
        for frame in empty:
            byte = frame["bcid"] & 0xFF
            self.assertEqual((frame["words"][2], frame["words"][4:]), self.hand((0x5555555, [empty_word(byte)] * 14)))
