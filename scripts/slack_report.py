#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_timing import Design, TimingError, read_clock_table  # noqa: E402

PORT = "$port"


class PortClockDesign(Design):
    """A design whose clocks may enter on top-level ports, as in an out-of-context run.

    nextpnr places no I/O buffer out of context, so such a clock net has no driver.
    Its root is then the port itself, keyed 'port:NAME', with no insertion delay."""

    def root_of(self, pin):
        bit = self.net_of(pin)
        if bit is not None and bit not in self.driver:
            names = sorted(self.net_names.get(bit, []), key=len)
            if not names:
                raise TimingError("clock pin %s/%s has no driver and no name" % pin)
            return (PORT, names[0])
        return super().root_of(pin)

    def root_key(self, root):
        if root[0] == PORT:
            return "port:" + root[1]
        return super().root_key(root)

    def names_of(self, pin):
        if pin[0] == PORT:
            return [pin[1]]
        return super().names_of(pin)

    def insertion(self, pin):
        bit = self.net_of(pin)
        if bit is None or bit not in self.driver:
            return (0, 0)
        return super().insertion(pin)


def instance_of(cell, depth):
    """Hierarchical instance of a cell: its leading u_*/g_* scopes, link indices folded."""
    scopes = []
    for part in cell.split("."):
        if not re.match(r"^[ug]_\w+(\[\d+\])?$", part):
            break
        scopes.append(re.sub(r"\[\d+\]$", "[*]", part))
    if depth:
        scopes = scopes[:depth]
    return ".".join(scopes) or "(top)"


def short(cell):
    return re.sub(r"(_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DPR16X4)\w*)$", "", cell)


def slacks(design, domain, period):
    """Setup slack (ps) of every end point that a register of the same domain reaches."""
    rows = []
    for endpoint in design.endpoints:
        if endpoint["capture"] != domain:
            continue
        value = design.arrival.get(endpoint["pin"], {}).get(domain)
        if value is None:
            continue
        launch_pin = value["start"]["launch"]
        if launch_pin not in design.clock_pin_set:
            continue
        launch_insertion = design.insertion(launch_pin)
        capture_insertion = design.insertion(endpoint["clock_pin"])
        limit = period / 2 if endpoint["edge"] == "negedge" else period
        common = 0
        if design.net_of(launch_pin) == design.net_of(endpoint["clock_pin"]):
            common = min(launch_insertion[1] - launch_insertion[0],
                         capture_insertion[1] - capture_insertion[0])
        setup = (limit - (launch_insertion[1] + value["max"] + endpoint["setup"][1])
                 + capture_insertion[0] + common)
        rows.append({"pin": endpoint["pin"], "launch": launch_pin, "slack": setup,
                     "arrival": launch_insertion[1] + value["max"] + endpoint["setup"][1] - capture_insertion[0]})
    return rows


def path_lines(design, row, domain):
    lines = []
    previous = None
    for pin in design.trace(row["pin"], domain):
        at = design.arrival[pin][domain]["max"]
        step = at - previous if previous is not None else at
        previous = at
        lines.append("    %7.2f %+6.2f  %s/%s" % (at / 1000, step / 1000, short(pin[0]), pin[1]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Failing end points of one clock domain, grouped by instance")
    parser.add_argument("--routed", required=True, help="routed.json written by nextpnr")
    parser.add_argument("--sdf", required=True, help="routed.sdf of the same run")
    parser.add_argument("--clocks", help="clock table (domain, source, MHz)")
    parser.add_argument("--clock", action="append", default=[],
                        help="extra clock table row DOMAIN:SOURCE:MHZ (port:clk for an out-of-context run)")
    parser.add_argument("--domain", required=True)
    parser.add_argument("--mhz", type=float, help="time the domain at this frequency instead of the table's")
    parser.add_argument("--margin", type=float, default=0.0, help="also list end points with less slack (ns)")
    parser.add_argument("--depth", type=int, default=0, help="instance levels kept for grouping (0 keeps all)")
    parser.add_argument("--paths", type=int, default=20, help="groups whose worst path is printed")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--check", action="store_true", help="exit 1 when any end point is below the margin")
    args = parser.parse_args()

    table = read_clock_table(args.clocks) if args.clocks else []
    for text in args.clock:
        fields = text.rsplit(":", 1)
        domain, source = fields[0].split(":", 1)
        table.append({"domain": domain, "source": source, "mhz": float(fields[1])})
    if not table:
        raise TimingError("no clock table: give --clocks or --clock")
    design = PortClockDesign(args.routed, args.sdf, table)
    design.propagate()
    if design.unannotated:
        print("warning: %d arcs without SDF delay" % len(design.unannotated), file=sys.stderr)
    mhz = args.mhz or next((row["mhz"] for row in table if row["domain"] == args.domain), None)
    if mhz is None:
        raise TimingError("domain %s is not in the clock table" % args.domain)
    period = 1e6 / mhz

    rows = slacks(design, args.domain, period)
    if not rows:
        raise TimingError("no end point of domain %s is reached from a register of that domain" % args.domain)
    failing = [row for row in rows if row["slack"] < args.margin * 1000]
    groups = defaultdict(list)
    for row in failing:
        key = (instance_of(row["launch"][0], args.depth), instance_of(row["pin"][0], args.depth))
        groups[key].append(row)
    order = sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1]))

    worst = min(rows, key=lambda row: row["slack"])
    lines = ["domain %s at %.2f MHz (%.0f ps): %d end points timed, %d below %.2f ns slack, worst %.3f ns "
             "(%.2f MHz)" % (args.domain, mhz, period, len(rows), len(failing), args.margin,
                             worst["slack"] / 1000, 1e6 / (period - worst["slack"])),
             "", "| worst ns | end points | source instance | sink instance |", "|---:|---:|---|---|"]
    for (source, sink), members in order:
        lines.append("| %.3f | %d | %s | %s |" % (min(r["slack"] for r in members) / 1000, len(members), source, sink))
    for (source, sink), members in order[:args.paths]:
        row = min(members, key=lambda r: r["slack"])
        lines += ["", "%s -> %s: %.3f ns" % (source, sink, row["slack"] / 1000)]
        lines += path_lines(design, row, args.domain)
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 1 if args.check and failing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TimingError, OSError, ValueError, KeyError) as error:
        print("slack_report: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(2)
