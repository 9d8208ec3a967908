import json
import os
import tempfile
import unittest

from handcheck import HandTestCase

from l0sel.board import BoardModel
from l0sel.message import IDLE_MESSAGE, crc_ok, data_message, disassemble
from l0sel.scenario import Plan, ScenarioError, load
from l0sel.selection import FLAGGED, classify, select
from l0sel.tbfiles import write_all
from l0sel.ttc import CMD_BC_RESET
from l0sel.words import ORBIT

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")
SHORT = {"training": 400, "commission": 60}


def short_plan(name, **sizes):
    return Plan(load(os.path.join(CASES, f"{name}.json"), dict(SHORT, **sizes)))


def read_expected(directory):
    lines = {}
    with open(os.path.join(directory, "expected.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            lines[int(fields[0])] = (fields[1], [int(value, 16) for value in fields[2:]])
    return lines


class SmokeTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.mkdtemp(prefix="l0sel_smoke_")
        cls.plan, cls.model, cls.kinds = write_all(load(os.path.join(CASES, "smoke.json"), SHORT), cls.directory)
        cls.expected = read_expected(cls.directory)

    def test_one_line_per_crossing(self):
        self.assertEqual(sorted(self.expected), list(range(self.plan.crossings)))
        with open(os.path.join(self.directory, "links.hex")) as handle:
            self.assertEqual(len(handle.readlines()), self.plan.crossings)
        with open(os.path.join(self.directory, "delays.txt")) as handle:
            self.assertEqual(len(handle.readlines()), self.hand(14))

    def test_data_messages_carry_the_ttc_bcid_and_a_good_crc(self):
        for crossing, (kind, messages) in self.expected.items():
            if kind == "D":
                fields = disassemble(messages[0])
                self.assertEqual(fields["frame_code"], self.hand(2))
                self.assertEqual(fields["bcid"], (crossing + self.plan.bcid0) % ORBIT & 0xFF)
                self.assertTrue(crc_ok(messages[0]))

    def test_body_is_all_data(self):
        body = [self.expected[crossing][0] for crossing in range(self.plan.body, self.plan.body + 300)]
        self.assertEqual(set(body), self.hand({"D"}))

    def test_hot_masked_cell_never_reaches_the_sum(self):
        for crossing in range(self.plan.body, self.plan.body + 300):
            word = self.plan.wire[3][crossing]
            if word >> 18 & 3 != 3:
                self.assertEqual(word >> 20, self.hand(255))
                classes = self.model.messages(crossing)[1]
                self.assertEqual(classes[3][0], self.hand(2))

    def test_ties_occur_and_go_to_the_lower_link(self):
        ties = 0
        for crossing in range(self.plan.body, self.plan.body + 300):
            _, classes = self.model.messages(crossing)
            fields = disassemble(self.expected[crossing][1][0])
            for kind, name in enumerate(("electron", "photon", "pi0")):
                best = [(candidate["energy"], -link, candidate["cell"]) for link, (word_class, candidate)
                        in enumerate(classes) if word_class == 0 and candidate["type"] == kind]
                if not best:
                    continue
                top = max(best)
                if [entry[0] for entry in best].count(top[0]) > 1 and top[0]:
                    ties += 1
                    lowest = min(-entry[1] for entry in best if entry[0] == top[0])
                    self.assertEqual(fields[name][1], classes[lowest][1]["cell"])
        self.assertEqual(ties > 5, self.hand(True))

    def test_body_messages_follow_from_the_words_on_the_wire(self):
        tables = self.model.tables
        differences = 0
        for crossing in range(self.plan.body, self.plan.body + 300):
            classes = [classify(self.plan.wire[link][crossing], False, tables[link]) for link in range(14)]
            byte = (crossing + self.plan.bcid0) % ORBIT & 0xFF
            differences += data_message(byte, select(classes)) != self.expected[crossing][1][0]
        self.assertEqual(differences, self.hand(0))

    def test_bc_reset_every_orbit(self):
        resets = [crossing for crossing, command in enumerate(self.plan.ttc) if command & CMD_BC_RESET]
        self.assertEqual({(crossing + self.plan.bcid0) % ORBIT for crossing in resets}, self.hand({3563}))

    def test_register_file_ends_training_with_wait_and_commission(self):
        with open(os.path.join(self.directory, "regs.txt")) as handle:
            lines = [line.split() for line in handle]
        self.assertEqual([line[1] for line in lines[-2:]], self.hand(["wait_lock", "commission"]))


class ErrorTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan = Plan(load(os.path.join(CASES, "errors.json"), {"commission": 60}))
        cls.model = BoardModel(cls.plan)

    def flagged(self, crossing):
        return [link for link, (word_class, _) in enumerate(self.model.messages(crossing)[1]) if word_class == FLAGGED]

    def test_single_word_errors_flag_one_crossing(self):
        for crossing, link, kind in self.plan.errors:
            with self.subTest(kind=kind, link=link):
                self.assertEqual(self.model.reads[crossing][link][0], self.hand(True))
                self.assertEqual(self.model.reads[crossing + 1][link][0], self.hand(False))

    def test_single_word_errors_are_counted_by_kind(self):
        end = self.plan.crossings - 30
        for crossing, link, kind in self.plan.errors:
            name = {"parity": "PARITY_ERRORS", "type": "TYPE_ERRORS", "bcid": "BCID_ERRORS"}[kind]
            with self.subTest(kind=kind, link=link):
                self.assertEqual(self.model.link_counter_range(link, name, end), self.hand((1, 1)))
                self.assertEqual(self.model.link_counter_range(link, "LOCK_LOSSES", end), self.hand((0, 0)))

    def test_bcid_offset_links_are_flagged(self):
        for link, start, offset in self.plan.offsets:
            with self.subTest(link=link, offset=offset):
                reads = [self.model.reads[crossing][link][0] for crossing in range(start, start + 6000)]
                self.assertEqual(set(reads), self.hand({True}))
                self.assertIn(self.model.reads[start - 20][link][0], (False, None))

    def test_dead_link_is_flagged_then_retrains_within_4096_crossings(self):
        link, start, end = self.plan.deaths[0]
        self.assertEqual(self.model.reads[start][link][0], self.hand(True))
        self.assertEqual({self.model.reads[crossing][link][0] for crossing in range(start, end)}, self.hand({True}))
        self.assertEqual(self.model.reads[end + 4095][link][0], self.hand(None))
        self.assertEqual(self.model.reads[end + 4096][link][0], self.hand(False))

    def test_prbs_link_never_reaches_a_message_and_its_errors_are_counted(self):
        prbs = self.plan.prbs[0]
        link = prbs["link"]
        reads = {self.model.reads[crossing][link][0] for crossing in range(prbs["start"] + 1, prbs["end"])}
        self.assertEqual(reads, self.hand({True}))
        self.assertEqual(self.model.link_counter_range(link, "PRBS_ERRORS", self.plan.crossings - 30),
                         self.hand((7, 7)))


class ResetTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.mkdtemp(prefix="l0sel_resets_")
        cls.plan, cls.model, _ = write_all(load(os.path.join(CASES, "resets.json"), SHORT), cls.directory)
        cls.expected = read_expected(cls.directory)

    def runs(self, start, end):
        kinds = []
        for crossing in range(start, end):
            kind = self.expected[crossing][0]
            if not kinds or kinds[-1] != kind:
                kinds.append(kind)
        return kinds

    def test_core_reset_sends_idle_until_a_bc_reset(self):
        reset = self.plan.resets[0]["start"]
        bc_reset = self.plan.bcr_crossings(reset, reset + ORBIT)[0]
        self.assertEqual(self.runs(reset - 100, bc_reset + 30), self.hand(["D", "X", "I", "X", "D"]))

    def test_idle_lines_carry_the_idle_message(self):
        messages = {messages[0] for kind, messages in self.expected.values() if kind == "I"}
        self.assertEqual(messages, self.hand({IDLE_MESSAGE}))

    def test_frame_r_reset_keeps_the_message_flowing(self):
        reset = [item for item in self.plan.resets if item["domain"] == "frame_r"][0]["start"]
        self.assertEqual(set(self.runs(reset - 100, reset + 200)) - {"D", "A"}, self.hand(set()))
        # The reset reaches frame_r within 18 crossings (13 of them for a RESET write behind a bus
        # time-out), and a word is written at least a crossing after its own crossing plus the link
        # skew, so from reset + 17 no word of the side is written.
        kind, messages = self.expected[reset + 17]
        self.assertEqual({disassemble(message)["lost_count"] for message in messages}, self.hand({7}))

    def test_frame_r_link_is_either_way_only_while_its_word_may_be_written(self):
        reset = [item for item in self.plan.resets if item["domain"] == "frame_r"][0]["start"]
        for link in range(7, 14):
            last = reset + 16 - self.plan.skew[link]
            with self.subTest(link=link):
                self.assertEqual((self.model.reads[last][link][0], self.model.reads[last + 1][link][0]),
                                 self.hand((None, True)))

    def test_frame_r_links_may_read_either_way_until_the_side_status_falls(self):
        # Read 7 crossings after its crossing, the crossing before the event may see either status
        reset = [item for item in self.plan.resets if item["domain"] == "frame_r"][0]["start"]
        kind, messages = self.expected[reset - 7]
        self.assertEqual(kind, self.hand("A"))
        self.assertEqual({disassemble(message)["lost_count"] for message in messages}, self.hand(set(range(8))))
        kind, messages = self.expected[reset - 24]
        self.assertEqual((kind, len(messages)), self.hand(("D", 1)))


class SnapshotSpacingTests(HandTestCase):
    def scenario(self, *offsets):
        scenario = load(os.path.join(CASES, "smoke.json"), SHORT)
        scenario["events"] = [{"at": offset, "do": "snapshot"} for offset in offsets]
        return scenario

    def accepted(self, spacing):
        try:
            Plan(self.scenario(100, 100 + spacing))
        except ScenarioError:
            return False
        return True

    def test_snapshots_closer_than_their_reads_are_refused(self):
        self.assertEqual((self.accepted(599), self.accepted(600)), self.hand((False, True)))

    def test_run_ends_after_the_reads_of_the_last_snapshot(self):
        plan = Plan(self.scenario(100, 700))
        final = plan.crossings - 30
        self.assertEqual(final - plan.snapshots[-1] >= 600, self.hand(True))


class LostCommandTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        # Full sizes, because the BC resets must fall clear of the return of ttc
        scenario = load(os.path.join(CASES, "ttc_loss_commands.json"))
        cls.plan = Plan(scenario)
        scenario["events"] = [event for event in scenario["events"] if event["do"] != "lost_commands"]
        cls.quiet_plan = Plan(scenario)

    def test_commands_reach_the_pins_only_inside_the_loss(self):
        loss = self.plan.ttc_losses[0]
        driven = [crossing for crossing in range(loss["start"], loss["end"]) if self.plan.ttc[crossing]]
        self.assertEqual(len(driven), self.hand(820))
        self.assertEqual(self.plan.ttc[:loss["start"]] == self.quiet_plan.ttc[:loss["start"]], self.hand(True))

    def test_readout_takes_none_of_them(self):
        frames = [(frame["number"], frame["kind"]) for frame in BoardModel(self.plan).readout(7)]
        quiet = [(frame["number"], frame["kind"]) for frame in BoardModel(self.quiet_plan).readout(7)]
        self.assertEqual((frames == quiet, len(frames)), self.hand((True, 60)))

    @staticmethod
    def refused(at):
        scenario = load(os.path.join(CASES, "ttc_loss_commands.json"))
        scenario["events"].append({"at": at, "do": "lost_commands", "commands": ["accept"]})
        try:
            Plan(scenario)
        except ScenarioError:
            return True
        return False

    def test_command_before_the_relock_on_osc_or_after_the_loss_is_refused(self):
        # The loss lasts from body + 1,400 to body + 3,000, and core may take 140 crossings from its start
        # (monitor, PLL C lock, phase calibration) to run on osc with a calibrated phase.
        self.assertEqual((self.refused(1500), self.refused(1600), self.refused(3000)), self.hand((True, False, True)))


class NoTablesTests(HandTestCase):
    def test_no_candidate_without_tables(self):
        plan = short_plan("no_tables")
        model = BoardModel(plan)
        for crossing in range(plan.body, plan.body + 200):
            fields = disassemble(model.messages(crossing)[0][0])
            self.assertEqual((fields["electron"], fields["photon"], fields["pi0"], fields["energy_sum"],
                              fields["spd_count"]), self.hand(((0, 0), (0, 0), (0, 0), 0, 0)))
        words = model.link_counter_range(0, "WORDS", plan.crossings - 30)
        self.assertEqual(words[0] > plan.body, self.hand(True))


class ScenarioFileTests(HandTestCase):
    def test_every_case_loads(self):
        names = sorted(name[:-5] for name in os.listdir(CASES) if name.endswith(".json"))
        self.assertEqual(names, self.hand(["burst", "core_scan_accepts", "depth", "errors", "eth_protocol", "first_accept_30_160",
                                        "first_accept_30_20", "first_accept_31_160", "first_accept_31_20",
                                        "first_accept_32_160", "first_accept_32_20", "first_accept_33_160",
                                        "first_accept_33_20", "histogram", "histogram_port",
                                        "latency_best", "latency_worst", "link_disable", "no_tables", "orbit",
                                        "phase_scan", "readout", "readout_reset", "readout_short", "registers",
                                        "resets", "side_loss", "side_scan", "smoke", "smoke_port", "spy", "spy_eth",
                                        "spy_full", "spy_port", "ttc_loss", "ttc_loss_commands"]))
        for name in names:
            with open(os.path.join(CASES, f"{name}.json")) as handle:
                self.assertIn("purpose", json.load(handle))


if __name__ == "__main__":
    unittest.main()
