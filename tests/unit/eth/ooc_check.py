#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: ooc_check.py PNR_LOG TARGET_MHZ CLOCK...")
        return 2
    log_path, target, clocks = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    try:
        text = open(log_path).read()
    except OSError as error:
        print("ooc_check: cannot read %s: %s" % (log_path, error))
        return 1

    # The last report in the log is the one after routing.
    found = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz", text):
        found[match.group(1)] = float(match.group(2))

    status = 0
    for clock in clocks:
        names = [name for name in found if name == clock or name.endswith("$" + clock) or clock in name.split(".")]
        if not names:
            print("ooc_check: FAIL %s: no frequency reported" % clock)
            status = 1
            continue
        value = min(found[name] for name in names)
        verdict = "pass" if value >= target else "FAIL"
        if value < target:
            status = 1
        print("ooc_check: %s %s: %.2f MHz against %.0f MHz" % (verdict, clock, value, target))
    return status


if __name__ == "__main__":
    sys.exit(main())
