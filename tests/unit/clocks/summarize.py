import re
import sys
from pathlib import Path

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
STARTS = re.compile(r"^start positions side ([01]):((?: \d+){7})$")
DECISIONS = re.compile(r"^plain decisions side ([01]):((?: \d+){14})$")


def read_log(path):
    closing = None
    starts = {}
    decisions = {}
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        match = CLOSING.match(line)
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
        match = STARTS.match(line)
        if match:
            starts[int(match.group(1))] = [int(value) for value in match.group(2).split()]
        match = DECISIONS.match(line)
        if match:
            decisions[int(match.group(1))] = [int(value) for value in match.group(2).split()]
    return closing, starts, decisions


def main(paths):
    closing_only = "--closing-only" in paths
    paths = [path for path in paths if path != "--closing-only"]
    if not paths:
        print("summarize: no logs given")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    starts = {0: [0] * 7, 1: [0] * 7}
    decisions = {0: [0] * 14, 1: [0] * 14}

    # RUNS
    for name in paths:
        path = Path(name)
        if not path.is_file():
            print(f"{name}: log missing")
            failed += 1
            continue
        closing, run_starts, run_decisions = read_log(path)
        if closing is None:
            print(f"{name}: no closing line, the run crashed or timed out")
            failed += 1
            continue
        passed += closing[0]
        failed += closing[1]
        if closing[1]:
            print(f"{name}: {closing[1]} failed")
        if closing_only:
            continue
        for side in (0, 1):
            if side not in run_starts or side not in run_decisions:
                print(f"{name}: start positions of side {side} missing")
                failed += 1
                continue
            starts[side] = [a + b for a, b in zip(starts[side], run_starts[side])]
            decisions[side] = [a + b for a, b in zip(decisions[side], run_decisions[side])]

    # COVERAGE OF THE DIVIDER START POSITIONS
    for side in (() if closing_only else (0, 1)):
        missing = [position for position, count in enumerate(starts[side]) if count == 0]
        total = sum(starts[side])
        print(f"side {side}: {total} calibration starts, by start position {starts[side]}")
        print(f"side {side}: plain 0/1 decision by A edge position {decisions[side]}")
        if missing:
            print(f"side {side}: start positions {missing} never drawn")
            failed += 1
        else:
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
