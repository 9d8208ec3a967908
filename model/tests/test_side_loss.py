import os

from handcheck import HandTestCase

from l0sel.board import BoardModel
from l0sel.message import disassemble
from l0sel.scenario import CALIBRATION_BOUND, Plan, ScenarioError, load
from l0sel.words import decode_word

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")
SHORT = {"training": 400, "commission": 60}
LEFT = range(0, 7)
RIGHT = range(7, 14)


def side_loss_plan(*events):
    scenario = load(os.path.join(CASES, "side_loss.json"), SHORT)
    scenario["events"] = list(events)
    return Plan(scenario)


def lost_counts(model, crossing):
    return sorted({disassemble(message)["lost_count"] for message in model.messages(crossing)[0]})


def flags(model, links, start, end):
    return {model.reads[crossing][link][0] for crossing in range(start, end) for link in links}


class PllUnlockTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan = side_loss_plan({"at": 200, "do": "pll_unlock", "domain": "frame_r", "length": 640})
        cls.model = BoardModel(cls.plan)
        cls.fault = cls.plan.pll_unlocks[0]

    def test_side_reads_all_as_before_or_all_flagged_while_its_status_falls(self):
        # Read delays of 0 to 21 crossings; the status falls within 4 crossings of the event
        start = self.fault["start"]
        self.assertEqual(lost_counts(self.model, start - 23), self.hand([0]))
        self.assertEqual(lost_counts(self.model, start - 22), self.hand([0, 7]))
        self.assertEqual(lost_counts(self.model, start + 3), self.hand([0, 7]))
        self.assertEqual(lost_counts(self.model, start + 4), self.hand([7]))

    def test_side_flagged_until_relock_and_calibration_and_other_side_exact(self):
        start, end = self.fault["start"], self.fault["end"]
        back = end + self.plan.pll_lock + CALIBRATION_BOUND
        self.assertEqual(flags(self.model, RIGHT, start + 4, back), self.hand({True}))
        self.assertEqual(flags(self.model, LEFT, start - 100, back + 100), self.hand({False}))

    def test_one_lock_loss_of_pll_r(self):
        ranges = self.model.global_counter_ranges(self.plan.crossings - 30)
        self.assertEqual(ranges["LOCK_LOSSES_R"], self.hand((1, 1)))


class ClockStopTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan = side_loss_plan({"at": 200, "do": "clock_stop", "domain": "frame_r", "length": 640})
        cls.model = BoardModel(cls.plan)
        cls.fault = cls.plan.clock_stops[0]

    def test_window_not_compared_until_the_status_falls(self):
        start = self.fault["start"]
        kinds = [self.model.output_kind(crossing)[0] for crossing in (start - 23, start - 22, start + 4, start + 5)]
        self.assertEqual(kinds, self.hand(["D", "X", "X", "D"]))

    def test_frozen_entries_match_the_target_again_but_read_flagged(self):
        start = self.fault["start"]
        stale = []
        for crossing in range(start + 200, start + 300):
            for link in RIGHT:
                flag, word = self.model.reads[crossing][link]
                if decode_word(word)["bcid"] == self.plan.bcid(crossing) & 0xFF:
                    stale.append(flag)
        self.assertEqual(len(stale) >= 7, self.hand(True))
        self.assertEqual(set(stale), self.hand({True}))

    def test_side_flagged_through_the_stop_and_the_hold_after_it(self):
        start, end = self.fault["start"], self.fault["end"]
        self.assertEqual(flags(self.model, RIGHT, start + 5, end + 24), self.hand({True}))
        self.assertEqual(flags(self.model, LEFT, start - 100, end + 100), self.hand({False}))

    def test_every_link_of_the_side_loses_its_lock_once(self):
        final = self.plan.crossings - 30
        ranges = {self.model.link_counter_range(link, "LOCK_LOSSES", final) for link in RIGHT}
        self.assertEqual(ranges, self.hand({(1, 1)}))

    def test_reads_before_the_status_falls_may_count_but_need_not(self):
        final = self.plan.crossings - 30
        lows = {self.model.link_counter_range(link, name, final)[0]
                for link in RIGHT for name in ("READ_MISMATCHES", "LAG_ERRORS")}
        self.assertEqual(lows, self.hand({0}))

    def test_stop_that_brings_back_the_bcid_bytes_is_refused(self):
        def accepted(length):
            try:
                side_loss_plan({"at": 200, "do": "clock_stop", "domain": "frame_r", "length": length})
            except ScenarioError:
                return False
            return True
        self.assertEqual((accepted(512), accepted(640)), self.hand((False, True)))


class HeldSideWithClustersTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan = side_loss_plan(
            {"at": 200, "do": "reset", "domain": "frame_r", "length": 640, "quiet_links": "release"},
            {"at": 6400, "do": "reset", "domain": "frame_l", "length": 640, "quiet_links": "release"})
        cls.model = BoardModel(cls.plan)

    def test_clusters_reach_the_buffers_up_to_the_hold(self):
        start = self.plan.resets[0]["start"]
        clusters = sum(decode_word(self.plan.wire[link][crossing])["type"] != 3
                       for link in RIGHT for crossing in range(start, start + 16))
        self.assertEqual(clusters > 16, self.hand(True))

    def test_edge_of_the_hold_not_compared_and_side_flagged_after_it(self):
        reset = self.plan.resets[0]
        start = reset["start"]
        self.assertEqual([self.model.output_kind(crossing)[0] for crossing in (start - 23, start - 22)],
                         self.hand(["D", "X"]))
        self.assertEqual(flags(self.model, RIGHT, start + 17, reset["end"]), self.hand({True}))

    def test_readout_known_while_frame_l_is_held(self):
        reset = self.plan.resets[1]
        records = [self.model._readout_record(crossing) for crossing in range(reset["start"] + 40, reset["end"])]
        self.assertEqual({record.get("unknown", False) for record in records}, self.hand({False}))
        self.assertEqual({record["classes"][link] for record in records for link in LEFT}, self.hand({3}))
