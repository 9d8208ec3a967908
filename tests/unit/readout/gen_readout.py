#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from l0sel.readout import MAX_L0_DEPTH, Readout, decode_stream, is_header  # noqa: E402
from l0sel.words import NUM_LINKS, READOUT_IDLE  # noqa: E402

CROSSING_MHZ = 40.08
RESET_CROSSINGS = 16          # register reset of core, 16 osc cycles
CALIBRATION_CROSSINGS = 8

CUT_AFTER_HEADER = 702        # core reset right after an event header of the short plan

FLAG_RESET = 1
FLAG_PHASE_OK = 2
FLAG_READ = 4
FLAG_ACCEPT = 8
FLAG_BC_RESET = 16
FLAG_EC_RESET = 32
FLAG_SNAPSHOT = 64
FLAG_FRAME_RESET = 128       # readout_tx alone, the model does not see it
FLAG_TTC_LOST = 256


# MODEL WITH THE COUNTS OF THE REGISTERS
class BoardReadout(Readout):
    """Readout that tells what each crossing took and started, for ACCEPTS_TAKEN, EVENTS_SENT and MARKERS_SENT."""

    def __init__(self, l0_depth):
        super().__init__(l0_depth=l0_depth)
        self.taken = False
        self.started = None

    def step(self, record=None, accept=False, bc_reset=False, ec_reset=False, calibrated=True):
        """One crossing; started tells whether it opened an event or a marker."""
        self.taken = False
        between = not self.held and not self.sending and calibrated
        word = super().step(record, accept, bc_reset, ec_reset, calibrated)
        self.started = None
        if between and word != READOUT_IDLE:
            self.started = "marker" if (word >> 25) & 1 else "event"
        return word

    def _accept(self):
        self.taken = super()._accept()
        return self.taken


# SCENARIOS
class Plan:
    def __init__(self, crossings, seed):
        self.crossings = crossings
        self.random = random.Random(seed)
        self.flags = [FLAG_PHASE_OK | FLAG_READ] * crossings
        self.depth = [MAX_L0_DEPTH] * crossings
        self.reset_starts = {}

    def set(self, crossing, flag):
        self.flags[crossing] |= flag

    def clear(self, crossing, flag):
        self.flags[crossing] &= ~flag

    def core_reset(self, start, power_on=False):
        """Reset for 16 crossings and no read whose pipeline meets it.

        A register reset leaves the phase calibrated, so commands go on. At
        power-on the phase is calibrated in the 8 crossings after the reset,
        and no command is seen before.
        """
        blind = RESET_CROSSINGS + CALIBRATION_CROSSINGS if power_on else 0
        self.reset_starts[start] = blind
        for crossing in range(max(start - 2, 0), min(start + RESET_CROSSINGS + CALIBRATION_CROSSINGS, self.crossings)):
            self.clear(crossing, FLAG_READ)
            if start <= crossing < start + blind:
                self.clear(crossing, FLAG_PHASE_OK | FLAG_ACCEPT | FLAG_BC_RESET | FLAG_EC_RESET)
            if start <= crossing < start + RESET_CROSSINGS:
                self.set(crossing, FLAG_RESET)

    def phase_loss(self, start, length):
        """The crossing phase is lost without a core reset: no read, step or command in the gap."""
        for crossing in range(start, min(start + length, self.crossings)):
            self.clear(crossing, FLAG_PHASE_OK | FLAG_READ | FLAG_ACCEPT | FLAG_BC_RESET | FLAG_EC_RESET)

    def accepts_every(self, start, end, every):
        for crossing in range(start, end, every):
            self.set(crossing, FLAG_ACCEPT)

    def depth_from(self, start, depth):
        for crossing in range(start, self.crossings):
            self.depth[crossing] = depth

    def random_accepts(self, start, end, rate_mhz=1.1):
        for crossing in range(start, end):
            if self.flags[crossing] & FLAG_PHASE_OK and self.random.random() < rate_mhz / CROSSING_MHZ:
                self.set(crossing, FLAG_ACCEPT)

    def burst(self, start, length):
        for crossing in range(start, start + length):
            self.set(crossing, FLAG_ACCEPT)

    def quiet(self, start):
        self.clear_accepts(start, self.crossings)

    def clear_accepts(self, start, end):
        for crossing in range(start, end):
            self.clear(crossing, FLAG_ACCEPT)


def short_plan(seed):
    plan = Plan(10600, seed)
    plan.core_reset(0, power_on=True)
    plan.set(1000, FLAG_SNAPSHOT)
    plan.depth_from(0, 80)
    plan.set(40, FLAG_BC_RESET)
    plan.random_accepts(41, 1400)
    plan.burst(100, 3)                       # refused before the ring is ready
    plan.burst(121, 2)                       # the last refused and the first served at depth 80
    plan.clear_accepts(600, 700)
    plan.set(700, FLAG_ACCEPT)               # its header goes out in 701, the reset cuts the rest
    plan.core_reset(CUT_AFTER_HEADER)
    plan.set(730, FLAG_BC_RESET)
    plan.burst(1400, 45)                     # full derandomizer and markers
    plan.random_accepts(1445, 2400)
    plan.set(2000, FLAG_EC_RESET | FLAG_ACCEPT)
    plan.set(2200, FLAG_EC_RESET)
    plan.depth_from(2400, 1)
    plan.random_accepts(2400, 3400)
    plan.burst(2400, 2)
    plan.set(3000, FLAG_SNAPSHOT)
    for crossing in range(3500, 3508):
        plan.set(crossing, FLAG_FRAME_RESET)
    plan.depth_from(3400, 160)
    plan.random_accepts(3400, 4400)
    plan.burst(4400, 60)
    plan.core_reset(4470)                    # events queued
    plan.burst(4460, 40)                     # an accept in every crossing of the reset
    plan.set(4520, FLAG_BC_RESET | FLAG_ACCEPT)
    plan.random_accepts(4495, 5600)
    plan.burst(4600, 4)
    plan.burst(4681, 2)                      # the last refused and the first served at depth 160
    plan.set(5000, FLAG_SNAPSHOT)
    plan.depth_from(5600, 80)
    plan.burst(5600, 320)                    # more items than the queue holds
    plan.random_accepts(5920, 6500)
    for crossing in range(6100, 6110):
        plan.set(crossing, FLAG_TTC_LOST)
    plan.set(6200, FLAG_SNAPSHOT)
    plan.core_reset(6300)
    plan.burst(6290, 40)
    plan.set(6310, FLAG_EC_RESET)            # inside the reset, with an accept
    plan.set(6400, FLAG_BC_RESET)
    plan.quiet(6500)

    # Phase losses without a core reset. The accepts after the first select
    # crossings of its gap and older ones until the BC reset at 6900, and
    # 6921 and 6922 straddle the first served accept at L0_DEPTH 20. The
    # second comes with a full derandomizer and lasts longer than the ring
    # margin, so the queued events must still find their entries.
    plan.depth_from(6550, 20)
    plan.accepts_every(6600, 6900, 20)
    plan.phase_loss(6713, 8)
    plan.phase_loss(6811, 3)
    plan.set(6900, FLAG_BC_RESET)
    plan.burst(6915, 1)
    plan.burst(6921, 2)
    plan.accepts_every(6940, 7100, 20)
    plan.depth_from(7100, 160)
    plan.burst(7400, 34)
    plan.phase_loss(7445, 500)
    plan.set(8000, FLAG_BC_RESET)
    plan.accepts_every(8010, 8300, 13)
    plan.random_accepts(8300, 9800)
    plan.set(9000, FLAG_SNAPSHOT)
    plan.set(9500, FLAG_EC_RESET)
    plan.quiet(9800)
    plan.set(plan.crossings - 40, FLAG_SNAPSHOT)
    return plan


def long_plan(seed):
    plan = Plan(200000, seed)
    plan.core_reset(0, power_on=True)
    plan.set(40, FLAG_BC_RESET)
    plan.random_accepts(41, 198800)
    for crossing in (50000, 150000):
        plan.set(crossing, FLAG_EC_RESET)
    plan.set(100000, FLAG_SNAPSHOT)
    plan.quiet(198800)
    plan.set(plan.crossings - 40, FLAG_SNAPSHOT)
    return plan


# RECORDS
CLASS_WEIGHTS = (4, 4, 1, 1)                 # cluster, idle, masked, flagged


def make_record(rng, crossing):
    return {
        "bcid": (crossing * 7 + 11) % 3564,
        "classes": rng.choices(range(4), weights=CLASS_WEIGHTS, k=NUM_LINKS),
        "words": [rng.getrandbits(28) for _ in range(NUM_LINKS)],
        "energy_sum": rng.getrandbits(12),
        "spd_count": rng.getrandbits(4),
        "lost_count": rng.getrandbits(4),
    }


# RUN
def run(plan, seed):
    rng = random.Random(seed + 1)
    unit = BoardReadout(plan.depth[0])
    counters = dict.fromkeys(("accepts", "sent", "markers", "lost"), 0)
    stimulus, words, snapshots = [], [], []
    occupancy_max = 0
    accepts_since_ecr = 0
    for crossing in range(plan.crossings):
        flags = plan.flags[crossing]
        if crossing in plan.reset_starts:
            blind = plan.reset_starts[crossing]
            unit.core_reset(RESET_CROSSINGS, blind)
            counters = dict.fromkeys(counters, 0)
        if flags & FLAG_SNAPSHOT:
            # Every accept since the last event-counter reset has its number, reset or not.
            if unit.event_counter != accepts_since_ecr:
                raise SystemExit(f"crossing {crossing}: the model counts {unit.event_counter} events, "
                                 f"the plan {accepts_since_ecr} accepts")
            snapshots.append((crossing, [unit.event_counter, unit.refused, counters["accepts"], counters["sent"],
                                         counters["markers"], counters["lost"], int(unit.numbers_doubtful)]))
        if flags & FLAG_EC_RESET:
            accepts_since_ecr = 0
        accepts_since_ecr += bool(flags & FLAG_ACCEPT)
        if flags & FLAG_TTC_LOST:
            unit.doubt_numbers()
        if crossing and plan.depth[crossing] != plan.depth[crossing - 1]:
            unit.set_l0_depth(plan.depth[crossing])
        record = make_record(rng, crossing)
        lost_before = unit.lost
        word = unit.step(record if flags & FLAG_READ else None, bool(flags & FLAG_ACCEPT),
                         bool(flags & FLAG_BC_RESET), bool(flags & FLAG_EC_RESET), bool(flags & FLAG_PHASE_OK))
        words.append(word)
        occupancy_max = max(occupancy_max, unit.occupancy())
        counters["accepts"] += unit.taken
        counters["lost"] += unit.lost - lost_before
        if unit.started:
            counters["markers" if unit.started == "marker" else "sent"] += 1
        classes = sum(value << (2 * link) for link, value in enumerate(record["classes"]))
        stimulus.append(f"{flags:03x} {plan.depth[crossing]:02x} {record['bcid']:03x} {record['energy_sum']:03x} "
                        f"{record['spd_count']:x} {record['lost_count']:x} {classes:07x} "
                        + " ".join(f"{value:07x}" for value in record["words"]))
    if unit.queue or unit.sending:
        raise SystemExit("the plan ends before the derandomizer has drained")
    header = words[CUT_AFTER_HEADER - 1]
    if CUT_AFTER_HEADER in plan.reset_starts and not (words[CUT_AFTER_HEADER - 2] == READOUT_IDLE and is_header(header)
                                                      and not header >> 25 & 1 and words[CUT_AFTER_HEADER] == READOUT_IDLE):
        raise SystemExit(f"no event header right before the core reset at {CUT_AFTER_HEADER}")
    ready = unit.ready(unit.crossing - unit.l0_depth)
    status = (int(unit.numbers_doubtful) << 27) | (int(unit.lost > 0) << 26) | (int(unit.bcr_seen) << 25) \
        | (int(ready) << 24) | (occupancy_max << 8)
    return stimulus, words, snapshots, status, unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("form", choices=("short", "long"))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    plan = short_plan(args.seed) if args.form == "short" else long_plan(args.seed)
    stimulus, words, snapshots, status, unit = run(plan, args.seed)

    frames = decode_stream(words)
    events = sum(1 for frame in frames if not frame["marker"] and not frame["cut"])
    cut = sum(1 for frame in frames if frame["cut"])
    markers = len(frames) - events - cut
    numbers = len(frames) + unit.lost
    if numbers != sum(1 for flags in plan.flags if flags & FLAG_ACCEPT):
        raise SystemExit(f"{numbers} frames and lost markers for {sum(1 for flags in plan.flags if flags & FLAG_ACCEPT)} accepts")

    directory = Path(args.directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.txt").write_text(f"{plan.crossings}\n" + "\n".join(stimulus) + "\n")
    (directory / "expected.txt").write_text("\n".join(f"{word:07x}" for word in words) + "\n")
    lines = [f"{len(snapshots)} {status:08x}"]
    lines += [f"{crossing} " + " ".join(f"{value & 0xFFFFFFFF:08x}" for value in values)
              for crossing, values in snapshots]
    (directory / "registers.txt").write_text("\n".join(lines) + "\n")
    busy = sum(1 for word in words if word != READOUT_IDLE)
    print(f"{args.form}: {plan.crossings} crossings, {events} events, {markers} markers, {cut} cut, "
          f"{unit.refused} refused, {unit.lost} markers lost, {busy} busy crossings")


if __name__ == "__main__":
    main()
