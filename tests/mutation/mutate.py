#!/usr/bin/env python3
"""Planted-fault check: draws mutants into a committed table and runs them.

draw: picks lines at random (seeded) in the RTL and the constraints, and
      appends one row per mutant to the table; rows already there are kept.
run:  applies each row to a copy of the checkout and runs the check that
      must catch it; every mutant must make its check fail.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutation/mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check"]

# Operators: name, applies-to regex, replacement function
OPERATORS = {
    "negate-equality": (re.compile(r"(?<![=!<>])==(?!=)"), lambda m: "!="),
    "swap-and-or": (re.compile(r"&&"), lambda m: "||"),
    "off-by-one": (re.compile(r"(?<![\w'.])([1-9][0-9]?)(?![\w'.])"), lambda m: str(int(m.group(1)) + 1)),
    "invert-condition": (re.compile(r"\bif \("), lambda m: "if (!"),
    "io-type": (re.compile(r"IO_TYPE=LVDS\b"), lambda m: "IO_TYPE=LVCMOS25"),
    "frequency": (re.compile(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz"),
                  lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHz"),
}

# Which operators may be drawn where, and the check that must catch the fault
TARGETS = [
    ("rtl/select_side.sv", ["negate-equality", "off-by-one", "invert-condition"], "unit-sel"),
    ("rtl/select_middle.sv", ["negate-equality", "off-by-one", "invert-condition"], "unit-sel"),
    ("rtl/message_build.sv", ["negate-equality", "swap-and-or", "off-by-one"], "unit-sel"),
    ("rtl/ttc_unit.sv", ["negate-equality", "swap-and-or", "off-by-one"], "unit-sel"),
    ("rtl/link_rx.sv", ["negate-equality", "swap-and-or", "off-by-one"], "unit-link_rx"),
    ("rtl/realign_seq.sv", ["negate-equality", "swap-and-or", "invert-condition"], "unit-core"),
    ("rtl/realign_link.sv", ["negate-equality", "swap-and-or", "invert-condition"], "unit-core"),
    ("rtl/frame_phase_cal.sv", ["negate-equality", "off-by-one"], "unit-clocks"),
    ("constraints/board.lpf", ["io-type", "frequency"], "ci-synth"),
    ("rtl/readout_core.sv", ["negate-equality", "swap-and-or", "off-by-one"], "unit-readout"),
    ("rtl/reg_protocol.sv", ["negate-equality", "swap-and-or", "invert-condition"], "unit-regproto"),
    ("rtl/hist_ctrl.sv", ["negate-equality", "swap-and-or", "off-by-one"], "unit-spy"),
    ("rtl/hist_link.sv", ["negate-equality", "swap-and-or", "off-by-one"], "unit-spy"),
    ("rtl/eth_rx_check.sv", ["negate-equality", "swap-and-or", "invert-condition"], "unit-eth"),
]


def code_part(line):
    return line.split("//", 1)[0] if not line.lstrip().startswith("#") else ""


def candidates(path, operators):
    found = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, text in enumerate(lines, 1):
        body = text if path.endswith(".lpf") else code_part(text)
        if path.endswith(".lpf") and text.lstrip().startswith("#"):
            continue
        if not path.endswith(".lpf") and (re.match(r"\s*(module|import|parameter|localparam|input|output|logic)\b", body)):
            continue
        for name in operators:
            pattern, _ = OPERATORS[name]
            if pattern.search(body):
                found.append((number, name, text))
    return found


def apply(text, operator):
    pattern, replace = OPERATORS[operator]
    return pattern.sub(replace, text, count=1)


def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader((row for row in handle if not row.startswith("#")), delimiter="\t"))


def draw(count, seed, only=None):
    rows = load()
    used = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(seed)
    added = 0
    targets = [t for t in TARGETS if not only or t[0] in only]
    if only and len(targets) != len(only):
        sys.exit(f"mutate: not every file of {only} is a target")
    # every draw includes a constraint or flow fault, unless it is limited
    # to named files
    order = [t for t in targets if t[0].endswith(".lpf")] + rng.sample([t for t in targets if not t[0].endswith(".lpf")], k=len([t for t in targets if not t[0].endswith(".lpf")]))
    for path, operators, check in order:
        if added >= count:
            break
        options = [c for c in candidates(path, operators) if (path, str(c[0])) not in used]
        if not options:
            continue
        number, operator, text = rng.choice(options)
        rows.append({"id": f"M{len(rows) + 1}", "file": path, "line": str(number), "operator": operator,
                     "original": text.strip(), "mutated": apply(text, operator).strip(), "check": check})
        added += 1
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by tests/mutation/mutate.py draw; rows are only added.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{added} mutants drawn, {len(rows)} in the table")


def run(build, selected):
    rows = [row for row in load() if not selected or row["id"] in selected]
    if not rows:
        print("mutation: the table is empty")
        return 1
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True, text=True,
                           check=True).stdout.split()
    killed = survived = broken = 0
    for row in rows:
        work = os.path.abspath(os.path.join(build, row["id"]))
        shutil.rmtree(work, ignore_errors=True)
        source = os.path.join(work, "src")
        for name in files:
            if name.startswith("build"):
                continue
            target = os.path.join(source, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.isfile(name):
                shutil.copy2(name, target)
        path = os.path.join(source, row["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1].strip() != row["original"]:
            print(f"{row['id']} line gone: {row['file']}:{number} no longer reads as drawn")
            broken += 1
            continue
        mutated = apply(lines[number - 1], row["operator"])
        if mutated.strip() != row["mutated"]:
            print(f"{row['id']} operator no longer applies as drawn")
            broken += 1
            continue
        lines[number - 1] = mutated
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        start = time.time()
        log = os.path.join(work, "check.log")
        with open(log, "w") as handle:
            result = subprocess.run(["make", "-C", source, f"BUILD={os.path.join(work, 'build')}", row["check"]],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        took = time.time() - start
        if result.returncode != 0:
            killed += 1
            print(f"{row['id']} killed by {row['check']} in {took:.0f} s: {row['file']}:{number} {row['operator']}")
        else:
            survived += 1
            print(f"{row['id']} SURVIVED {row['check']}: {row['file']}:{number} {row['operator']} (log {log})")
    print(f"{killed} passed, {survived + broken} failed")
    return 0 if survived == 0 and broken == 0 and killed > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--count", type=int, default=3)
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--only", nargs="+", help="draw only in these target files")
    p_run = sub.add_parser("run")
    p_run.add_argument("--build", default="build/mutation")
    p_run.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.only)
        return 0
    return run(args.build, set(args.ids))


if __name__ == "__main__":
    sys.exit(main())
