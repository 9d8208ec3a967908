import os

from handcheck import HandTestCase

from l0sel.board import BoardModel
from l0sel.scenario import Plan, ScenarioError, load
from l0sel.words import ORBIT

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")
SHORT = {"training": 400, "commission": 60}
ABORT_GAP_FIRST = 3445


BUILT = {}


def build(name, change=None):
    """Models of the unchanged cases are kept, so that each case is built once per process."""
    if change is None and name in BUILT:
        return BUILT[name]
    scenario = load(os.path.join(CASES, f"{name}.json"), SHORT)
    if change:
        change(scenario)
    plan = Plan(scenario)
    model = BoardModel(plan)
    model.cells.histogram_lines()
    model.cells.output_spy_reads()
    if change is None:
        BUILT[name] = plan, model, model.cells.lines
    return plan, model, model.cells.lines


def orbit_start(plan):
    return plan.body + (-plan.bcid(plan.body)) % ORBIT


def lines_at(lines, crossing):
    return [text for at, text in lines if at == crossing]


class HistogramTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan, cls.model, cls.lines = build("histogram_port")
        cls.check = {text.split()[1]: text.split()[2] for text in lines_at(cls.lines, cls.plan.body + 6100)}

    def test_every_bin_of_every_link_is_read_after_the_run(self):
        self.assertEqual(len(self.check), self.hand(14 * 256))

    def test_hot_bin_counts_every_crossing_outside_the_abort_gap(self):
        body = self.plan.body
        hits = sum(1 for crossing in range(body + 3300, body + 6000) if self.plan.bcid(crossing) < ABORT_GAP_FIRST)
        address = f"{0x20000 + 0x100 * 5 + self.plan.hot_address:05x}"
        self.assertEqual(int(self.check[address], 16), self.hand(hits))

    def test_bins_count_cluster_words_before_the_mask(self):
        body = self.plan.body
        written = [text.split()[0] for at, text in self.lines if at == body + 1500]
        saturated = int(written[0], 16) - 0x20000
        for link in (0, 7, 13):
            counts = [0] * 256
            for crossing in range(body + 800, body + 6000):
                word = self.plan.wire[link][crossing]
                if word >> 18 & 3 != 3:
                    counts[word >> 6 & 0xFF] += 1
            for bin, count in enumerate(counts):
                if 0x100 * link + bin == saturated:
                    continue
                with self.subTest(link=link, bin=bin):
                    self.assertEqual(int(self.check[f"{0x20000 + 0x100 * link + bin:05x}"], 16), self.hand(count))

    def test_written_bin_saturates(self):
        body = self.plan.body
        written = [text.split() for at, text in self.lines if at == body + 1500]
        self.assertEqual((written[0][1], self.check[written[0][0]]), self.hand(("fffffff0", "ffffffff")))

    def test_reads_in_quiet_stretches_are_exact_and_reads_in_traffic_compare_nothing(self):
        body = self.plan.body
        address = f"{0x20000 + 0x100 * 5 + self.plan.hot_address:05x}"
        self.assertEqual(lines_at(self.lines, body + 3210), self.hand([f"read {address} 00000000"]))
        self.assertEqual(lines_at(self.lines, body + 3500), self.hand([f"read {address} 00000000 00000000"]))

    def test_a_read_of_a_counting_bin_is_refused(self):
        def read_in_traffic(scenario):
            scenario["sizes"]["body"] = 1400
            scenario["events"] = [{"at": 200, "do": "idle_only", "length": 600},
                                  {"at": 300, "do": "histogram_clear"},
                                  {"at": 1000, "do": "histogram_read", "link": 5, "bin": "hot"}]
        with self.assertRaisesRegex(ScenarioError, "is not fixed"):
            build("histogram_port", read_in_traffic)
        self.assertEqual(self.hand(True), True)


class SpyTests(HandTestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan, cls.model, cls.lines = build("spy_port")
        cls.start = orbit_start(cls.plan)

    def test_capture_holds_the_words_from_the_bcid(self):
        first = self.start + 400
        reads = lines_at(self.lines, self.start + 2700)
        self.assertEqual(reads[:2], self.hand([f"read 40000 {self.plan.wire[0][first]:08x}", "read 40001 00000000"]))
        link13 = [text for text in reads if text.startswith("read 4dfff")]
        self.assertEqual(link13, self.hand(["read 4dfff 00000000"]))
        self.assertIn(f"read 4dffe {self.plan.wire[13][first + 2047]:08x}", reads)

    def test_playback_replaces_the_links_for_2048_crossings(self):
        captured = self.start + 400
        first = self.start + 2 * ORBIT + 2500
        reads = self.model.reads
        loaded = [int(text.split()[1], 16) for at, text in self.lines
                  if at == self.start + 2 * ORBIT and text.startswith("4200")]
        self.assertEqual(reads[first][2], self.hand((bool(loaded[0] >> 28 & 1), loaded[0] & 0xFFFFFFF)))
        self.assertEqual(reads[first + 100][2][1], self.hand(self.plan.wire[2][captured + 100]))
        self.assertEqual(reads[first + 2048][2][1], self.hand(self.plan.wire[2][first + 2048]))
        self.assertEqual(reads[first - 1][9][1], self.hand(self.plan.wire[9][first - 1]))

    def test_flagged_entries_count_as_lost(self):
        first = self.start + 2 * ORBIT + 2500
        for entry in range(64):
            flags = [self.model.reads[first + entry][link][0] for link in (2, 9)]
            messages, _ = self.model.messages(first + entry)
            with self.subTest(entry=entry):
                self.assertEqual(messages[0] >> 8 & 0xF, self.hand(sum(flags)))

    def test_loop_plays_once_an_orbit_until_stopped(self):
        first = self.start + 3 * ORBIT + 2600
        word = [self.model.reads[first + orbits * ORBIT][13][1] for orbits in range(3)]
        self.assertEqual(word, self.hand([self.plan.wire[13][self.start + 400]] * 2
                                         + [self.plan.wire[13][first + 2 * ORBIT]]))

    def test_output_spy_reads_the_messages_from_the_bcid(self):
        first = self.start + 5 * ORBIT + 2700
        reads = lines_at(self.lines, self.start + 6 * ORBIT + 1500)
        message = self.model.messages(first)[0][0]
        self.assertEqual(reads[:4], self.hand([f"read {0x50000 + word:05x} {message >> 32 * word & 0xFFFFFFFF:08x}"
                                               for word in range(4)]))
        self.assertEqual(len(reads), self.hand(32 * 4))

    def test_stop_during_a_pass_is_refused(self):
        def stop_in_pass(scenario):
            scenario["sizes"]["body"] = 3 * ORBIT
            scenario["events"] = [
                {"at": {"whole_orbit": 0, "bcid": 0}, "do": "spy_load", "links": [2], "entries": 2048},
                {"at": {"whole_orbit": 0, "bcid": 2000}, "do": "spy_playback", "links": [2], "bcid": 2600, "loop": True},
                {"at": {"whole_orbit": 1, "bcid": 200}, "do": "spy_stop"}]
        with self.assertRaisesRegex(ScenarioError, "meets the pass"):
            build("spy_port", stop_in_pass)
        self.assertEqual(self.hand(True), True)

    def test_capture_bcid_right_after_its_line_is_refused(self):
        def early_bcid(scenario):
            scenario["sizes"]["body"] = 2 * ORBIT
            scenario["events"] = [{"at": {"whole_orbit": 0, "bcid": 100}, "do": "spy_capture", "bcid": 110}]
        with self.assertRaisesRegex(ScenarioError, "comes too soon"):
            build("spy_port", early_bcid)
        self.assertEqual(self.hand(True), True)
