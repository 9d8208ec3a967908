import random

from .scenario import REGISTER_SETTLE, ScenarioError
from .selection import CLUSTER, MASKED, classify
from .words import NUM_LINKS, ORBIT, WORD_MASK, encode_word, idle_word

# REGISTERS
HIST_CTRL = 0x00140
HIST_CLEAR = 0x00141
HIST_BASE = 0x20000
HIST_STRIDE = 0x100
SPY_MODE = 0x00180
SPY_START = 0x00181
SPY_BCID = 0x00182
SPY_LINKS = 0x00183
SPY_BASE = 0x40000
SPY_STRIDE = 0x1000
OSPY_CTRL = 0x001C0
OSPY_START = 0x001C1
OSPY_BCID = 0x001C2
OSPY_BASE = 0x50000

MODE_LIVE, MODE_CAPTURE, MODE_PLAYBACK = 0, 1, 2
AT_BCID = 1 << 4
LOOP = 1 << 5
READ_CLEARS = 1 << 1
HIST_ENABLE = 1 << 0

SPY_ENTRIES = 2048
FLAG_BIT = 28
BIN_FULL = 0xFFFFFFFF
BINS = 256
# The clear sweep takes one free core cycle per bin, and every crossing has at least one
SWEEP_CROSSINGS = 256


class CellPlan:
    """Histogram, spy and output spy work of a scenario, once the model's reads are known.

    Every register line of these units is issued at its crossing and takes
    effect within REGISTER_SETTLE crossings. The model only emits exact
    expectations where that uncertainty cannot change the value, and refuses
    a scenario where it could.
    """

    def __init__(self, model):
        self.model = model
        self.plan = model.plan
        self.events = sorted(self.plan.cell_events, key=lambda event: event["at"])
        self.lines = []
        self.memory = [[None] * SPY_ENTRIES for _ in range(NUM_LINKS)]
        self.busy = []
        self.passes = []
        self.captures = []

    # SPY, BEFORE THE MESSAGES ARE FORMED
    def apply(self):
        playbacks = []
        for event in self.events:
            kind, at = event["do"], event["at"]
            if kind == "spy_capture":
                self._capture(event, at)
            elif kind == "spy_load":
                self._load(event, at)
            elif kind == "spy_read":
                self._spy_read(event, at)
            elif kind == "spy_playback":
                playbacks.append(self._playback(event, at))
            elif kind == "spy_stop":
                self._stop(playbacks, at)
            elif kind == "output_spy":
                self._output_spy_lines(event, at)
        for playback in playbacks:
            self._finish_playback(playback)

    def first_crossing(self, at, bcid):
        """First crossing with this BCID that is read after the start has surely been executed.

        A crossing is read floor(D/3) after it and its message handed off 4 crossings later, so
        the crossing of the same BCID an orbit before must lie that much ahead of the line.
        """
        earliest = at + REGISTER_SETTLE + 1
        first = earliest + (bcid - self.plan.bcid(earliest)) % ORBIT
        if first - ORBIT >= at - self.model.dmax - 6:
            raise ScenarioError(f"BCID {bcid} comes too soon after the start line at {at} to know which crossing "
                                f"is taken; start earlier")
        return first

    def _write(self, at, address, data):
        self.lines.append((at, f"{address:05x} {data & 0xFFFFFFFF:08x}"))

    def _read(self, at, address, value, mask=None):
        line = f"read {address:05x} {value & 0xFFFFFFFF:08x}"
        if mask is not None:
            line += f" {mask:08x}"
        self.lines.append((at, line))

    def _idle_between(self, at, what):
        for start, end, run in self.busy:
            if start <= at + REGISTER_SETTLE and at <= end:
                raise ScenarioError(f"{what} at {at} meets the {run} from {start} to {end}; move it")

    def _capture(self, event, at):
        bcid = int(event["bcid"])
        first = self.first_crossing(at, bcid)
        self._idle_between(at, "spy capture")
        self._write(at, SPY_MODE, MODE_CAPTURE | AT_BCID)
        self._write(at, SPY_BCID, bcid)
        self._write(at, SPY_START, 1)
        if first + SPY_ENTRIES > self.model.count:
            raise ScenarioError(f"the spy capture from {first} runs past the end of the run")
        for link in range(NUM_LINKS):
            for entry in range(SPY_ENTRIES):
                flag, word = self.model.reads[first + entry][link]
                if flag is None:
                    raise ScenarioError(f"link {link} may or may not be flagged at {first + entry}, inside the spy "
                                        f"capture; keep the capture away from resets and retraining")
                self.memory[link][entry] = word | (int(flag) << FLAG_BIT)
        done = first + SPY_ENTRIES + self.model.dmax + 2
        self.busy.append((at, done, "spy capture"))
        self.captures.append(first)

    def _load(self, event, at):
        self._idle_between(at, "spy pattern load")
        count = int(event.get("entries", SPY_ENTRIES))
        rng = random.Random(self.plan.scenario["seed"] * 7919 + at)
        for link in event["links"]:
            base = SPY_BASE + SPY_STRIDE * link
            for entry in range(count):
                value = pattern_entry(rng, self.plan, link)
                self.memory[link][entry] = value
                self._write(at, base + 2 * entry, value & 0xFFFFFFFF)
                self._write(at, base + 2 * entry + 1, value >> 32)

    def _spy_read(self, event, at):
        self._idle_between(at, "spy read")
        links = event.get("links", list(range(NUM_LINKS)))
        ranges = event.get("entries", [[0, SPY_ENTRIES]])
        for link in links:
            base = SPY_BASE + SPY_STRIDE * link
            for start, end in ranges:
                for entry in range(start, end):
                    value = self.memory[link][entry]
                    if value is None:
                        raise ScenarioError(f"spy entry {entry} of link {link} was neither captured nor loaded")
                    self._read(at, base + 2 * entry, value & 0xFFFFFFFF)
                    self._read(at, base + 2 * entry + 1, value >> 32)

    def _playback(self, event, at):
        self._idle_between(at, "spy playback")
        links = list(event["links"])
        bcid = int(event["bcid"])
        loop = bool(event.get("loop", False))
        mask = sum(1 << link for link in links)
        self._write(at, SPY_LINKS, mask)
        self._write(at, SPY_BCID, bcid)
        self._write(at, SPY_MODE, MODE_PLAYBACK | AT_BCID | (LOOP if loop else 0))
        self._write(at, SPY_START, 1)
        for link in links:
            if any(value is None for value in self.memory[link]):
                raise ScenarioError(f"playback on link {link} at {at} from a memory that is not fully known")
        first = self.first_crossing(at, bcid)
        playback = {"at": at, "first": first, "links": links, "loop": loop, "stop": None,
                    "pattern": {link: list(self.memory[link]) for link in links}}
        if not loop:
            self.busy.append((at, first + SPY_ENTRIES + self.model.dmax + 2, "spy playback"))
        else:
            self.busy.append((at, self.model.count, "looping spy playback"))
        return playback

    def _stop(self, playbacks, at):
        self._write(at, SPY_MODE, MODE_LIVE)
        looping = [playback for playback in playbacks if playback["loop"] and playback["stop"] is None]
        if not looping:
            raise ScenarioError(f"spy stop at {at} without a looping playback")
        playback = looping[-1]
        playback["stop"] = at
        self.busy = [item for item in self.busy if item[2] != "looping spy playback"]
        dmin, dmax = self.model.dmin, self.model.dmax
        start = playback["first"]
        while start < at + REGISTER_SETTLE + 1:
            if start + SPY_ENTRIES + dmax + 1 >= at - 1 and start + dmin <= at + REGISTER_SETTLE:
                raise ScenarioError(f"spy stop at {at} meets the pass from {start}; place it between two passes")
            start += ORBIT
        self.busy.append((playback["at"], at + REGISTER_SETTLE, "spy playback"))

    def _finish_playback(self, playback):
        starts = [playback["first"]]
        if playback["loop"]:
            end = playback["stop"] if playback["stop"] is not None else self.model.count
            while starts[-1] + ORBIT < end:
                starts.append(starts[-1] + ORBIT)
        reads = self.model.reads
        for start in starts:
            if start + SPY_ENTRIES > self.model.count:
                raise ScenarioError(f"the playback pass from {start} runs past the end of the run")
            self.passes.append((start, playback["links"]))
            for entry in range(SPY_ENTRIES):
                crossing = start + entry
                row = list(reads[crossing])
                for link in playback["links"]:
                    value = playback["pattern"][link][entry]
                    row[link] = (bool(value >> FLAG_BIT & 1), value & WORD_MASK)
                reads[crossing] = row

    # OUTPUT SPY
    def _output_spy_lines(self, event, at):
        bcid = int(event["bcid"])
        self._write(at, OSPY_CTRL, AT_BCID)
        self._write(at, OSPY_BCID, bcid)
        self._write(at, OSPY_START, 1)
        first = self.first_crossing(at, bcid)
        event["first"] = first
        self.output_spy = event

    def output_spy_reads(self):
        event = getattr(self, "output_spy", None)
        if event is None:
            return
        first, at = event["first"], int(self.plan._at(event["read_at"]))
        if at < first + SPY_ENTRIES + self.model.dmax + 8:
            raise ScenarioError(f"output spy read at {at} before its capture from {first} has ended")
        for start, end in event.get("read", [[0, SPY_ENTRIES]]):
            for index in range(start, end):
                messages, _ = self.model.messages(first + index)
                kind, _ = self.model.output_kind(first + index)
                if len(messages) != 1 or kind != "D":
                    raise ScenarioError(f"message {index} of the output spy (crossing {first + index}) is not fixed")
                for word in range(4):
                    self._read(at, OSPY_BASE + 4 * index + word, messages[0] >> (32 * word) & 0xFFFFFFFF)

    # HISTOGRAMS, AFTER THE PLAYBACK
    def histogram_lines(self):
        operations = [event for event in self.events if event["do"].startswith("histogram")]
        if not operations:
            return
        hits = self._hits()
        dmin, dmax = self.model.dmin, self.model.dmax
        read_clears = False
        state = {}
        pointer = {}
        for event in operations:
            kind, at = event["do"], event["at"]
            if kind == "histogram_ctrl":
                value = int(event["value"])
                if not value & HIST_ENABLE:
                    raise ScenarioError("the model keeps the histograms enabled")
                read_clears = bool(value & READ_CLEARS)
                self._write(at, HIST_CTRL, value)
                continue
            if kind == "histogram_clear":
                self._write(at, HIST_CLEAR, 1)
                window = (at - dmax - 1, at + REGISTER_SETTLE + SWEEP_CROSSINGS - dmin)
                targets = [(link, bin) for link in range(NUM_LINKS) for bin in range(BINS)]
            elif kind == "histogram_check":
                window = (at - dmax - 1, self.model.count)
                targets = [(link, bin) for link in event.get("links", range(NUM_LINKS)) for bin in range(BINS)]
            else:
                window = (at - dmax - 1, at + REGISTER_SETTLE - dmin)
                targets = [(int(event["link"]), self._bin(event, hits))]
            for target in targets:
                low, high = self._advance(hits.get(target, []), pointer, state, target, window[0])
                inside = self._inside(hits.get(target, []), pointer.get(target, 0), window)
                address = HIST_BASE + HIST_STRIDE * target[0] + target[1]
                if kind == "histogram_clear":
                    state[target], pointer[target] = (0, inside), pointer.get(target, 0) + inside
                elif kind == "histogram_write":
                    value = int(event["value"])
                    self._write(at, address, value)
                    state[target] = (value, min(value + inside, BIN_FULL))
                    pointer[target] = pointer.get(target, 0) + inside
                else:
                    if kind == "histogram_check" or event.get("check", True):
                        if inside or low != high:
                            raise ScenarioError(f"bin {target[1]} of link {target[0]} read at {at} is not fixed "
                                                f"(from {low} to {high + inside}); keep its cell quiet around it")
                        self._read(at, address, low)
                    else:
                        self._read(at, address, 0, mask=0)
                    if read_clears:
                        state[target] = (0, inside)
                        pointer[target] = pointer.get(target, 0) + inside

    def _bin(self, event, hits):
        value = event["bin"]
        if value == "hot":
            return self.plan.hot_address
        if value == "busiest":
            link = int(event["link"])
            later = {bin: sum(1 for crossing, _ in hits.get((link, bin), []) if crossing > event["at"])
                     for bin in range(BINS)}
            return max(range(BINS), key=lambda bin: (later[bin], -bin))
        return int(value)

    def _hits(self):
        """Crossings counted in each bin, with whether the count is certain."""
        hits = {}
        tables = self.model.tables
        for crossing, row in enumerate(self.model.reads):
            for link, (flag, word) in enumerate(row):
                if flag is True:
                    continue
                word_class, _ = classify(word, False, tables[link])
                if word_class not in (CLUSTER, MASKED):
                    continue
                hits.setdefault((link, (word >> 6) & 0xFF), []).append((crossing, flag is False))
        return hits

    @staticmethod
    def _advance(hits, pointer, state, target, before):
        """Counts made surely before an operation, added to the bin's range."""
        low, high = state.get(target, (0, None))
        index = pointer.get(target, 0)
        while index < len(hits) and hits[index][0] < before:
            if high is not None:
                high = min(high + 1, BIN_FULL)
                if hits[index][1]:
                    low = min(low + 1, BIN_FULL)
            index += 1
        pointer[target] = index
        if high is None:
            # Never cleared since power-on, so the bin holds the counts of training and commissioning
            low, high = 0, BIN_FULL
        state[target] = (low, high)
        return low, high

    @staticmethod
    def _inside(hits, index, window):
        """Counts that may fall before or after an operation."""
        possible = 0
        while index + possible < len(hits) and hits[index + possible][0] <= window[1]:
            possible += 1
        return possible


def pattern_entry(rng, plan, link):
    """One model-made spy entry: clusters on loaded, masked and unloaded cells, IDLE words and flagged words."""
    byte = rng.randrange(256)
    roll = rng.random()
    if roll < 0.1:
        word = encode_word(rng.randrange(256), rng.randrange(3), byte, rng.randrange(256), rng.randrange(2))
        return word | (1 << FLAG_BIT)
    if roll < 0.35:
        return idle_word(byte, plan.labels[link])
    energy = 255 if roll > 0.97 else rng.randint(0, 254)
    return encode_word(energy, rng.randrange(3), byte, rng.choice(plan.addresses[link]), rng.randrange(2))
