import os

from handcheck import HandTestCase

from l0sel.board import BoardModel
from l0sel.scenario import (CORE_RESET_SPREAD, FRAME_RESET_DELAY, REGISTER_SETTLE, RESET_WRITE, Plan, load)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")
SHORT = {"training": 400, "commission": 60}
UNOWNED_ADDRESS = 0x00300


class ResetWriteTests(HandTestCase):
    def test_reset_write_waits_for_a_time_out_ahead(self):
        # The event's own crossing (3 cycles), a transfer ahead to an address no node answers
        # (32 cycles), the next cycle, and the write taken at the edge that ends its cycle 3
        worst_cycles = 3 + 32 + 1 + 4
        self.assertEqual(worst_cycles, self.hand(40))
        self.assertLessEqual(worst_cycles, 3 * (1 + RESET_WRITE))
        self.assertEqual((RESET_WRITE, FRAME_RESET_DELAY, CORE_RESET_SPREAD), self.hand((13, 18, 19)))

    def test_depth_write_lands_within_the_same_bound(self):
        self.assertEqual(REGISTER_SETTLE, self.hand(13))

    def test_resets_case_with_an_unanswered_read_at_every_reset(self):
        scenario = load(os.path.join(CASES, "resets.json"), SHORT)
        resets = [event for event in scenario["events"] if event["do"] == "reset"]
        scenario["events"] += [{"at": event["at"], "do": "readerr", "address": UNOWNED_ADDRESS} for event in resets]
        plan = Plan(scenario)
        BoardModel(plan)
        starts = sorted(reset["start"] for reset in plan.resets)
        reads = sorted(at for at, line in plan.regs if line == f"readerr {UNOWNED_ADDRESS:05x}")
        self.assertEqual(len(reads), self.hand(3))
        self.assertEqual(reads, starts)
