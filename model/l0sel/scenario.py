import copy
import json
import random

from .readout import MAX_L0_DEPTH
from .selection import table_entry
from .ttc import CMD_BC_RESET, CMD_EC_RESET, CMD_L0_ACCEPT, ttc_bcid
from .words import (ABORT_GAP, LINKS_PER_SIDE, NUM_LINKS, ORBIT, WORD_MASK, cluster_word, decode_word,
                    idle_word, prbs_crossing_word)

CROSSING_PS = 24950.1
UI_PS = CROSSING_PS / 14

# BOUNDS FROM THE SPECIFICATION (crossings)
TRAINING_BOUND = 4096
CALIBRATION_BOUND = 1024
RESTART_IDLE = 4096
MAX_LATENCY = 14
MONITOR_DETECT = 4
CORE_RESET_PULSE = 16
PHASE_CALIBRATION = 8
READ_DELAY_CROSSINGS = (0, 21)
# The RESET write of a reset event is issued in the event's crossing, behind at most one
# transfer in flight. That transfer ends at the latest when the root answers err for an address
# that no node owns, 32 core cycles after its request. The write starts in the next cycle, and a
# global register takes it at the edge that ends the write's cycle 3.
BUS_TIMEOUT_CYCLES = 32
GLOBAL_WRITE_CYCLES = 4
RESET_WRITE = -(-(BUS_TIMEOUT_CYCLES + 1 + GLOBAL_WRITE_CYCLES) // 3)        # 37 core cycles, 13 crossings
# From a frame reset event to rst_frame in the frame domain: the event's own crossing, the
# write, and the synchronizer and request register in osc with its sampling phase (4 osc cycles).
FRAME_RESET_DELAY = 1 + RESET_WRITE + 4
# side_ok falls in core one crossing later: the two-flop synchronizer and the side flag taken
# at R+2.
SIDE_DOWN_BOUND = FRAME_RESET_DELAY + 1
# A word's buffer write comes at least 13 UI and two frame cycles after its first bit.
WRITE_AFTER_WORD = 1
# From a PLL unlock event to the side status in core: the instant within the event's crossing,
# one and a half missing reference periods before the PLL drops its lock, and the synchronizer
# in core. The receivers stop later, after the lock synchronizer and request register in osc.
UNLOCK_SIDE_DOWN = 4
# From a frame clock stop event to the side status in core: the instant and the falling clock
# edge the stop waits for, then the last toggle through its synchronizer and four quiet core
# cycles (8 core cycles at most).
STOP_SIDE_DOWN = 5
# From a core reset event to rst_core: the event's own crossing, the write, and the toggle
# synchronizer, pulse counter and request register in osc (5 osc cycles).
CORE_RESET_SPREAD = 1 + RESET_WRITE + 5
# An L0_DEPTH write lands within the same bound; accepts are kept out of a wider stretch.
REGISTER_SETTLE = RESET_WRITE

# MODEL MARGINS (crossings)
PRBS_SETTLE = 96
# The testbench reads the 133 counters of a snapshot at 2.5 to 4 crossings each (the register
# bus is pipelined), and the snapshot registers must hold still until the last one is read.
SNAPSHOT_READ = 600

DEFAULTS = {
    "seed": 1,
    "sizes": {"training": None, "commission": 2400, "body": 300},
    "timing": {"pll_lock": 128, "ttc_stable": 256, "read_delay_crossings": list(READ_DELAY_CROSSINGS),
               "first_bcr_after_training": 10, "commission_after_bcr": 30, "tail": 40},
    "links": {"skew": "random 0 4", "phase_ps": "random 0 24950", "drift_ps_per_1000": 0,
              "pair_offset_ps": "random 0 1200"},
    "labels": "random",
    "traffic": {"occupancy": 0.3, "ties": 0.1, "full_scale": 0.02, "zero_energy": 0.03, "spd": 0.3,
                "addresses_per_link": 12, "unloaded_per_link": 2},
    "tables": {"load": True, "masked_fraction": 0.2},
    "hot_cell": None,
    "accepts": {"rate_hz": 0.0, "read_delay": 23},
    "config": {"read_delay": "commission", "link_enable": 0x3FFF, "bcid_preset": 0, "l0_depth": 160},
    "osc_ppm": 0,
    "events": [],
    "snapshot_at_end": True,
    "readout_check": False,
    "message_check": True,
    "eye_check": False,
    "phase_watch": False,
    "host": "port",
    "eth_tests": None,
    "flash_tests": None,
}

REG_READ_DELAY = 0x00004
REG_BCID_PRESET = 0x00006
REG_LINK_ENABLE = 0x00008
REG_TTC_STABLE = 0x00009
REG_L0_DEPTH = 0x00018
LINK_BASE = 0x01000
LINK_STRIDE = 0x40
TABLE_BASE = 0x10000
TABLE_STRIDE = 0x200
PRBS_BIT = 1 << 8
RETRAIN_BIT = 1 << 9
LOST_COMMAND_BITS = {"accept": CMD_L0_ACCEPT, "bc_reset": CMD_BC_RESET, "ec_reset": CMD_EC_RESET}


# Events of the histograms and spy memories, resolved by the spy module once the reads are known
CELL_EVENTS = ("histogram_clear", "histogram_ctrl", "histogram_write", "histogram_read", "histogram_check",
               "spy_capture", "spy_read", "spy_load", "spy_playback", "spy_stop", "output_spy")


class ScenarioError(ValueError):
    pass


def _merge(base, override):
    result = copy.deepcopy(base)
    for key, value in override.items():
        if isinstance(value, dict) and isinstance(result.get(key), dict):
            result[key] = _merge(result[key], value)
        else:
            result[key] = value
    return result


def load(path, sizes=None):
    with open(path) as handle:
        raw = json.load(handle)
    unknown = set(raw) - set(DEFAULTS) - {"name", "purpose"}
    if unknown:
        raise ScenarioError(f"{path}: unknown keys {sorted(unknown)}")
    scenario = _merge(DEFAULTS, raw)
    for key, value in (sizes or {}).items():
        if key not in scenario["sizes"]:
            raise ScenarioError(f"no size called {key}; sizes are {sorted(scenario['sizes'])}")
        scenario["sizes"][key] = int(value)
    scenario.setdefault("name", path.rsplit("/", 1)[-1].rsplit(".", 1)[0])
    return scenario


class Plan:
    """Everything the testbench drives, crossing by crossing, resolved from a scenario and its seed."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.name = scenario["name"]
        self.rng = random.Random(scenario["seed"])
        self.timing = scenario["timing"]
        self.pll_lock = int(self.timing["pll_lock"])
        self.ttc_stable = int(self.timing["ttc_stable"])
        self.read_delay = tuple(self.timing["read_delay_crossings"])
        sizes = scenario["sizes"]
        self.training = sizes["training"] if sizes["training"] is not None else \
            self.pll_lock + CALIBRATION_BOUND + TRAINING_BOUND + 64
        self.first_bcr = self.training + int(self.timing["first_bcr_after_training"])
        self.bcid0 = (ORBIT - 1 - self.first_bcr) % ORBIT
        self.commission_at = self.first_bcr + int(self.timing["commission_after_bcr"])
        self.commission_end = self.commission_at + int(sizes["commission"])
        self.body = self.commission_end + 1
        self.regs = []
        self.events = []
        self.windows = []
        self.resets = []
        self.ttc_losses = []
        self.pll_unlocks = []
        self.clock_stops = []
        self.prbs = []
        self.snapshots = []
        self.quiet_requests = []
        self.accept_bursts = []
        self.lost_commands = []
        self.ec_resets = []
        self.depth_changes = []
        self.reg_lines = []
        self.cell_events = []
        self.errors = []
        self.deaths = []
        self.offsets = []
        self._resolve_events(scenario["events"])
        self.crossings = max([self.body + int(sizes["body"])] + [end for end in self._event_ends]) \
            + int(self.timing["tail"])
        for event in self.cell_events + [{"at": at} for at, _ in self.reg_lines]:
            latest = max(event["at"], self._at(event["read_at"]) if "read_at" in event else 0)
            if latest > self.crossings - 200:
                raise ScenarioError(f"an event at {latest} falls too close to the end of the run at {self.crossings}; "
                                    f"make the body longer")
        self._resolve_links()
        self._resolve_tables()
        self._build_streams()
        self._build_ttc()
        self._build_regs()

    # RANDOM VALUES
    def draw(self, value, integer=True):
        if isinstance(value, str):
            parts = value.split()
            if parts[0] != "random" or len(parts) != 3:
                raise ScenarioError(f"cannot read {value!r}; write a number or 'random LOW HIGH'")
            low, high = float(parts[1]), float(parts[2])
            return self.rng.randint(int(low), int(high)) if integer else self.rng.uniform(low, high)
        return value

    def bcid(self, crossing):
        return ttc_bcid(crossing, self.bcid0)

    def bcr_crossings(self, start, end):
        first = start + (ORBIT - 1 - self.bcid(start)) % ORBIT
        return list(range(first, end, ORBIT))

    def _at(self, value):
        if isinstance(value, int):
            return self.body + value
        if isinstance(value, dict) and "whole_orbit" in value:
            # Orbits counted from the first BCID 0 of the body, so that the order of the events
            # follows their numbers whatever BCID the body starts at
            start = self.body + (-self.bcid(self.body)) % ORBIT
            return start + int(value["whole_orbit"]) * ORBIT + int(value["bcid"])
        if isinstance(value, dict):
            orbit = int(value.get("orbit", 0))
            bcid = int(value["bcid"])
            start = self.body + orbit * ORBIT
            return start + (bcid - self.bcid(start)) % ORBIT
        raise ScenarioError(f"cannot place an event at {value!r}")

    # EVENTS
    def _resolve_events(self, events):
        self._event_ends = []
        for event in events:
            kind = event["do"]
            at = self._at(event["at"])
            if kind == "error":
                self.errors.append((at, int(event["link"]), event["kind"]))
                self._event_ends.append(at + 64)
            elif kind == "dead":
                length = int(self.draw(event["length"]))
                self.deaths.append((int(event["link"]), at, at + length))
                self._event_ends.append(at + length + RESTART_IDLE + 64)
            elif kind == "bcid_offset":
                self.offsets.append((int(event["link"]), at, int(event["offset"])))
                self._event_ends.append(at + 64)
            elif kind == "prbs":
                length = int(self.draw(event["length"]))
                self.prbs.append({"link": int(event["link"]), "start": at, "end": at + length,
                                  "mode_on": at + int(event.get("mode_after", 20)),
                                  "mode_off": at + length - int(event.get("mode_before_end", 40)),
                                  "flips": int(event.get("bit_errors", 0))})
                self._event_ends.append(at + length + RESTART_IDLE + 64)
            elif kind == "reset":
                domain = event["domain"]
                if domain not in ("core", "frame_l", "frame_r"):
                    raise ScenarioError(f"no reset of {domain} in a scenario")
                length = CORE_RESET_PULSE if domain == "core" else int(self.draw(event.get("length", 20)))
                quiet = event.get("quiet_links", True)
                if quiet not in (True, False, "release"):
                    raise ScenarioError("quiet_links is true, false or \"release\"")
                self.resets.append({"domain": domain, "start": at, "end": at + length, "quiet": quiet})
                self._event_ends.append(at + length + CALIBRATION_BOUND + max(ORBIT, TRAINING_BOUND) + 64)
            elif kind in ("pll_unlock", "clock_stop"):
                if event.get("domain") != "frame_r":
                    raise ScenarioError(f"a {kind} is modelled for frame_r only, because frame_l carries the message")
                length = int(self.draw(event["length"]))
                fault = {"domain": "frame_r", "start": at, "end": at + length}
                if kind == "pll_unlock":
                    self.pll_unlocks.append(fault)
                    self._event_ends.append(at + length + self.pll_lock + CALIBRATION_BOUND + TRAINING_BOUND + 64)
                else:
                    self._check_stop_length(at, length)
                    self.clock_stops.append(fault)
                    self._event_ends.append(at + length + TRAINING_BOUND + 64)
            elif kind == "ttc_loss":
                length = int(self.draw(event["length"]))
                phase = int(self.draw(event.get("phase_ps", "random 1000 20000")))
                self.ttc_losses.append({"start": at, "end": at + length, "phase_ps": phase})
                self._event_ends.append(at + length + self.ttc_stable + self.pll_lock + CALIBRATION_BOUND
                                        + TRAINING_BOUND + 64)
            elif kind == "idle_only":
                links = list(event.get("links", range(NUM_LINKS)))
                if event["length"] == "end":
                    self.quiet_requests.append((at, None, links))
                    continue
                length = int(self.draw(event["length"]))
                self.quiet_requests.append((at, at + length, links))
                self._event_ends.append(at + length)
            elif kind == "snapshot":
                self.snapshots.append(at)
                self._event_ends.append(at + SNAPSHOT_READ)
            elif kind == "accepts":
                count, every = int(event.get("count", 1)), int(event.get("every", 1))
                if every < 1:
                    raise ScenarioError("accepts are at most one a crossing")
                self.accept_bursts.append([at + every * index for index in range(count)])
                self._event_ends.append(at + every * count + 64)
            elif kind == "ec_reset":
                self.ec_resets.append(at)
            elif kind == "lost_commands":
                bits = 0
                for name in event["commands"]:
                    if name not in LOST_COMMAND_BITS:
                        raise ScenarioError(f"no fast command {name!r}; use {sorted(LOST_COMMAND_BITS)}")
                    bits |= LOST_COMMAND_BITS[name]
                count, every = int(event.get("count", 1)), int(event.get("every", 1))
                width = int(event.get("width", 1))
                if width < 1 or (count > 1 and every <= width):
                    raise ScenarioError("lost commands are at least one crossing wide, with a gap between them")
                crossings = [at + every * index + offset for index in range(count) for offset in range(width)]
                self.lost_commands.append((crossings, bits))
                self._event_ends.append(crossings[-1] + 64)
            elif kind == "l0_depth":
                value = int(event["value"])
                if not 0 <= value <= 0xFF:
                    raise ScenarioError("L0_DEPTH is an 8-bit register")
                self.depth_changes.append((at, value))
                self.reg_lines.append((at, f"{REG_L0_DEPTH:05x} {value:08x}"))
            elif kind == "write":
                self.reg_lines.append((at, f"{int(event['address']):05x} {int(event['data']):08x}"))
            elif kind == "read":
                line = f"read {int(event['address']):05x} {int(event['expect']):08x}"
                if "mask" in event:
                    line += f" {int(event['mask']):08x}"
                self.reg_lines.append((at, line))
            elif kind == "readerr":
                self.reg_lines.append((at, f"readerr {int(event['address']):05x}"))
            elif kind in CELL_EVENTS:
                self.cell_events.append(dict(event, at=at))
            else:
                raise ScenarioError(f"unknown event {kind!r}")
        self.depth_changes.sort()
        self.snapshots.sort()
        for earlier, later in zip(self.snapshots, self.snapshots[1:]):
            if later - earlier < SNAPSHOT_READ:
                raise ScenarioError(f"snapshots at {earlier} and {later} are closer than the {SNAPSHOT_READ} "
                                    f"crossings that reading the first one takes")

    def _check_stop_length(self, at, length):
        """A stopped receiver resumes with the count of the crossing after the stop and must lose its
        lock on the first words. A length that brings back the same BCID bytes would keep it locked."""
        for last in range(at - 8, at + 2):
            for shift in range(length - 2, length + 3):
                for word in range(8):
                    expected = self.bcid(last + 1 + word) & 0xFF
                    if expected == self.bcid(last + 1 + word + shift) & 0xFF:
                        raise ScenarioError(f"a clock stop of {length} crossings at {at} brings back the BCID "
                                            f"bytes the receivers expect; choose another length")

    # LINK TIMING AND LABELS
    def _resolve_links(self):
        links = self.scenario["links"]

        def per_link(value, integer):
            if isinstance(value, list):
                if len(value) != NUM_LINKS:
                    raise ScenarioError("a per-link list has 14 values")
                return value
            return [self.draw(value, integer) for _ in range(NUM_LINKS)]

        self.skew = per_link(links["skew"], True)
        self.phase_ps = per_link(links["phase_ps"], True)
        self.drift = per_link(links["drift_ps_per_1000"], True)
        self.pair_offsets = [(0, self.draw(links["pair_offset_ps"])) if self.rng.random() < 0.5
                             else (self.draw(links["pair_offset_ps"]), 0) for _ in range(NUM_LINKS)]
        if any(not 0 <= skew <= 4 for skew in self.skew):
            raise ScenarioError("link skew is 0 to 4 crossings")
        if any(abs(a - b) >= 3.5 * UI_PS for a, b in self.pair_offsets):
            raise ScenarioError("the pairs of one cable are skewed by less than 3.5 UI")
        labels = self.scenario["labels"]
        if labels == "random":
            labels = self.rng.sample(range(256), NUM_LINKS)
        if any(not 0 <= label < 256 for label in labels):
            raise ScenarioError("cable labels are 8 bits")
        self.labels = list(labels)

    # ADDRESS TABLES
    def _resolve_tables(self):
        traffic = self.scenario["traffic"]
        tables = self.scenario["tables"]
        cells = self.rng.sample(range(1 << 14), NUM_LINKS * 256)
        self.addresses = []
        self.table = [dict() for _ in range(NUM_LINKS)]
        for link in range(NUM_LINKS):
            chosen = self.rng.sample(range(256), traffic["addresses_per_link"] + traffic["unloaded_per_link"])
            self.addresses.append(chosen)
            if not tables["load"]:
                continue
            for address in chosen[:traffic["addresses_per_link"]]:
                enable = self.rng.random() >= tables["masked_fraction"]
                self.table[link][address] = table_entry(cells[link * 256 + address], enable)
        hot = self.scenario["hot_cell"]
        if hot:
            link = hot["link"]
            address = hot.get("address", self.addresses[link][0])
            self.hot_address = address
            if tables["load"]:
                self.table[link][address] = table_entry(cells[link * 256 + address], False)

    # FRONT-END STREAMS
    def quiet(self, link, crossing):
        return self._quiet[link][crossing]

    def _mark_quiet(self, link, start, end):
        for crossing in range(max(start, 0), min(end, self.crossings)):
            self._quiet[link][crossing] = True

    def _build_streams(self):
        count = self.crossings
        self._quiet = [[crossing < self.training for crossing in range(count)] for _ in range(NUM_LINKS)]
        for start, end, links in self.quiet_requests:
            for link in links:
                self._mark_quiet(link, start, count if end is None else end)
        for reset in self.resets:
            if reset["domain"] != "core" and reset["quiet"]:
                # From the release only, the words frozen in the buffers during the reset carry clusters
                first = reset["end"] if reset["quiet"] == "release" else reset["start"] - self.read_delay[1] - 8
                for link in self.side_links(reset["domain"]):
                    self._mark_quiet(link, first, reset["end"] + CALIBRATION_BOUND + TRAINING_BOUND + 64)
        for fault in self.pll_unlocks:
            for link in self.side_links(fault["domain"]):
                self._mark_quiet(link, fault["end"],
                                 fault["end"] + self.pll_lock + CALIBRATION_BOUND + TRAINING_BOUND + 64)
        for fault in self.clock_stops:
            for link in self.side_links(fault["domain"]):
                self._mark_quiet(link, fault["end"] - 8, fault["end"] + TRAINING_BOUND + 64)
        for loss in self.ttc_losses:
            for link in range(NUM_LINKS):
                self._mark_quiet(link, loss["start"] - MAX_LATENCY - 8,
                                 loss["end"] + self.ttc_stable + self.pll_lock + CALIBRATION_BOUND
                                 + TRAINING_BOUND + 64)
        for link, start, end in self.deaths:
            self._mark_quiet(link, end, end + RESTART_IDLE)
        for prbs in self.prbs:
            self._mark_quiet(prbs["link"], prbs["end"], prbs["end"] + RESTART_IDLE)

        self.offset = [[0] * count for _ in range(NUM_LINKS)]
        for link, start, value in self.offsets:
            for crossing in range(start, count):
                self.offset[link][crossing] = value

        traffic = self.scenario["traffic"]
        hot = self.scenario["hot_cell"]
        self.wire = [[0] * count for _ in range(NUM_LINKS)]
        self.clusters = 0
        for crossing in range(count):
            bcid = self.bcid(crossing)
            gap = bcid >= ORBIT - ABORT_GAP
            words = []
            for link in range(NUM_LINKS):
                label_bcid = (bcid + self.offset[link][crossing]) % ORBIT
                byte = label_bcid & 0xFF
                word = idle_word(byte, self.labels[link])
                if not gap and not self._quiet[link][crossing]:
                    if hot and link == hot["link"]:
                        word = cluster_word(hot.get("energy", 255), hot.get("type", 0), byte, self.hot_address,
                                            hot.get("spd", 0))
                    elif self.rng.random() < traffic["occupancy"]:
                        word = self._random_cluster(link, byte, traffic)
                words.append(word)
            if not gap and self.rng.random() < traffic["ties"]:
                self._make_tie(words, crossing, bcid, traffic, hot)
            for link in range(NUM_LINKS):
                self.wire[link][crossing] = words[link]
                if decode_word(words[link])["type"] != 3:
                    self.clusters += 1

        for link, start, end in self.deaths:
            for crossing in range(start, min(end, count)):
                self.wire[link][crossing] = "Z"
        self.prbs_flips = []
        for prbs in self.prbs:
            link = prbs["link"]
            flips = {}
            # A stream that turns to PRBS before the mode write breaks the lock, and the
            # training it restarts walks the delay tap from 0 to 64 before the checker
            # may start, so no bit error is placed that early.
            inner = range(max(prbs["mode_on"], prbs["start"]) + PRBS_SETTLE, prbs["mode_off"] - 16)
            for crossing in self.rng.sample(inner, prbs["flips"]):
                flips[crossing] = 1 << self.rng.randrange(28)
            prbs["flip_crossings"] = flips
            for crossing in range(prbs["start"], min(prbs["end"], count)):
                self.wire[link][crossing] = ("P", flips.get(crossing, 0))
        for crossing, link, kind in self.errors:
            self.wire[link][crossing] = self._corrupt(link, crossing, kind)

    def _random_cluster(self, link, byte, traffic):
        roll = self.rng.random()
        if roll < traffic["full_scale"]:
            energy = 255
        elif roll < traffic["full_scale"] + traffic["zero_energy"]:
            energy = 0
        else:
            energy = self.rng.randint(1, 254)
        address = self.rng.choice(self.addresses[link])
        spd = int(self.rng.random() < traffic["spd"])
        return cluster_word(energy, self.rng.randrange(3), byte, address, spd)

    def _make_tie(self, words, crossing, bcid, traffic, hot):
        candidates = [link for link in range(NUM_LINKS)
                      if not self._quiet[link][crossing] and not (hot and link == hot["link"])]
        if len(candidates) < 2:
            return
        tied = self.rng.sample(candidates, self.rng.choice((2, 2, 3)))
        kind = self.rng.randrange(3)
        energy = self.rng.randint(1, 254)
        for link in tied:
            byte = (bcid + self.offset[link][crossing]) % ORBIT & 0xFF
            loaded = [address for address in self.addresses[link] if self.table[link].get(address, 0) >> 14 & 1]
            address = self.rng.choice(loaded or self.addresses[link])
            words[link] = cluster_word(energy, kind, byte, address, self.rng.randrange(2))

    def _corrupt(self, link, crossing, kind):
        word = self.wire[link][crossing]
        if not isinstance(word, int):
            raise ScenarioError(f"error on link {link} at {crossing} falls on a dead or PRBS crossing")
        byte = decode_word(word)["bcid"]
        if kind == "parity":
            return word ^ 1
        if kind == "type":
            # Flip two bits of E in an IDLE word: parity stays even and only the type check fails.
            word = idle_word(byte, self.labels[link])
            return word ^ (0x3 << 20)
        if kind == "bcid":
            # Two bits of the byte that keep its parity, so an IDLE word keeps its kind.
            return word ^ (0x6 << 2)
        raise ScenarioError(f"unknown error kind {kind!r}")

    def wire_word(self, link, crossing):
        """The 28 bits on the wire, with PRBS crossings resolved; None for a dead link."""
        item = self.wire[link][crossing]
        if item == "Z":
            return 0
        if isinstance(item, tuple):
            return (prbs_crossing_word(crossing) ^ item[1]) & WORD_MASK
        return item

    # TTC COMMANDS
    def _build_ttc(self):
        count = self.crossings
        self.ttc = [0] * count
        self.ttc_running = [True] * count
        for loss in self.ttc_losses:
            for crossing in range(loss["start"], min(loss["end"], count)):
                self.ttc_running[crossing] = False
        self.ttc[0] |= CMD_EC_RESET
        for crossing in range(count):
            if self.bcid(crossing) == ORBIT - 1:
                self.ttc[crossing] |= CMD_BC_RESET
        guards = self.accept_guards()
        rate = self.scenario["accepts"]["rate_hz"]
        if rate:
            probability = rate * CROSSING_PS * 1e-12
            for crossing in range(self.body, count):
                if self.rng.random() < probability and not self._guarded(crossing, guards):
                    self.ttc[crossing] |= CMD_L0_ACCEPT
        for burst in self.accept_bursts:
            for crossing in burst:
                if not 0 <= crossing < count:
                    continue
                reason = self._guarded(crossing, guards)
                if reason:
                    raise ScenarioError(f"accept at {crossing} falls {reason}; move it")
                self.ttc[crossing] |= CMD_L0_ACCEPT
        for crossing in self.ec_resets:
            if 0 <= crossing < count:
                self.ttc[crossing] |= CMD_EC_RESET
        for crossing in range(count):
            if not self.ttc_running[crossing]:
                self.ttc[crossing] = 0
        # Commands on ttc_cmd once core runs on osc with its crossing phase calibrated again. The
        # readout model is blind for the whole loss, so none of them is taken.
        settled = MONITOR_DETECT + self.pll_lock + PHASE_CALIBRATION
        for crossings, bits in self.lost_commands:
            for crossing in crossings:
                loss = next((loss for loss in self.ttc_losses if loss["start"] <= crossing < loss["end"]), None)
                if loss is None or crossing < loss["start"] + settled:
                    raise ScenarioError(f"lost command at {crossing} must fall in a ttc loss, at least {settled} "
                                        f"crossings after its start")
                self.ttc[crossing] |= bits

    def accept_guards(self):
        """Stretches in which an accept would be taken or lost depending on sub-crossing timing."""
        guards = []
        for reset in self.resets:
            if reset["domain"] == "core":
                guards.append((reset["start"] - 2, reset["end"] + CORE_RESET_SPREAD + PHASE_CALIBRATION + 4,
                               f"around the core reset at {reset['start']}"))
        for loss in self.ttc_losses:
            guards.append((loss["start"] - 2, loss["end"] + self.ttc_stable + self.pll_lock + CALIBRATION_BOUND
                           + MAX_LATENCY, f"around the ttc loss at {loss['start']}"))
        for crossing, _ in self.depth_changes:
            guards.append((crossing - 2, crossing + REGISTER_SETTLE + 2, f"around the L0_DEPTH write at {crossing}"))
        return guards

    @staticmethod
    def _guarded(crossing, guards):
        for start, end, reason in guards:
            if start <= crossing <= end:
                return reason
        return None

    # REGISTER WRITES
    def _build_regs(self):
        config = self.scenario["config"]
        if config["link_enable"] != 0x3FFF:
            self.regs.append((0, f"{REG_LINK_ENABLE:05x} {config['link_enable']:08x}"))
        if config["bcid_preset"]:
            self.regs.append((0, f"{REG_BCID_PRESET:05x} {config['bcid_preset']:08x}"))
        if not 1 <= config["l0_depth"] <= MAX_L0_DEPTH:
            raise ScenarioError("L0_DEPTH is 1 to 160")
        if config["l0_depth"] != 160:
            self.regs.append((0, f"{REG_L0_DEPTH:05x} {config['l0_depth']:08x}"))
        for link in range(NUM_LINKS):
            self.regs.append((0, f"{LINK_BASE + LINK_STRIDE * link:05x} {self.labels[link]:08x}"))
        for link in range(NUM_LINKS):
            for address in sorted(self.table[link]):
                entry = self.table[link][address]
                base = TABLE_BASE + TABLE_STRIDE * link + 2 * address
                self.regs.append((0, f"{base:05x} {entry & 0xFFFFFFFF:08x}"))
                self.regs.append((0, f"{base + 1:05x} {entry >> 32:08x}"))
        self.regs.append((0, f"wait_lock {config['link_enable']:04x}"))
        if config["read_delay"] == "commission":
            self.regs.append((self.commission_at, "commission"))
        else:
            self.regs.append((self.commission_at, f"{REG_READ_DELAY:05x} {int(config['read_delay']):08x}"))
        for crossing, line in self.reg_lines:
            if crossing <= self.commission_end:
                raise ScenarioError(f"register line at {crossing} falls before the body")
            self.regs.append((crossing, line))
        for prbs in self.prbs:
            link = prbs["link"]
            address = LINK_BASE + LINK_STRIDE * link
            self.regs.append((prbs["mode_on"], f"{address:05x} {self.labels[link] | PRBS_BIT:08x}"))
            self.regs.append((prbs["mode_off"], f"{address:05x} {self.labels[link] | RETRAIN_BIT:08x}"))
        self.regs.sort(key=lambda item: item[0])

    def side_links(self, domain):
        return range(LINKS_PER_SIDE) if domain == "frame_l" else range(LINKS_PER_SIDE, NUM_LINKS)
