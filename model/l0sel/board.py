import functools
import itertools

import numpy as np

from .message import IDLE_MESSAGE, data_message
from .readout import EVENT_WORDS, Readout, decode_stream
from .realign import RealignmentBuffer, SideStatus, read_status
from .receiver import (BcidSequence, LinkCounters, LockedReceiver, UnknownOrbitSequence, check_word)
from .scenario import (CALIBRATION_BOUND, CORE_RESET_PULSE, CORE_RESET_SPREAD, FRAME_RESET_DELAY, MAX_LATENCY,
                       MONITOR_DETECT, PHASE_CALIBRATION, REGISTER_SETTLE, SIDE_DOWN_BOUND, STOP_SIDE_DOWN,
                       TRAINING_BOUND, UNLOCK_SIDE_DOWN, WRITE_AFTER_WORD, ScenarioError)
from .selection import CLUSTER, FLAGGED, IDLE_CLASS, AddressTable, classify, select
from .spy import CellPlan
from .ttc import CMD_BC_RESET, CMD_EC_RESET, CMD_L0_ACCEPT
from .words import (BUFFER_DEPTH, LINKS_PER_SIDE, NUM_LINKS, ORBIT, PrbsChecker, is_alignment_word,
                    is_label_word, pair_frames, word_bcid, word_label)

READ_LAG = 7
MAX_ALTERNATIVES = 32
LINK_COUNTERS = LinkCounters.NAMES
CORE_COUNTERS = ("READ_MISMATCHES", "LAG_ERRORS")


class Window:
    def __init__(self, start, end, kind, reason, pins_only=False):
        self.start, self.end, self.kind, self.reason = start, end, kind, reason
        # Only the message pins are undefined, and core reads the crossing as usual.
        self.pins_only = pins_only


class LinkModel:
    """Receiver of one link on the crossing time line of its own words.

    States: train (flagged, no lock possible yet), maybe (trains on a clean
    stream and may lock at any crossing up to its bound), locked,
    label_error, prbs and reset (no buffer writes).
    """

    def __init__(self, link, plan, counters_lo, counters_hi, first_bound):
        self.link = link
        self.plan = plan
        self.state = "train"
        self.pending_bound = first_bound
        self.absolute_bound = True
        self.maybe_until = None
        self.slot = 0
        self.receiver = None
        self.label_run = 0
        self.lo = counters_lo
        self.hi = counters_hi

    def count(self, name, crossing, certain=True, amount=1):
        index = LINK_COUNTERS.index(name)
        self.hi[self.link, index, crossing] += amount
        if certain:
            self.lo[self.link, index, crossing] += amount

    def label(self, crossing):
        return (self.plan.bcid(crossing) + self.plan.offset[self.link][crossing]) % ORBIT

    def clean(self, crossing):
        """A word the receiver can train on: well formed, right label, BCID one past the last word."""
        item = self.plan.wire[self.link][crossing]
        if not isinstance(item, int):
            return False
        expected = self.label(crossing)
        if crossing and (self.label(crossing - 1) + 1) % ORBIT != expected:
            return False
        sequence = BcidSequence(0, True, (expected - 1) % ORBIT)
        failures, label_error, _ = check_word(item, sequence, self.plan.labels[self.link])
        return not failures and not label_error

    def _leave(self, crossing, state):
        if self.state == "prbs":
            self._stop_prbs(crossing)
        if self.state == "locked":
            self.count("LOCK_LOSSES", crossing, certain=False)
        if self.state == "maybe":
            self.count("LOCK_LOSSES", crossing, certain=False)
        self.state = state
        self.receiver = None

    def step(self, crossing, forced=None, resume_bound=None):
        """Process the word of this crossing; returns (write, slot, good, word)."""
        plan = self.plan
        word = plan.wire_word(self.link, crossing)

        in_phase = self.label(crossing) & 0xFF
        if forced == "stopped":
            if self.state != "stopped":
                if self.state == "prbs":
                    raise ScenarioError(f"link {self.link} is in PRBS mode when its clock stops at {crossing}")
                self.stopped_state = self.state
                self.state = "stopped"
                self.receiver = None
            return False, 0, False, word, in_phase
        if self.state == "stopped":
            # Up to four failing words on the stale count end the lock, and the first may be
            # assembled from frames on both sides of the stop.
            if self.stopped_state in ("locked", "maybe", "label_error"):
                self.count("LOCK_LOSSES", crossing, certain=self.stopped_state == "locked")
                for name in ("PARITY_ERRORS", "TYPE_ERRORS", "BCID_ERRORS", "LABEL_ERRORS", "WORDS"):
                    self.count(name, crossing, certain=False, amount=4)
            self.state = "reset"
        if forced == "reset":
            if self.state != "reset":
                self._leave(crossing, "reset")
            return False, 0, False, word, in_phase
        if forced == "prbs":
            if self.state != "prbs":
                self._leave(crossing, "prbs")
                self.checkers = [PrbsChecker(), PrbsChecker()]
            self._check_prbs(crossing, word)
            self.slot = (self.slot + 1) % BUFFER_DEPTH
            return True, self.slot, False, word, in_phase
        if self.state == "prbs":
            self._stop_prbs(crossing)
        if self.state in ("reset", "prbs"):
            self.state = "train"
            self.pending_bound = resume_bound

        if self.state == "locked":
            good, slot, lost = self.receiver.feed(word)
            self.receiver_byte = self.receiver.sequence.byte
            self._merge_counters(crossing)
            self.slot = slot
            if lost:
                if self.receiver.last_label_error:
                    self.state = "label_error"
                    self.label_run = 0
                else:
                    self.state = "train"
                    self.receiver = None
                    self.pending_bound = None
            return True, slot, good, word, self.receiver_byte

        if self.state == "label_error":
            slot = self.receiver.feed_flagged(word)
            self._merge_counters(crossing)
            self.slot = slot
            if is_label_word(word):
                self.label_run = self.label_run + 1 if word_label(word) == plan.labels[self.link] else 0
                if self.label_run >= 4:
                    self.state = "locked"
                    self.receiver.relock()
            return True, slot, False, word, self.receiver.sequence.byte

        if self.state == "train":
            if not self.clean(crossing):
                self.slot = (self.slot + 1) % BUFFER_DEPTH
                return True, self.slot, False, word, in_phase
            self.state = "maybe"
            self.maybe_start = crossing
            if self.absolute_bound:
                self.maybe_until = max(self.pending_bound, crossing + 1)
            else:
                self.maybe_until = max(self.pending_bound or 0, crossing + TRAINING_BOUND)
            self.pending_bound = None
            self.absolute_bound = False
            self.alignment_words = 0
            self.maybe_words = 0
            self.wrapped = False

        if not self.clean(crossing):
            raise ScenarioError(f"link {self.link} may be training at crossing {crossing} but its stream is not "
                                f"clean there; keep such streams IDLE only")
        self.maybe_words += 1
        self.alignment_words += bool(is_alignment_word(word))
        label = self.label(crossing)
        if label == 0 and crossing > self.maybe_start:
            self.wrapped = True
        self.slot = label % BUFFER_DEPTH
        self.count("WORDS", crossing, certain=False)
        if crossing + 1 >= self.maybe_until:
            if 4 * self.alignment_words < self.maybe_words:
                raise ScenarioError(f"link {self.link} trains from {self.maybe_start} on a stream with fewer "
                                    f"than a quarter alignment IDLE words")
            sequence = UnknownOrbitSequence(label) if self.wrapped else BcidSequence(label & 0xFF)
            self.receiver = Receiver(plan.labels[self.link], sequence)
            self.state = "locked"
        return True, self.slot, None, word, label & 0xFF

    def _check_prbs(self, crossing, word):
        before = sum(checker.errors for checker in self.checkers)
        for checker, frames in zip(self.checkers, pair_frames(word)):
            for frame in frames:
                checker.feed_frame(frame)
        found = sum(checker.errors for checker in self.checkers) - before
        if found:
            self.count("PRBS_ERRORS", crossing, amount=found)

    def _stop_prbs(self, crossing):
        before = sum(checker.errors for checker in self.checkers)
        found = sum(checker.stop() for checker in self.checkers) - before
        if found:
            self.count("PRBS_ERRORS", crossing, amount=found)

    def _merge_counters(self, crossing):
        for name, amount in self.receiver.take_counts().items():
            self.count(name, crossing, amount=amount)


class Receiver(LockedReceiver):
    """LockedReceiver that reports its counts crossing by crossing and keeps checking in label_error."""

    def __init__(self, expected_label, sequence):
        super().__init__(expected_label, sequence, LinkCounters())
        self.reported = dict(self.counters.values)

    def feed_flagged(self, word):
        failures, label_error, slot = check_word(word, self.sequence, self.expected_label)
        if isinstance(self.sequence, UnknownOrbitSequence):
            self.sequence = self.sequence.settle()
        self.counters.add("WORDS")
        for kind in sorted(failures):
            self.counters.add({"parity": "PARITY_ERRORS", "type": "TYPE_ERRORS", "bcid": "BCID_ERRORS"}[kind])
        if label_error:
            self.counters.add("LABEL_ERRORS")
        return slot

    def relock(self):
        self.monitor.__init__()
        self.locked = True

    def take_counts(self):
        changes = {}
        for name, value in self.counters.values.items():
            if value != self.reported[name]:
                changes[name] = value - self.reported[name]
        self.reported = dict(self.counters.values)
        return changes


class BoardModel:
    def __init__(self, plan):
        self.plan = plan
        count = plan.crossings
        self.count = count
        self.dmin, self.dmax = plan.read_delay
        self.tables = [AddressTable() for _ in range(NUM_LINKS)]
        for link in range(NUM_LINKS):
            for address, entry in plan.table[link].items():
                self.tables[link].write(address, entry)
        self.enable = plan.scenario["config"]["link_enable"]
        self.windows = []
        self.link_uncertain = [[False] * count for _ in range(NUM_LINKS)]
        self.side_unsure = [[False] * count for _ in range(NUM_LINKS)]
        self.never_written = [[False] * count for _ in range(NUM_LINKS)]
        self.side_windows = []
        self.side_either = {}
        self.lo = np.zeros((NUM_LINKS, len(LINK_COUNTERS), count + 1), dtype=np.int64)
        self.hi = np.zeros((NUM_LINKS, len(LINK_COUNTERS), count + 1), dtype=np.int64)
        self.clears = {link: {"frame": [], "core": []} for link in range(NUM_LINKS)}
        self._output_windows()
        self._run()
        self.cells = CellPlan(self)
        self.cells.apply()

    # OUTPUT WINDOWS
    def window(self, start, end, kind, reason, pins_only=False):
        start, end = max(start, 0), min(end, self.count)
        if start < end:
            self.windows.append(Window(start, end, kind, reason, pins_only))

    def _first_bcr_after(self, earliest, what):
        plan = self.plan
        candidates = plan.bcr_crossings(earliest, self.count + ORBIT)
        if not candidates:
            raise ScenarioError(f"no BC reset after {what}")
        return candidates[0]

    def _resume_at_bcr(self, earliest, latest_not_before, what):
        """Data resume after the first BC reset once the board is ready, which is somewhere in
        [earliest, latest_not_before]. A BC reset inside that range would make the crossing ambiguous."""
        plan = self.plan
        inside = plan.bcr_crossings(earliest, latest_not_before + 1)
        if inside:
            raise ScenarioError(f"a BC reset at {inside[0]} falls while the board may still be getting ready "
                                f"after {what}; move the event")
        bcr = self._first_bcr_after(latest_not_before + 1, what)
        self.window(bcr + 1 - self.dmax - 1, bcr + 1 - self.dmin + 2, "X",
                    f"first BC reset after {what} (taken at {bcr}), boundary depends on READ_DELAY")
        return bcr

    def _output_windows(self):
        plan = self.plan
        lock = plan.pll_lock
        self.window(0, min(lock + CALIBRATION_BOUND, plan.commission_at) + MAX_LATENCY, "X",
                    "power-on, PLL L lock and calibration of frame_l")
        first = plan.bcr_crossings(0, self.count)[0]
        self.window(0, first + 1 - self.dmax - 1, "I", "power-on, before the first BC reset")
        self.window(first + 1 - self.dmax - 1, plan.commission_end + 1, "X",
                    "first BC reset, training and commissioning of READ_DELAY and the lag windows")
        # The lag window of the last crossings reads slots of crossings that are never sent
        self.window(self.count - 12, self.count, "X", "end of the run, lag window beyond the last crossing sent")

        for reset in plan.resets:
            start, end = reset["start"], reset["end"]
            if reset["domain"] == "core":
                self.window(start - MAX_LATENCY, start + 2, "X", f"core reset at {start}, messages in flight")
                ready = end + PHASE_CALIBRATION + 4
                bcr = self._resume_at_bcr(start - 1, ready, f"the core reset at {start}")
                self.window(start + 2, bcr + 1 - self.dmax - 1, "I", f"core reset at {start} until a BC reset")
            elif reset["domain"] == "frame_l":
                ready = end + CALIBRATION_BOUND
                self.window(start - MAX_LATENCY, ready + MAX_LATENCY, "X",
                            f"frame_l reset at {start}, held and then calibrating (no valid message)", pins_only=True)
                bcr = self._resume_at_bcr(end, ready, f"the frame_l reset at {start}")
                self.window(ready + MAX_LATENCY, bcr + 1 - self.dmax - 1, "I",
                            f"frame_l reset at {start} until a BC reset marker")
                self._side_change(reset, "frame_l")
            else:
                self._side_change(reset, "frame_r")

        for fault in plan.pll_unlocks:
            self._unlock_edge(fault)
        for fault in plan.clock_stops:
            self._stop_edge(fault)

        for loss in plan.ttc_losses:
            start, end = loss["start"], loss["end"]
            relock = lock + CALIBRATION_BOUND + MAX_LATENCY
            self.window(start - MAX_LATENCY, start + MONITOR_DETECT + relock, "X",
                        f"ttc stops at {start}, PLLs relock on osc (undefined window)")
            self.window(start + MONITOR_DETECT + relock, end, "I", f"ttc lost from {start}")
            ready = end + plan.ttc_stable + relock
            self.window(end - 1, ready, "X", f"ttc returns at {end}, PLLs relock on ttc (undefined window)")
            bcr = self._resume_at_bcr(end, ready, f"the return of ttc at {end}")
            self.window(ready, bcr + 1 - self.dmax - 1, "I", f"after the return of ttc at {end} until a BC reset")
            for link in range(NUM_LINKS):
                self._uncertain(link, start - MAX_LATENCY, start + 2)

    def _side_change(self, reset, side):
        """The reads that may fall on either side of the side status change of a frame reset.

        A read of crossing t takes the side status between t + dmin and t + dmax + 1, and the
        status falls within SIDE_DOWN_BOUND of the event crossing. A link's crossing whose word
        reaches the buffer only after the reset can have reached the receivers is never
        written, so its target read mismatches and it is flagged for certain.
        """
        plan = self.plan
        start = reset["start"]
        first, side_end = start - self.dmax - 1, start + SIDE_DOWN_BOUND - self.dmin
        first, side_end = max(first, 0), min(side_end, self.count)
        if first >= side_end:
            return
        links = plan.side_links(side)
        ends = {link: min(side_end, start + FRAME_RESET_DELAY - WRITE_AFTER_WORD - plan.skew[link]) for link in links}
        window = Window(first, max(ends.values()), "A",
                        f"{side} reset at {start}, links {links[0]} to {links[-1]} flagged or not until the side "
                        f"status has fallen in core or their words are no longer written (link k up to crossing "
                        f"{start + FRAME_RESET_DELAY - WRITE_AFTER_WORD - 1} less its skew)")
        window.side, window.counts = side, True
        self.side_windows.append(window)
        if reset["quiet"] is not True:
            # Seven links that each may or may not be flagged, with clusters, give too many
            # messages to list, so the window is not compared.
            self.window(first, max(ends.values()), "X",
                        f"{side} reset at {start} with clusters in flight, links flagged or not (resets window)")
        for link in links:
            self._uncertain(link, first, side_end)
            for crossing in range(first, side_end):
                if crossing < ends[link]:
                    self.side_unsure[link][crossing] = True
                else:
                    self.never_written[link][crossing] = True
            # One read may fall between the receiver reset and the side status, which is
            # synchronized into core within a crossing, and count a read mismatch or a lag error.
            for name in CORE_COUNTERS:
                self.hi[link, LINK_COUNTERS.index(name), first] += 1

    def _unlock_edge(self, fault):
        """Reads around a PLL unlock see the whole side either as before or flagged.

        The side status falls in core before the lock-driven reset reaches the receivers, so a
        read that still finds the side up reads entries written as usual.
        """
        plan = self.plan
        side, start = fault["domain"], fault["start"]
        first, end = max(start - self.dmax - 1, 0), min(start + UNLOCK_SIDE_DOWN - self.dmin, self.count)
        links = list(plan.side_links(side))
        for crossing in range(first, end):
            self.side_either[crossing] = links
        window = Window(first, end, "A", f"PLL unlock of {side} at {start}, links {links[0]} to {links[-1]} "
                                         f"all as before or all flagged until the side status has fallen in core")
        window.side, window.counts = side, False
        self.side_windows.append(window)

    def _stop_edge(self, fault):
        """Reads around a frame clock stop: the receivers stop at once and the side status falls
        a few core cycles later, so each link may read as before or miss its entry."""
        plan = self.plan
        side, start = fault["domain"], fault["start"]
        first, end = start - self.dmax - 1, start + STOP_SIDE_DOWN - self.dmin
        self.window(first, end, "X", f"{side} clock stops at {start} with clusters in flight, links flagged "
                                     f"or not until the side status has fallen in core")
        # Up to three reads fall between the stop and the side status, and each may count a read
        # mismatch and a lag error.
        for link in plan.side_links(side):
            self._uncertain(link, first, end)
            for name in CORE_COUNTERS:
                self.hi[link, LINK_COUNTERS.index(name), max(first, 0)] += 3

    def _uncertain(self, link, start, end):
        for crossing in range(max(start, 0), min(end, self.count)):
            self.link_uncertain[link][crossing] = True

    def output_kind(self, crossing):
        kind, reasons = "D", []
        for window in self.windows:
            if window.start <= crossing < window.end:
                if window.kind == "X":
                    return "X", window.reason
                kind = "I"
                reasons.append(window.reason)
        return kind, "; ".join(reasons)

    # FORCED RECEIVER STATES
    def _forced_states(self):
        """Per link and word crossing: forced state and the training bound when it ends."""
        plan = self.plan
        forced = [dict() for _ in range(NUM_LINKS)]
        resume = [dict() for _ in range(NUM_LINKS)]
        self.side_down = {"frame_l": [], "frame_r": []}

        def force(link, start, end, state, bound_after):
            skew = plan.skew[link]
            for crossing in range(max(start - skew, 0), min(end - skew, self.count)):
                forced[link][crossing] = state
            if bound_after is not None:
                resume[link][end - skew] = bound_after - skew

        for reset in plan.resets:
            if reset["domain"] == "core":
                for link in range(NUM_LINKS):
                    self.clears[link]["core"].append(reset["start"])
                continue
            self.side_down[reset["domain"]].append((reset["start"], reset["end"]))
            # The receivers go on writing until the reset reaches them, at the latest
            # SIDE_DOWN_BOUND after the event. The reads of the crossings in between are
            # covered by the side change window.
            late_start, late_end = reset["start"] + SIDE_DOWN_BOUND, reset["end"] + SIDE_DOWN_BOUND
            for link in plan.side_links(reset["domain"]):
                force(link, late_start, late_end, "reset", late_end + CALIBRATION_BOUND + TRAINING_BOUND)
                self.clears[link]["frame"].append(reset["start"] - plan.skew[link])
        for loss in plan.ttc_losses:
            down_end = loss["end"] + plan.ttc_stable + plan.pll_lock + CALIBRATION_BOUND
            for side in ("frame_l", "frame_r"):
                self.side_down[side].append((loss["start"], down_end))
            for link in range(NUM_LINKS):
                force(link, loss["start"], down_end, "reset", down_end + TRAINING_BOUND)
                self.clears[link]["frame"].append(loss["start"] - plan.skew[link])
                self.clears[link]["core"].append(loss["start"])
        # A PLL unlock stops writes only once the side reads flagged, so the reads that may still
        # see the side up find the usual entries. A clock stop freezes the receivers, which lose
        # their lock when the clock returns, and the side status holds until they have written
        # every slot again.
        for fault in plan.pll_unlocks:
            side = fault["domain"]
            down = fault["start"] + UNLOCK_SIDE_DOWN - self.dmin + READ_LAG
            back = fault["end"] + plan.pll_lock + CALIBRATION_BOUND
            self.side_down[side].append((down, back))
            for link in plan.side_links(side):
                force(link, down, back, "reset", back + TRAINING_BOUND)
                self.clears[link]["frame"].append(fault["start"] - plan.skew[link])
        for fault in plan.clock_stops:
            side = fault["domain"]
            down = fault["start"] + STOP_SIDE_DOWN - self.dmin + READ_LAG
            stop, back = fault["start"] + 2, fault["end"] + 2
            self.side_down[side].append((down, back))
            for link in plan.side_links(side):
                force(link, stop, back, "stopped", back + 8 + TRAINING_BOUND)
        for prbs in plan.prbs:
            force(prbs["link"], prbs["mode_on"], prbs["mode_off"], "prbs", None)
        return forced, resume

    def side_ok(self, side, time):
        return not any(start <= time < end for start, end in self.side_down[side])

    # CROSSING BY CROSSING
    def _run(self):
        plan = self.plan
        count = self.count
        forced, resume = self._forced_states()
        # The testbench waits for every link to lock before it commissions, so the power-on bound
        # is the earlier of the specification's bound and the commissioning.
        first_bound = min(plan.pll_lock + CALIBRATION_BOUND + TRAINING_BOUND, plan.commission_at)
        links = [LinkModel(link, plan, self.lo, self.hi, first_bound) for link in range(NUM_LINKS)]
        buffers = [RealignmentBuffer() for _ in range(NUM_LINKS)]
        sides = {"frame_l": SideStatus(), "frame_r": SideStatus()}
        lag = [READ_LAG - plan.skew[link] for link in range(NUM_LINKS)]
        self.reads = [None] * count
        self.lag_unsure = [[False] * count for _ in range(NUM_LINKS)]

        for time in range(count + READ_LAG + 1):
            for link, model in enumerate(links):
                crossing = time - plan.skew[link]
                if not 0 <= crossing < count:
                    continue
                write, slot, good, word, expected = model.step(crossing, forced[link].get(crossing),
                                                               resume[link].get(crossing))
                if write:
                    buffers[link].write(slot, good, word)
                    if word_bcid(word) != expected:
                        # A wrong byte in a slot fails the lag check of an earlier crossing, which one
                        # depends on the commissioned lag_lo.
                        for earlier in range(max(crossing - READ_LAG - 1, 0), crossing):
                            self.lag_unsure[link][earlier] = True

            flagged_side = {side: status.update(self.side_ok(side, time)) for side, status in sides.items()}

            crossing = time - READ_LAG
            if 0 <= crossing < count:
                self.reads[crossing] = self._read(crossing, buffers, lag, flagged_side)
        self._classify_reads()

    def _read(self, crossing, buffers, lag, flagged_side):
        target = self.plan.bcid(crossing)
        raw = []
        for link in range(NUM_LINKS):
            side = "frame_l" if link < LINKS_PER_SIDE else "frame_r"
            raw.append((buffers[link].read(target, lag[link], lag[link]), flagged_side[side]))
        return raw

    def _classify_reads(self):
        """Flags and read counters, once every write is known."""
        plan = self.plan
        for crossing in range(self.count):
            result = []
            for link, (read, side_flagged) in enumerate(self.reads[crossing]):
                enabled = bool(self.enable >> link & 1)
                unsure = self.lag_unsure[link][crossing]
                shaky = unsure or self.link_uncertain[link][crossing] or plan.offset[link][crossing] != 0
                if unsure:
                    read = dict(read, inside=True)
                if self.never_written[link][crossing]:
                    flag, counts = read_status(dict(read, inside=True), enabled, False)
                    flag = True
                elif self.side_unsure[link][crossing]:
                    # The lag window entry may be missing as well, because the receivers
                    # stop writing as the side status falls. Only a missing target entry
                    # is flagged for certain.
                    flag, counts = read_status(dict(read, inside=True), enabled, False)
                    if flag is not True:
                        flag = None
                else:
                    flag, counts = read_status(read, enabled, side_flagged)
                either = link in self.side_either.get(crossing, ())
                for name, certain in counts:
                    index = LINK_COUNTERS.index(name)
                    self.hi[link, index, crossing] += 1
                    if certain and not shaky and not either:
                        self.lo[link, index, crossing] += 1
                if unsure and read["good"] is not False and enabled and not side_flagged:
                    self.hi[link, LINK_COUNTERS.index("LAG_ERRORS"), crossing] += 1
                if (unsure or self.link_uncertain[link][crossing]) and flag is False:
                    flag = None
                result.append((flag, read["word"]))
            self.reads[crossing] = result

    # EXPECTATIONS
    def messages(self, crossing):
        """Every message the board may send for this crossing when it sends data."""
        results, fixed = self._messages(crossing, ())
        either = self.side_either.get(crossing)
        if either:
            flagged, _ = self._messages(crossing, either)
            results += [message for message in flagged if message not in results]
            if len(results) > MAX_ALTERNATIVES:
                raise ScenarioError(f"crossing {crossing} has {len(results)} possible messages")
        return results, fixed

    def _messages(self, crossing, flagged_links):
        reads = self.reads[crossing]
        byte = self.plan.bcid(crossing) & 0xFF
        fixed = []
        data_links, count_links = [], []
        for link, (flag, word) in enumerate(reads):
            if flag is True or link in flagged_links:
                fixed.append((FLAGGED, None))
                continue
            included = classify(word, False, self.tables[link])
            fixed.append(included)
            if flag is None:
                (data_links if included[0] == CLUSTER else count_links).append(link)
        if len(data_links) > 4:
            raise ScenarioError(f"crossing {crossing}: {len(data_links)} links with clusters may or may not be "
                                f"included; keep retraining links IDLE only")
        results = []
        for chosen in itertools.chain.from_iterable(itertools.combinations(data_links, size)
                                                    for size in range(len(data_links) + 1)):
            classes = list(fixed)
            for link in data_links:
                if link not in chosen:
                    classes[link] = (FLAGGED, None)
            base = select(classes)
            for extra in range(len(count_links) + 1):
                result = dict(base)
                result["lost_count"] = base["lost_count"] + extra
                message = data_message(byte, result)
                if message not in results:
                    results.append(message)
        if len(results) > MAX_ALTERNATIVES:
            raise ScenarioError(f"crossing {crossing} has {len(results)} possible messages")
        return results, fixed

    def expectations(self):
        lines = []
        for crossing in range(self.count):
            kind, reason = self.output_kind(crossing)
            if kind == "I":
                lines.append((crossing, "I", [IDLE_MESSAGE]))
                continue
            if kind == "X":
                try:
                    messages, _ = self.messages(crossing)
                except ScenarioError:
                    messages = [IDLE_MESSAGE]
                lines.append((crossing, "X", messages[:1]))
                continue
            messages, _ = self.messages(crossing)
            if len(messages) == 1:
                lines.append((crossing, "D", messages))
            else:
                lines.append((crossing, "A", messages))
        return lines

    def x_windows(self):
        return sorted((window for window in self.windows if window.kind == "X"), key=lambda item: item.start)

    # COUNTERS
    def link_counter_range(self, link, name, snapshot):
        plan = self.plan
        index = LINK_COUNTERS.index(name)
        domain = "core" if name in CORE_COUNTERS else "frame"
        if domain == "core":
            early, late = snapshot - self.dmax - 6, snapshot + 4
        else:
            early, late = snapshot - plan.skew[link] - 8, snapshot + 4
        early, late = max(early, 0), min(late, self.count)
        cleared = [start for start in self.clears[link][domain] if start < late]
        since = max(cleared) + self.dmax + 8 if cleared else 0
        low = int(self.lo[link, index, since:early].sum()) if early > since else 0
        high = int(self.hi[link, index, :late].sum())
        return low, high

    def global_counter_ranges(self, snapshot):
        plan = self.plan
        bcrs = plan.bcr_crossings(0, self.count)
        core_resets = [reset["start"] for reset in plan.resets if reset["domain"] == "core"]
        core_resets += [loss["start"] for loss in plan.ttc_losses]
        since = max([start for start in core_resets if start < snapshot + 4], default=0)
        taken = [bcr for bcr in bcrs if plan.ttc_running[bcr] and not any(
            start <= bcr < start + CORE_RESET_PULSE + PHASE_CALIBRATION for start in core_resets)]
        losses_before = sum(1 for loss in plan.ttc_losses if loss["start"] < snapshot - 8)
        losses_by = sum(1 for loss in plan.ttc_losses if loss["start"] < snapshot + 4)
        resets_by = sum(1 for start in core_resets if start < snapshot + 4)
        unlocks_before = sum(1 for fault in plan.pll_unlocks if fault["start"] < snapshot - 8)
        unlocks_by = sum(1 for fault in plan.pll_unlocks if fault["start"] < snapshot + 4)
        return {
            "BCR_COUNT": (sum(1 for bcr in taken if since + CORE_RESET_PULSE <= bcr < snapshot - 8),
                          sum(1 for bcr in taken if bcr < snapshot + 4)),
            "BCR_ERRORS": (0, 1 + resets_by),
            "TTC_LOSSES": (losses_before, losses_by),
            "PHASE_ERRORS": (0, 4 * losses_by),
            "LOCK_LOSSES_L": (0, 2 * losses_by),
            "LOCK_LOSSES_R": (unlocks_before, 2 * losses_by + unlocks_by),
            "LOCK_LOSSES_C": (0, 2 * losses_by),
        }

    # READOUT
    def readout(self, read_delay_crossings):
        """Readout frames in order, each with its kind, words and send span, and the windows of unknown frames.

        The crossing of each event is read floor(D/3) after it. A core reset
        reaches the readout somewhere in CORE_RESET_SPREAD crossings after its
        event, so the stream is run with the earliest and the latest instant,
        and a frame that differs between the two, or is cut, is unknown. So is
        a frame sent while the readout pairs are undefined (frame_r reset and
        calibration, ttc loss).
        """
        early = self._readout_run(read_delay_crossings, 0)
        late = self._readout_run(read_delay_crossings, CORE_RESET_SPREAD)
        if len(early) != len(late):
            raise ScenarioError("the readout frames depend on the instant of a core reset; keep accepts away from it")
        windows = self.readout_windows()
        frames = []
        for first, second in zip(early, late):
            frame = dict(first)
            if first["kind"] == "cut" or second["kind"] == "cut":
                frame["kind"], frame["reason"] = "lost", "cut or sent as a marker by a core reset"
            elif (first["kind"], first.get("words")) != (second["kind"], second.get("words")):
                frame["kind"], frame["reason"] = "lost", "sent, cut or turned into a marker depending on the core reset instant"
            else:
                for start, end, reason in windows:
                    if any(run["first"] <= end and run["last"] >= start for run in (first, second)):
                        frame["kind"], frame["reason"] = "lost", reason
                        break
            frames.append(frame)
        return frames

    def readout_windows(self):
        """Crossings in which the readout pairs may send anything (pin time, widened by the hand-off)."""
        plan = self.plan
        windows = []
        for reset in plan.resets:
            if reset["domain"] == "core":
                windows.append((reset["start"], reset["start"] + CORE_RESET_SPREAD + 2,
                                f"core reset at {reset['start']}, the frame on the link is cut"))
            if reset["domain"] == "frame_r":
                windows.append((reset["start"] - 4, reset["end"] + SIDE_DOWN_BOUND + CALIBRATION_BOUND + 8,
                                f"frame_r reset at {reset['start']}, readout serializer in reset and calibrating"))
        for loss in plan.ttc_losses:
            windows.append((loss["start"] - 4, loss["end"] + plan.ttc_stable + plan.pll_lock + CALIBRATION_BOUND + 8,
                            f"ttc loss at {loss['start']}, readout pairs undefined until relock and calibration"))
        for fault in plan.pll_unlocks:
            windows.append((fault["start"] - 4, fault["end"] + plan.pll_lock + CALIBRATION_BOUND + 8,
                            f"PLL unlock of frame_r at {fault['start']}, readout serializer stopped until relock "
                            f"and calibration"))
        for fault in plan.clock_stops:
            windows.append((fault["start"] - 4, fault["end"] + 8,
                            f"frame_r clock stopped at {fault['start']}, readout serializer stopped"))
        return windows

    def _readout_run(self, read_delay_crossings, delay):
        plan = self.plan
        unit = Readout(l0_depth=plan.scenario["config"]["l0_depth"])
        unit.core_reset()
        # A register reset of core keeps the crossing phase, so commands are taken while it lasts. A ttc
        # loss relocks PLL C, and no command is seen until the phase is calibrated again.
        resets = {}
        for reset in plan.resets:
            if reset["domain"] == "core":
                resets[reset["start"] + delay] = (reset["end"] - reset["start"], 0)
        for loss in plan.ttc_losses:
            ready = loss["end"] + plan.ttc_stable + plan.pll_lock + CALIBRATION_BOUND
            at = loss["start"] + (MONITOR_DETECT if delay else 0)
            resets[at] = (ready - at, ready - at)
        depths = {crossing + REGISTER_SETTLE: value for crossing, value in plan.depth_changes}
        words = []
        for local in range(self.count):
            if local in resets:
                unit.core_reset(*resets[local])
            if local in depths:
                unit.set_l0_depth(depths[local])
            crossing = local - read_delay_crossings
            record = None
            if 0 <= crossing < self.count:
                record = functools.partial(self._readout_record, crossing)
            command = plan.ttc[local]
            words.append(unit.step(record, bool(command & CMD_L0_ACCEPT), bool(command & CMD_BC_RESET),
                                   bool(command & CMD_EC_RESET)))
        while unit.queue or unit.sending:
            words.append(unit.step())

        frames = []
        for frame in decode_stream(words):
            item = {"number": frame["number"], "first": frame["start"]}
            if frame["marker"]:
                item.update(kind="marker", words=[words[frame["start"]]], last=frame["start"] + 1)
            elif frame["cut"]:
                item.update(kind="cut", words=frame["words"], last=frame["start"] + len(frame["words"]))
            else:
                selected = unit.selected[frame["start"]] - read_delay_crossings
                unknown = not 0 <= selected < self.count or self._readout_record(selected).get("unknown")
                item.update(kind="unknown" if unknown else "event", words=frame["words"], bcid=frame["bcid"],
                            crossing=selected, last=frame["start"] + EVENT_WORDS)
                if unknown:
                    item["reason"] = "the message of its crossing is not fixed"
            frames.append(item)
        return frames

    @functools.lru_cache(maxsize=None)
    def _readout_record(self, crossing):
        """Ring record of one crossing; unknown where the message itself is not fixed."""
        plan = self.plan
        core_unknown = any(window.kind == "X" and not window.pins_only and window.start <= crossing < window.end
                           for window in self.windows)
        try:
            messages, classes = self.messages(crossing)
        except ScenarioError:
            messages, classes = [], None
        if core_unknown or len(messages) != 1:
            return {"bcid": plan.bcid(crossing), "classes": [IDLE_CLASS] * NUM_LINKS, "words": [0] * NUM_LINKS,
                    "energy_sum": 0, "spd_count": 0, "lost_count": 0, "unknown": True}
        return {"bcid": plan.bcid(crossing), "classes": [word_class for word_class, _ in classes],
                "words": [word for _, word in self.reads[crossing]], **select(classes)}
