#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_timing import CONSTANT_CELLS, Design, TimingError, read_clock_table  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
INTERFACE_NOTE = REPO / "doc" / "interface.rst"
CLOCK_TABLE = REPO / "flow" / "clocks.tsv"

BUDGET_HEADER = ["item", "value", "basis"]
CLOCK_CELLS = ("DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
PIN_TOKEN = re.compile(r"``([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?``")
# Logic levels followed between a pad and its first or last register
MAX_LEVELS = 6


class SpecError(Exception):
    pass


# BUDGET TABLES
def read_budget_tables(path):
    """Every list-table of the note whose columns are item, value and basis."""
    lines = Path(path).read_text().splitlines()
    tables, current = [], None
    for number, line in enumerate(lines, 1):
        match = re.match(r"^\.\. list-table::\s*(.*)$", line)
        if match:
            current = {"title": match.group(1).strip(), "line": number, "rows": []}
            tables.append(current)
            continue
        if current is None:
            continue
        if line.strip().startswith(":") and not current["rows"]:
            continue
        if line.strip() and re.match(r"^\S", line):
            current = None
            continue
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            current["rows"].append({"cells": [match.group(1).strip()], "line": number})
            continue
        match = re.match(r"^     - (.*)$", line)
        if match and current["rows"]:
            current["rows"][-1]["cells"].append(match.group(1).strip())
            continue
        if line.strip() and current["rows"]:
            current["rows"][-1]["cells"][-1] += " " + line.strip()
    budgets = []
    for table in tables:
        if not table["rows"] or [c.lower() for c in table["rows"][0]["cells"]] != BUDGET_HEADER:
            continue
        if not table["title"]:
            raise SpecError("%s:%d: budget table without a title" % (path, table["line"]))
        table["rows"] = table["rows"][1:]
        budgets.append(table)
    if not budgets:
        raise SpecError("%s: no budget table (columns %s)" % (path, ", ".join(BUDGET_HEADER)))
    return budgets


def parse_pins(text):
    pins = []
    for name, first, last in PIN_TOKEN.findall(text):
        if first == "":
            pins.append((name, None))
        else:
            low, high = sorted((int(first), int(last or first)))
            pins += [(name, index) for index in range(low, high + 1)]
    return pins


def pin_matches(pin, pattern):
    name, index = pattern
    base, bit = split_pin(pin)
    return base == name and (index is None or bit == index)


def split_pin(pin):
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def parse_ns(text):
    match = re.fullmatch(r"(-?[\d.]+) ns", text.replace("\u2212", "-").strip())
    if not match:
        raise SpecError("cannot read '%s' as a figure in ns" % text)
    return float(match.group(1))


def parse_row(table, row, path):
    where = "%s:%d (%s)" % (path, row["line"], table["title"])
    if len(row["cells"]) != 3:
        raise SpecError("%s: row has %d cells: %s" % (where, len(row["cells"]), row["cells"]))
    item, value, basis = row["cells"]
    entry = {"table": table["title"], "item": item, "value_text": value, "basis": basis, "where": where}
    plain = basis.replace("``", "")
    if basis in ("routed path", "routed skew", "no path", "clock input") or basis.startswith("routed skew against "):
        entry["pins"] = parse_pins(item)
        if not entry["pins"]:
            raise SpecError("%s: a checked row names no pin: %s" % (where, item))
        if basis.startswith("routed skew against "):
            clock = parse_pins(basis)
            if len(clock) != 1:
                raise SpecError("%s: cannot read the clock pin of '%s'" % (where, basis))
            entry["kind"], entry["clock"] = "skew against", clock[0]
        else:
            entry["kind"] = basis
        if basis in ("no path", "clock input"):
            if value != "none":
                raise SpecError("%s: a '%s' row takes the value 'none', not '%s'" % (where, basis, value))
            entry["limit"] = None
        elif value == "not bounded" and basis == "routed path":
            entry["limit"] = None
        else:
            match = re.fullmatch(r"at most ([\d.]+) ns", value)
            window = re.fullmatch(r"(-?[\d.]+) to (-?[\d.]+) ns", value)
            if match:
                entry["limit"] = float(match.group(1))
            elif window and entry["kind"] == "skew against":
                entry["window"] = (float(window.group(1)), float(window.group(2)))
            else:
                raise SpecError("%s: cannot read the limit '%s'" % (where, value))
        entry.setdefault("window", None)
        return entry
    if re.fullmatch(r"assumed, \S.{4,}", plain):
        entry["kind"] = "assumed"
        return entry
    if plain == "specification":
        entry["kind"] = "specification"
        return entry
    if plain == "derived":
        entry["kind"] = "derived"
        expression = trailing_group(item)
        if expression and re.fullmatch(r"[-+*/()\d.\s]+", expression):
            entry["expression"] = expression
            entry["figure"] = parse_ns(value)
        elif "margin" in item.lower():
            raise SpecError("%s: a margin row gives no arithmetic: %s" % (where, item))
        return entry
    raise SpecError("%s: cannot read the basis '%s' (routed path, routed skew, routed skew against "
                    "``pin``, no path, clock input, specification, derived, or 'assumed, reason')"
                    % (where, basis))


def trailing_group(text):
    """The parenthesized group that ends the text, with any groups inside it."""
    text = text.rstrip()
    if not text.endswith(")"):
        return None
    depth = 0
    for index in range(len(text) - 1, -1, -1):
        depth += {")": 1, "(": -1}.get(text[index], 0)
        if depth == 0:
            return text[index + 1:-1]
    return None


def evaluate_expression(text):
    if not re.fullmatch(r"[-+*/()\d.\s]+", text):
        raise SpecError("cannot evaluate '%s'" % text)
    return eval(text, {"__builtins__": {}}, {})


# ROUTED PATHS
class IoDesign(Design):
    """The routed design without the whole-design timing graph, which this check does not use."""

    def _build(self):
        pass


def io_pins(design):
    pins = {}
    for name, cell in design.cells.items():
        if cell["type"] == "TRELLIS_IO":
            pins[name.replace("$tr_io", "")] = name
        elif cell["type"] == "USRMCLK":
            pins["USRMCLK"] = name
    return pins


def arc(design, source, sink, holes):
    delay = design.interconnect.get((source, sink))
    if delay is None:
        holes.append("%s/%s -> %s/%s" % (source + sink))
        return (0, 0)
    return delay


def element(design, cell):
    kind = design.cell_type(cell)
    parameters = design.cells[cell]["parameters"]
    if kind == "IOLOGIC":
        for key in ("IDDRXN.MODE", "ODDRXN.MODE"):
            mode = parameters.get(key, "NONE")
            if mode != "NONE":
                return mode + "B"
        return parameters.get("MODE", kind)
    if kind == "SIOLOGIC":
        return "IDDRX1F/ODDRX1F"
    return kind


def setup_of(design, cell, port):
    values = [c["setup"][1] for c in design.checks.get(cell, []) if c["data"] == port]
    return (max(values) if values else 0), [c["clock"] for c in design.checks.get(cell, []) if c["data"] == port]


def trace_input(design, pad, holes):
    """Forward from the pad to every first register, I/O register or clock cell."""
    found = []
    start = (pad, "O")
    if design.net_of(start) is None:
        return found
    frontier = [(start, (0, 0), 0)]
    while frontier:
        source, delay, level = frontier.pop()
        for sink in design.sinks.get(design.net_of(source), []):
            cell, port = sink
            kind = design.cell_type(cell)
            if kind in CLOCK_CELLS:
                found.append({"kind": "clock", "cell": cell, "port": port, "delay": delay})
                continue
            hop = arc(design, source, sink, holes)
            total = (delay[0] + hop[0], delay[1] + hop[1])
            if kind in IO_LOGIC and port == "PADDI":
                clock_pin = (cell, "CLK")
                setup = 0
                inner = (cell, "INDD")
                if design.net_of(inner) is not None and (inner, (cell, "DI")) in design.interconnect:
                    # DELAYF ahead of the IDDR: its tap delay is set by training and not in the SDF
                    extra = design.interconnect[(inner, (cell, "DI"))]
                    total = (total[0] + extra[0], total[1] + extra[1])
                    setup = setup_of(design, cell, "DI")[0]
                    clock_pin = (cell, "ECLK") if design.net_of((cell, "ECLK")) is not None else clock_pin
                found.append({"kind": "register", "cell": cell, "port": port, "delay": total, "setup": setup,
                              "element": element(design, cell), "clock_pin": clock_pin})
                continue
            setup, clocks = setup_of(design, cell, port)
            if clocks:
                found.append({"kind": "register", "cell": cell, "port": port, "delay": total, "setup": setup,
                              "element": kind, "clock_pin": (cell, clocks[0])})
                continue
            arcs = [(t, d) for s, t, d in design.iopaths.get(cell, []) if s == port]
            if kind == "TRELLIS_COMB" and arcs and level < MAX_LEVELS:
                for target, cell_delay in arcs:
                    frontier.append(((cell, target), (total[0] + cell_delay[0], total[1] + cell_delay[1]),
                                     level + 1))
                continue
            found.append({"kind": "unknown", "cell": cell, "port": port, "delay": total})
    return found


def trace_output(design, pad, ports, holes):
    """Backward from the pad's inputs to every last register or I/O register."""
    found = []
    for port in ports:
        sink = (pad, port)
        frontier = [(sink, (0, 0), 0)]
        while frontier:
            pin, delay, level = frontier.pop()
            bit = design.net_of(pin)
            if bit is None:
                continue
            source = design.driver.get(bit)
            if source is None:
                found.append({"kind": "unknown", "cell": pin[0], "port": pin[1], "delay": delay, "pad_port": port})
                continue
            cell, out_port = source
            if cell in CONSTANT_CELLS:
                found.append({"kind": "constant", "cell": cell, "port": out_port, "pad_port": port})
                continue
            hop = arc(design, source, pin, holes)
            total = (delay[0] + hop[0], delay[1] + hop[1])
            kind = design.cell_type(cell)
            if kind in IO_LOGIC:
                clock_pin = (cell, "ECLK") if design.net_of((cell, "ECLK")) is not None else (cell, "CLK")
                found.append({"kind": "register", "cell": cell, "port": out_port, "delay": total,
                              "element": element(design, cell), "clock_pin": clock_pin, "pad_port": port})
                continue
            arcs = [(s, d) for s, t, d in design.iopaths.get(cell, []) if t == out_port]
            clocked = [(s, d) for s, d in arcs if s in ("CLK", "WCK")]
            if clocked:
                clock, cell_delay = clocked[0]
                found.append({"kind": "register", "cell": cell, "port": out_port, "element": kind,
                              "delay": (total[0] + cell_delay[0], total[1] + cell_delay[1]),
                              "clock_pin": (cell, clock), "pad_port": port})
                continue
            if kind == "TRELLIS_COMB" and arcs and level < MAX_LEVELS:
                for source_port, cell_delay in arcs:
                    frontier.append(((cell, source_port), (total[0] + cell_delay[0], total[1] + cell_delay[1]),
                                     level + 1))
                continue
            found.append({"kind": "unknown", "cell": cell, "port": out_port, "delay": total, "pad_port": port})
    return found


def measure_pin(design, cell, holes):
    kind = design.cell_type(cell)
    if kind == "USRMCLK":
        inputs, outputs = [], trace_output(design, cell, ["PADDO", "PADDT"], holes)
    else:
        ports = [p for p, d in design.cells[cell]["port_directions"].items()
                 if d == "input" and design.net_of((cell, p)) is not None]
        inputs = trace_input(design, cell, holes)
        outputs = trace_output(design, cell, ports, holes)
    paths = []
    for found, direction in ((inputs, "in"), (outputs, "out")):
        for entry in found:
            entry["direction"] = direction
            paths.append(entry)
    return paths


def insertion_of(design, entry):
    if "clock_pin" not in entry or design.net_of(entry["clock_pin"]) is None:
        return (0, 0)
    return design.insertion(entry["clock_pin"])


def edge_offset(design, entry):
    """Time from the clock edge at its root to the pad (outputs), or from the pad to the
    clock edge at the register (inputs, negative when the clock comes later), ps."""
    insertion = insertion_of(design, entry)
    if entry["direction"] == "out":
        return (insertion[0] + entry["delay"][0], insertion[1] + entry["delay"][1])
    return (entry["delay"][0] - insertion[1], entry["delay"][1] - insertion[0])


def pin_text(pattern):
    return pattern[0] + ("[%d]" % pattern[1] if pattern[1] is not None else "")


def register_paths(paths):
    return [p for p in paths if p["kind"] == "register"]


def path_value(entry):
    """Pad to first register with its setup, or last register's clock to the pad, in ps."""
    return entry["delay"][1] + entry.get("setup", 0)


# CHECK
def main():
    parser = argparse.ArgumentParser(description="routed I/O paths against the budgets of the interface note")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--doc", default=str(INTERFACE_NOTE), help="note with the budget tables")
    parser.add_argument("--clocks", default=str(CLOCK_TABLE))
    parser.add_argument("--ports", help="check only these ports, for a reduced design (comma list, "
                        "name or name[bit])")
    parser.add_argument("--out", required=True, help="folder for io_timing.txt")
    args = parser.parse_args()

    try:
        rows = []
        for table in read_budget_tables(args.doc):
            rows += [parse_row(table, row, args.doc) for row in table["rows"]]
        for path in (args.routed, args.sdf):
            if not Path(path).is_file():
                raise TimingError("%s is missing" % path)
        clock_table = read_clock_table(args.clocks)
        design = IoDesign(args.routed, args.sdf, clock_table)
    except (SpecError, TimingError, ValueError, OSError) as error:
        print("io_timing: error: %s" % error, file=sys.stderr)
        return 2

    errors, failures, lines = [], [], []
    every_pin = io_pins(design)
    pins = every_pin
    if args.ports:
        scope = parse_pins(",".join("``%s``" % p.strip() for p in args.ports.split(",")))
        if not scope:
            print("io_timing: error: cannot read --ports %s" % args.ports, file=sys.stderr)
            return 2
        pins = {p: c for p, c in every_pin.items() if any(pin_matches(p, s) for s in scope)}
    if not pins:
        print("io_timing: error: no I/O pin in %s" % args.routed, file=sys.stderr)
        return 2

    # PATHS OF EVERY PIN
    holes = []
    measured = {pin: measure_pin(design, cell, holes) for pin, cell in pins.items()}
    owner = {}
    for row in rows:
        if "pins" not in row:
            continue
        for pattern in row["pins"]:
            if not args.ports and not any(pin_matches(p, pattern) for p in every_pin):
                errors.append("%s: %s is not a pin of the routed design" % (row["where"], pin_text(pattern)))
        row["members"] = sorted({p for p in pins for s in row["pins"] if pin_matches(p, s)})
        if row["kind"] in ("routed path", "no path", "clock input"):
            for pin in row["members"]:
                if pin in owner:
                    errors.append("%s: %s is already budgeted in %s" % (row["where"], pin, owner[pin]["where"]))
                owner[pin] = row
    for pin in sorted(pins):
        if pin not in owner:
            errors.append("%s is in no budget row (routed path, no path or clock input)" % pin)
    for hole in holes:
        errors.append("no routed delay in the SDF for %s" % hole)

    def label(entry):
        return "%s %s/%s" % (entry.get("element", entry["kind"]), entry["cell"], entry["port"])

    # PER PIN
    lines.append("%-8s %-14s %-4s %9s %9s  %s" % ("status", "pin", "dir", "ns", "limit", "first or last element"))
    for pin in sorted(pins):
        row = owner.get(pin)
        paths = measured[pin]
        unknown = [p for p in paths if p["kind"] == "unknown"]
        for entry in unknown:
            errors.append("%s: path ends on %s/%s, which is neither a register nor an I/O register"
                          % (pin, entry["cell"], entry["port"]))
        registers = register_paths(paths)
        if row is None:
            continue
        if row["kind"] == "routed path":
            if not registers:
                errors.append("%s: no path between the pad and a register (%s)" % (pin, row["where"]))
                continue
            for direction in ("in", "out"):
                found = [e for e in registers if e["direction"] == direction]
                if not found:
                    continue
                entry = max(found, key=path_value)
                value = path_value(entry) / 1000
                ok = row["limit"] is None or value <= row["limit"] + 1e-9
                if not ok:
                    failures.append("%s: %.3f ns over the limit of %.3f ns (%s)" % (pin, value, row["limit"],
                                                                                     row["table"]))
                lines.append("%-8s %-14s %-4s %9.3f %9s  %s%s" % (
                    "PASS" if ok else "FAIL", pin, direction, value,
                    "-" if row["limit"] is None else "%.3f" % row["limit"], label(entry),
                    " (setup %.3f)" % (entry["setup"] / 1000) if entry.get("setup") else ""))
        elif row["kind"] == "no path":
            status = "PASS" if not registers else "FAIL"
            if registers:
                failures.append("%s: listed without a path, but reaches %s" % (pin, label(registers[0])))
            detail = "constant" if any(p["kind"] == "constant" for p in paths) else "not connected"
            lines.append("%-8s %-14s %-4s %9s %9s  %s" % (status, pin, "-", "-", "-", detail))
        elif row["kind"] == "clock input":
            clocks = [p for p in paths if p["kind"] == "clock"]
            ok = bool(clocks) and len(clocks) == len(paths)
            if not ok:
                failures.append("%s: listed as a clock input, but drives %s" % (
                    pin, ", ".join(label(p) for p in paths if p["kind"] != "clock") or "nothing"))
            lines.append("%-8s %-14s %-4s %9s %9s  %s" % (
                "PASS" if ok else "FAIL", pin, "in", "-", "-",
                ", ".join("%s/%s" % (p["cell"], p["port"]) for p in clocks) + " (dedicated, no delay in the SDF)"))

    # SPREAD INSIDE A GROUP
    lines += ["", "%-8s %17s %17s  %s" % ("status", "ns", "limit", "group")]
    for row in rows:
        if row.get("kind") not in ("routed skew", "skew against"):
            continue
        clock_name = row["clock"][0] if row["kind"] == "skew against" else None
        offsets = {}
        for pin in row["members"]:
            if pin == clock_name:
                continue
            registers = register_paths(measured[pin])
            if not registers:
                errors.append("%s: %s has no path for the skew" % (row["where"], pin))
                continue
            offsets[pin] = (min(edge_offset(design, e)[0] for e in registers),
                            max(edge_offset(design, e)[1] for e in registers))
        if not offsets:
            continue
        if row["kind"] == "routed skew":
            low = 0
            high = max(h for _, h in offsets.values()) - min(low for low, _ in offsets.values())
            measure = "spread over %d pins" % len(offsets)
        else:
            clock_cell = pins.get(clock_name)
            if clock_cell is None:
                errors.append("%s: clock pin %s is not in the routed design or outside --ports"
                              % (row["where"], clock_name))
                continue
            clock_paths = register_paths(measured[clock_name])
            if clock_paths:
                reference = (min(edge_offset(design, e)[0] for e in clock_paths),
                             max(edge_offset(design, e)[1] for e in clock_paths))
                measure = "%s at the pad later than the data" % clock_name
            else:
                # An input clock: the edge offset of each data path already counts from its pad
                reference = (0, 0)
                for pin in offsets:
                    for entry in register_paths(measured[pin]):
                        root = design.root_of(entry["clock_pin"])
                        if root[0] != clock_cell:
                            errors.append("%s: %s is clocked from %s/%s, not from %s"
                                          % (row["where"], pin, root[0], root[1], clock_name))
                measure = "%s at the register later than the data" % clock_name
            low = min(reference[0] - h for _, h in offsets.values())
            high = max(reference[1] - lo for lo, _ in offsets.values())
        low, high = low / 1000, high / 1000
        if row["window"] is None:
            ok = max(abs(low), abs(high)) <= row["limit"] + 1e-9
            limit_text = "%.3f" % row["limit"]
        else:
            ok = row["window"][0] - 1e-9 <= low and high <= row["window"][1] + 1e-9
            limit_text = "%.3f to %.3f" % row["window"]
        value_text = "%.3f" % high if row["kind"] == "routed skew" else "%.3f to %.3f" % (low, high)
        if not ok:
            failures.append("%s: %s ns outside %s ns (%s)" % (row["item"], value_text, limit_text, row["table"]))
        lines.append("%-8s %17s %17s  %s: %s, %s" % ("PASS" if ok else "FAIL", value_text, limit_text,
                                                    row["table"], measure, ", ".join(sorted(offsets))))

    # ARITHMETIC OF THE TABLES
    lines += ["", "%-8s %9s %9s  %s" % ("status", "ns", "table", "derived figure")]
    for row in rows:
        if "expression" not in row:
            continue
        try:
            value = evaluate_expression(row["expression"])
        except (SpecError, SyntaxError, ZeroDivisionError):
            errors.append("%s: cannot evaluate '%s'" % (row["where"], row["expression"]))
            continue
        ok = abs(value - row["figure"]) <= 0.011
        if "margin" in row["item"].lower() and row["figure"] < 0:
            ok = False
        if not ok:
            failures.append("%s: %s gives %.3f ns, the table says %s" % (row["where"], row["item"], value,
                                                                        row["value_text"]))
        lines.append("%-8s %9.3f %9s  %s: %s" % ("PASS" if ok else "FAIL", value, row["value_text"],
                                                 row["table"], row["item"]))

    # REPORT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    head = ["# Routed I/O paths against the budgets of %s" % args.doc,
            "# routed design %s" % args.routed,
            "# %d pins, %d failing, %d errors; input paths include the setup of the first register,"
            " output paths the clock-to-output of the last" % (len(pins), len(failures), len(errors)),
            "# nextpnr has no delay for the I/O buffers and the global and edge clock networks", ""]
    tail = [""] + ["ERROR    %s" % e for e in errors] + ["FAIL     %s" % f for f in failures]
    (out / "io_timing.txt").write_text("\n".join(head + lines + tail) + "\n")
    for error in errors:
        print("io_timing: error: %s" % error, file=sys.stderr)
    for failure in failures:
        print("io_timing: FAIL %s" % failure)
    print("io_timing: %d pins, %d budget rows, %d failing, %d errors; see %s"
          % (len(pins), len(rows), len(failures), len(errors), out / "io_timing.txt"))
    if errors:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash would otherwise exit 1 and read as a failed budget
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
