import json
import os

from .board import LINK_COUNTERS, BoardModel
from .message import IDLE_MESSAGE, to_hex
from .readout import EVENT_NUMBER_MASK
from .scenario import Plan
from .words import NUM_LINKS


def write_all(scenario, directory):
    plan = Plan(scenario)
    model = BoardModel(plan)
    os.makedirs(directory, exist_ok=True)
    model.cells.histogram_lines()
    model.cells.output_spy_reads()
    plan.regs = sorted(plan.regs + model.cells.lines, key=lambda item: item[0])
    lines = model.expectations()
    _links(plan, directory)
    _ttc(plan, directory)
    _regs(plan, directory)
    _events(plan, directory)
    _delays(plan, directory)
    _expected(plan, model, lines, directory)
    _counters(plan, model, directory)
    _readout(plan, model, directory)
    with open(os.path.join(directory, "scenario.json"), "w") as handle:
        json.dump(_resolved(plan), handle, indent=1)
    kinds = {}
    for _, kind, _ in lines:
        kinds[kind] = kinds.get(kind, 0) + 1
    return plan, model, kinds


def _write(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def _links(plan, directory):
    out = []
    for crossing in range(plan.crossings):
        fields = []
        for link in range(NUM_LINKS):
            item = plan.wire[link][crossing]
            if item == "Z":
                fields.append("Z")
            elif isinstance(item, tuple):
                fields.append("P" if not item[1] else f"P{item[1]:07x}")
            else:
                fields.append(f"{item:07x}")
        out.append(f"{crossing} " + " ".join(fields))
    _write(directory, "links.hex", out)


def _ttc(plan, directory):
    _write(directory, "ttc.hex", [f"{crossing} {command:x}" for crossing, command in enumerate(plan.ttc)])


def _regs(plan, directory):
    _write(directory, "regs.txt", [f"{crossing} {text}" for crossing, text in plan.regs])


def _events(plan, directory):
    events = []
    if plan.scenario["osc_ppm"]:
        events.append((0, f"osc_ppm {plan.scenario['osc_ppm']}"))
    for reset in plan.resets:
        if reset["domain"] == "core":
            events.append((reset["start"], "reset core"))
        else:
            events.append((reset["start"], f"reset {reset['domain']} {reset['end'] - reset['start']}"))
    for loss in plan.ttc_losses:
        events.append((loss["start"], "ttc stop"))
        events.append((loss["end"], f"ttc start {loss['phase_ps']}"))
    for fault in plan.pll_unlocks:
        events.append((fault["start"], f"pll_unlock {fault['domain']} {fault['end'] - fault['start']}"))
    for fault in plan.clock_stops:
        events.append((fault["start"], f"clock_stop {fault['domain']} {fault['end'] - fault['start']}"))
    for crossing in plan.snapshots + [_final_snapshot(plan)]:
        if crossing is not None:
            events.append((crossing, "snapshot"))
    notes = []
    for link, start, end in plan.deaths:
        notes.append((start, f"# {start} link_dead {link} (in links.hex)"))
        notes.append((end, f"# {end} link_back {link} (in links.hex)"))
    for crossing, link, kind in plan.errors:
        notes.append((crossing, f"# {crossing} error {kind} {link} (in links.hex)"))
    for prbs in plan.prbs:
        notes.append((prbs["start"], f"# {prbs['start']} prbs {prbs['link']} to {prbs['end']} (in links.hex)"))
    lines = sorted([(crossing, f"{crossing} {text}") for crossing, text in events] + notes)
    _write(directory, "events.txt", [text for _, text in lines])


def _final_snapshot(plan):
    return plan.crossings - 30 if plan.scenario["snapshot_at_end"] else None


def _delays(plan, directory):
    out = []
    for link in range(NUM_LINKS):
        pair0, pair1 = plan.pair_offsets[link]
        out.append(f"{link} {plan.skew[link]} {plan.phase_ps[link]} {plan.drift[link]} {pair0} {pair1}")
    _write(directory, "delays.txt", out)


def _expected(plan, model, lines, directory):
    out = [f"# idle message {to_hex(IDLE_MESSAGE)}"]
    for window in model.x_windows():
        out.append(f"# X {window.start} to {window.end - 1}: {window.reason}")
    for window in model.side_windows:
        out.append(f"# A {window.start} to {window.end - 1}: {window.reason}")
    for crossing, kind, messages in lines:
        out.append(f"{crossing} {kind} " + " ".join(to_hex(message) for message in messages))
    _write(directory, "expected.txt", out)


def _counters(plan, model, directory):
    out = [f"# READ_MISMATCHES and LAG_ERRORS may count one more on each link of the {window.side} "
           f"side from crossing {window.start}, in a read between the receiver reset and side_ok"
           for window in model.side_windows if window.counts]
    for snapshot in plan.snapshots + [_final_snapshot(plan)]:
        if snapshot is None:
            continue
        for name, (low, high) in model.global_counter_ranges(snapshot).items():
            out.append(f"{snapshot} {name} - {low} {high}")
        for link in range(NUM_LINKS):
            for name in LINK_COUNTERS:
                low, high = model.link_counter_range(link, name, snapshot)
                out.append(f"{snapshot} {name} {link} {low} {high}")
    _write(directory, "counters.txt", out)


def _readout(plan, model, directory):
    config = plan.scenario["config"]
    if isinstance(config["read_delay"], int):
        delay = config["read_delay"]
    else:
        delay = int(plan.scenario["accepts"]["read_delay"])
    frames = model.readout(delay // 3)
    out = [f"# readout frames for READ_DELAY {delay}"]
    for start, end, reason in model.readout_windows():
        out.append(f"# L {start} to {end}: {reason}")
    for frame in frames:
        number = f"{frame['number'] & EVENT_NUMBER_MASK:06x}"
        if frame["kind"] == "marker":
            out.append(f"{number} M")
        elif frame["kind"] == "lost":
            out.append(f"# {number} sent from crossing {frame['first']}: {frame['reason']}")
            out.append(f"{number} L")
        elif frame["kind"] == "unknown":
            out.append(f"# {number} crossing {frame['crossing']}: {frame['reason']}")
            out.append(f"{number} U {frame['bcid']:03x}")
        else:
            out.append(f"{number} E {frame['bcid']:03x} " + " ".join(f"{word:07x}" for word in frame["words"]))
    _write(directory, "readout.txt", out)


def _resolved(plan):
    return {
        "name": plan.name,
        "seed": plan.scenario["seed"],
        "crossings": plan.crossings,
        "bcid0": plan.bcid0,
        "first_bcr": plan.first_bcr,
        "commission": [plan.commission_at, plan.commission_end],
        "body": plan.body,
        "labels": plan.labels,
        "skew": plan.skew,
        "phase_ps": plan.phase_ps,
        "pair_offset_ps": plan.pair_offsets,
        "resets": plan.resets,
        "ttc_losses": plan.ttc_losses,
        "pll_unlocks": plan.pll_unlocks,
        "clock_stops": plan.clock_stops,
        "deaths": plan.deaths,
        "offsets": plan.offsets,
        "errors": plan.errors,
        "prbs": [{key: value for key, value in prbs.items() if key != "flip_crossings"} for prbs in plan.prbs],
        "sizes": plan.scenario["sizes"],
        "timing": plan.scenario["timing"],
        "readout_check": plan.scenario["readout_check"],
        "message_check": plan.scenario["message_check"],
        "eye_check": plan.scenario["eye_check"],
        "phase_watch": plan.scenario["phase_watch"],
        "host": plan.scenario["host"],
        "eth_tests": plan.scenario["eth_tests"],
        "flash_tests": plan.scenario["flash_tests"],
    }
