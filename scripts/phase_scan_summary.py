#!/usr/bin/env python3
"""Judge the runs of the phase_scan case over a sweep of link insertion offsets."""

import argparse
import os
import re
import sys

UI_PS = 24950.1 / 14
NUM_LINKS = 14
LINKS_PER_SIDE = 7
MIN_OFFSETS = 8
LATENCY_TOLERANCE_PS = 10.0
# What the 4-tap steps and the rounding allow, in half taps, from a clean start and from one in the window
CENTRE_HALF_TAPS = 5
WINDOW_START_HALF_TAPS = 10

FINAL = re.compile(r"^(\d+) passed, (\d+) failed$")
INSERTION = re.compile(r"^link insertion offset (\d+) ps left, (\d+) ps right, eye check (on|off)$")
EYE = re.compile(r"^eye link (\d+) pair (\d) crossing (-?\d+): tap (\d+), register (\d+), scan from tap (\d+) gives "
                 r"(\d+) or (\d+), start +(clean|in the window), clean taps (\d+) to (\d+), sample (-?\d+\.\d) ps from "
                 r"the bit centre$")
EYE_COUNTS = re.compile(r"^eye checks: at least (\d+) locks on every enabled pair, (\d+) and (\d+) trainings "
                        r"expected left and right$")
RELOCK = re.compile(r"^latency after the (.+) of crossing (\d+): first data crossing (\d+), (-?\d+\.\d+) ps from "
                    r"the ttc_clk edge, (-?\d+\.\d+) ps from the earliest link$")
LATENCY = re.compile(r"^latency (-?\d+\.\d+) ps \((\d+\.\d+) crossings\) from the ttc_clk edge of the crossing$")
EARLIEST = re.compile(r"^latency from the first bit of the earliest link: (-?\d+\.\d+) to (-?\d+\.\d+) ps ")


def side(link):
    return 0 if link < LINKS_PER_SIDE else 1


def judge_run(path, left, right):
    """Returns (row, problems) for one run folder."""
    problems = []
    row = {"left": left, "right": right, "checks": "", "eyes": 0, "taps": ["", ""], "moved": 0, "starts": 0, "window_starts": 0, "tracked": ["", ""],
           "worst_offset": None, "latency": "", "relocks": [], "earliest": "", "result": "fail"}

    status_path = os.path.join(path, "status")
    log_path = os.path.join(path, "tb.log")
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        return row, [f"{path}: no status or no tb.log"]
    with open(status_path) as handle:
        status_text = handle.read().strip()
    if status_text != "0":
        problems.append(f"{path}: exit status {status_text or 'missing'}")
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    final = [FINAL.match(line) for line in lines if line.strip()]
    if not final or final[-1] is None:
        problems.append(f"{path}: the log does not end with the count of checks")
    else:
        passed, failed = int(final[-1].group(1)), int(final[-1].group(2))
        row["checks"] = f"{passed:,} passed, {failed} failed"
        if failed or not passed:
            problems.append(f"{path}: {passed} passed, {failed} failed")

    insertion = [INSERTION.match(line) for line in lines if line.startswith("link insertion offset")]
    if len(insertion) != 1 or insertion[0] is None:
        problems.append(f"{path}: no readable line with the insertion offsets")
    elif (int(insertion[0].group(1)), int(insertion[0].group(2)), insertion[0].group(3)) != (left, right, "on"):
        problems.append(f"{path}: ran at {insertion[0].group(0)}, expected {left} ps left and {right} ps right "
                        f"with the eye check on")

    # Eye lines, every one parsed and judged again
    taps = {}
    expected = None
    for line in lines:
        if line.startswith("eye link"):
            match = EYE.match(line)
            if not match:
                problems.append(f"{path}: cannot read '{line}'")
                continue
            link, pair, _, tap, register, start, result, other, start_kind, low, high, offset = match.groups()
            link, pair, tap = int(link), int(pair), int(tap)
            low, high = int(low), int(high)
            row["eyes"] += 1
            taps.setdefault((link, pair), []).append(tap)
            if int(register) != tap:
                problems.append(f"{path}: link {link} pair {pair} register tap {register}, DELAYF tap {tap}")
            if tap not in (int(result), int(other)):
                problems.append(f"{path}: link {link} pair {pair} tap {tap} is not the scan result {result} or {other} "
                                f"from tap {start}")
            if int(start) != 64:
                row["starts"] += 1
            if start_kind != "clean":
                row["window_starts"] += 1
            tolerance = CENTRE_HALF_TAPS if start_kind == "clean" else WINDOW_START_HALF_TAPS
            if abs(2 * tap - low - high) > tolerance:
                problems.append(f"{path}: link {link} pair {pair} tap {tap} is off the middle of taps {low} to {high}")
            offset = abs(float(offset))
            if row["worst_offset"] is None or offset > row["worst_offset"]:
                row["worst_offset"] = offset
        elif line.startswith("eye checks:"):
            match = EYE_COUNTS.match(line)
            if not match:
                problems.append(f"{path}: cannot read '{line}'")
            else:
                expected = (int(match.group(2)), int(match.group(3)))
    if expected is None:
        problems.append(f"{path}: no count of expected trainings")
    else:
        for link in range(NUM_LINKS):
            for pair in range(2):
                seen = len(taps.get((link, pair), []))
                if seen < expected[side(link)]:
                    problems.append(f"{path}: link {link} pair {pair} checked at {seen} locks, "
                                    f"{expected[side(link)]} expected")
    for number in range(2):
        first_taps = [values[0] for (link, _), values in taps.items() if side(link) == number and values]
        if first_taps:
            row["taps"][number] = f"{min(first_taps)} to {max(first_taps)}"
    row["moved"] = sum(1 for values in taps.values() if len(set(values)) > 1)
    for number, link in enumerate((0, LINKS_PER_SIDE)):
        values = taps.get((link, 0), [])
        row["tracked"][number] = "/".join(str(value) for value in sorted(set(values)))

    # Latency after every relock
    main = [LATENCY.match(line) for line in lines if line.startswith("latency ") and "from the ttc_clk edge of" in line]
    if len(main) != 1 or main[0] is None:
        problems.append(f"{path}: no readable latency line")
        reference = None
    else:
        reference = float(main[0].group(1))
        row["latency"] = f"{reference:,.1f} ps"
    for line in lines:
        if line.startswith("latency after the"):
            match = RELOCK.match(line)
            if not match:
                problems.append(f"{path}: cannot read '{line}'")
            elif match.group(1) == "ttc start":
                row["relocks"].append((float(match.group(4)), float(match.group(5))))
    if expected is not None and len(row["relocks"]) != expected[0] - 1:
        problems.append(f"{path}: {len(row['relocks'])} relock latencies, {expected[0] - 1} ttc outages")
    if not row["relocks"]:
        problems.append(f"{path}: no relock latency")
    for from_edge, _ in row["relocks"]:
        if reference is not None and abs(from_edge - reference) > LATENCY_TOLERANCE_PS:
            problems.append(f"{path}: a relock gives {from_edge:.1f} ps against {reference:.1f} ps")
    earliest = [EARLIEST.match(line) for line in lines if line.startswith("latency from the first bit of the earliest")]
    if len(earliest) == 1 and earliest[0]:
        row["earliest"] = f"{float(earliest[0].group(2)) / 24950.1:.4f}"
    else:
        problems.append(f"{path}: no readable latency from the earliest link")

    if not problems:
        row["result"] = "pass"
    return row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sweep folder, or one run folder with --single")
    parser.add_argument("--offsets", required=True, help="insertion offsets in ps, the left side in this order")
    parser.add_argument("--seed", required=True)
    parser.add_argument("--single", action="store_true", help="one run at the two offsets given")
    parser.add_argument("--out", help="markdown summary")
    args = parser.parse_args()

    try:
        offsets = [int(text) for text in args.offsets.split()]
    except ValueError:
        sys.exit(f"phase_scan_summary: cannot read the offsets '{args.offsets}'")

    problems = []
    if args.single:
        if len(offsets) != 2:
            sys.exit("phase_scan_summary: --single takes one left and one right offset")
        runs = [(args.folder, offsets[0], offsets[1])]
    else:
        runs = [(os.path.join(args.folder, f"left{left}_right{right}"), left, right)
                for left, right in zip(offsets, reversed(offsets))]
        for number, name in enumerate(("left", "right")):
            seen = sorted({run[1 + number] for run in runs})
            if len(seen) < MIN_OFFSETS:
                problems.append(f"{name} side: {len(seen)} offsets, at least {MIN_OFFSETS} needed")
            if not seen or seen[-1] - seen[0] < UI_PS:
                problems.append(f"{name} side: offsets span less than one UI ({UI_PS:.1f} ps)")

    rows = []
    for path, left, right in runs:
        row, found = judge_run(path, left, right)
        rows.append(row)
        problems += found

    table = ["| left, ps | right, ps | checks | eye checks | taps, link 0 pair 0 | taps, link 7 pair 0 | first taps, left "
             "| first taps, right | pairs whose tap "
             "moved | scans not from tap 64 | scans from inside the window | worst sample offset, ps | latency from the ttc edge | relocks at that latency | from the "
             "earliest link, crossings | result |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        same = sum(1 for from_edge, _ in row["relocks"]
                   if row["latency"] and abs(from_edge - float(row["latency"][:-3].replace(",", ""))) <= LATENCY_TOLERANCE_PS)
        worst = "" if row["worst_offset"] is None else f"{row['worst_offset']:.1f}"
        table.append(f"| {row['left']} | {row['right']} | {row['checks']} | {row['eyes']} | {row['tracked'][0]} | "
                     f"{row['tracked'][1]} | {row['taps'][0]} | "
                     f"{row['taps'][1]} | {row['moved']} | {row['starts']} | {row['window_starts']} | {worst} | {row['latency']} | {same} of "
                     f"{len(row['relocks'])} | {row['earliest']} | {row['result']} |")
    text = f"seed {args.seed}\n\n" + "\n".join(table) + "\n"
    if problems:
        text += "\n" + "\n".join(f"FAIL {problem}" for problem in problems) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
