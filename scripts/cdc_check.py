#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_timing import (Design, NetlistNames, TimingError, domain_of_net,  # noqa: E402
                         read_clock_table, register_name, RAM_WRITE_TO_OUTPUT_PS)

REPO = Path(__file__).resolve().parent.parent
SPEC = REPO / "doc" / "specification.rst"
CLOCK_TABLE = REPO / "flow" / "clocks.tsv"

# Names in the table's from and to columns that stand for several domains
DOMAIN_GROUPS = {
    "frame": ["frame_l", "frame_r"],
    "eth": ["eth_tx", "eth_rx"],
    "phase references": ["phase_l", "phase_r", "phase_c"],
    "pll locks": ["lock:*"],
    "ttc pins": ["pin:ttc_cmd*"],
    "board_addr pins": ["pin:board_addr*"],
    "eth_mdio pin": ["pin:eth_mdio*"],
    "flash_miso": ["pin:flash_miso*"],
    "every domain": ["ttc", "osc", "core", "frame_l", "frame_r", "eth_tx", "eth_rx", "jtck"],
}


# Assumed difference of global clock insertion between any two domains. nextpnr
# counts global clock routing as 0 ns, so every bound is checked with this much
# added against it. The figure is our own assumption, not a data sheet figure.
INSERTION_SKEW_NS = 1.0


class SpecError(Exception):
    pass


# SPECIFICATION TABLE
def read_list_table(text, section):
    """Rows of the first list-table after a section title, as lists of cell strings."""
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == section and set(lines[index + 1].strip()) <= set("-=~^") and lines[index + 1].strip():
            break
    else:
        raise SpecError("section '%s' not found" % section)
    rows, in_table = [], False
    for line in lines[index + 2:]:
        if line.startswith(".. list-table::"):
            in_table = True
            continue
        if not in_table:
            continue
        if line.strip().startswith(":"):
            continue
        if re.match(r"^\S", line):
            break
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            rows.append([match.group(1).strip()])
            continue
        match = re.match(r"^     - (.*)$", line)
        if match and rows:
            rows[-1].append(match.group(1).strip())
            continue
        if line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise SpecError("no table under '%s'" % section)
    return rows


def parse_domains(cell):
    domains = []
    for token in [t.strip().replace("``", "") for t in cell.split(",")]:
        key = token.lower()
        if key in DOMAIN_GROUPS:
            domains += DOMAIN_GROUPS[key]
        elif re.fullmatch(r"[a-z_]+", token):
            domains.append(token)
        else:
            raise SpecError("cannot read domain '%s'" % token)
    return domains


def parse_bound(text, suffixes):
    """Turn the bound column into one rule per suffix."""
    plain = text.replace("``", "")
    rules = {}
    match = re.search(r"control at most (\d+) destination cycles?, data at most (\d+)", plain)
    if match:
        for suffix in suffixes:
            cycles = int(match.group(1)) if suffix == "_meta" else int(match.group(2))
            rules[suffix] = {"kind": "cycles", "of": "capture", "cycles": cycles}
        return rules
    match = re.search(r"within ([\d.]+) ns \(core\) and ([\d.]+) ns \(frame\)", plain)
    if match:
        rule = {"kind": "window", "core": float(match.group(1)), "frame": float(match.group(2))}
        return {suffix: rule for suffix in suffixes}
    match = re.search(r"assumed ([\d.]+) to ([\d.]+) ns", plain)
    if match and "clock-to-out" in plain:
        rule = {"kind": "input", "earliest": float(match.group(1)), "latest": float(match.group(2))}
        return {suffix: rule for suffix in suffixes}
    match = re.search(r"at most (\d+) source cycles? of skew", plain)
    if match:
        return {suffix: {"kind": "skew", "cycles": int(match.group(1))} for suffix in suffixes}
    match = re.search(r"at most (\d+) (core|osc|destination) cycles?(?: \([\d.]+ ns\))?( minus setup)?", plain)
    if match:
        of = "capture" if match.group(2) == "destination" else match.group(2)
        rule = {"kind": "cycles", "of": of, "cycles": int(match.group(1)), "setup": bool(match.group(3))}
        return {suffix: rule for suffix in suffixes}
    match = re.search(r"path with setup and skew at most ([\d.]+) ns", plain)
    if match:
        return {suffix: {"kind": "ns", "ns": float(match.group(1)), "setup": True} for suffix in suffixes}
    match = re.search(r"at most ([\d.]+) ns", plain)
    if match:
        return {suffix: {"kind": "ns", "ns": float(match.group(1)), "setup": False} for suffix in suffixes}
    raise SpecError("cannot read bound '%s'" % text)


def read_methods(spec_path):
    rows = read_list_table(Path(spec_path).read_text(), "Clock crossings")
    header = [h.lower() for h in rows[0]]
    expected = ["from", "to", "method and suffix", "bound on the routed path"]
    if header != expected:
        raise SpecError("clock crossing table has columns %s, expected %s" % (header, expected))
    methods = []
    for row in rows[1:]:
        if len(row) != 4:
            raise SpecError("clock crossing row has %d cells: %s" % (len(row), row))
        source, target, method, bound = row
        suffixes = re.findall(r"``\*(_[a-z]+)``", method)
        if not suffixes:
            raise SpecError("no register suffix in method '%s'" % method)
        rules = parse_bound(bound, suffixes)
        # The flash clock and its MISO register are both core, so the flash_miso
        # row alone is a pin budget without the skew between two domains.
        skew_free = source.replace("``", "").strip().lower() == "flash_miso"
        for suffix in suffixes:
            if rules[suffix]["kind"] == "ns":
                rules[suffix] = dict(rules[suffix], skew=not skew_free)
            elif skew_free:
                raise SpecError("the flash_miso row needs a bound in ns, not '%s'" % bound)
            methods.append({"from": parse_domains(source), "to": parse_domains(target),
                            "suffix": suffix, "method": re.sub(r",?\s*``[^`]*``", "", method).strip(),
                            "rule": rules[suffix], "bound_text": bound})
    return methods


# CLASSIFICATION
def matches(domain, patterns):
    return any(domain == p or (p.endswith("*") and domain.startswith(p[:-1])) for p in patterns)


def suffix_of(names, suffixes):
    for name in names:
        leaf = name.split(".")[-1]
        for suffix in suffixes:
            if leaf.endswith(suffix):
                return suffix
    return None


def family(domain):
    return "frame" if domain.startswith("frame") else domain


def evaluate(design, crossing, rule, skew_ns=INSERTION_SKEW_NS):
    """Measure one crossing under one rule: value and limit in ns, and whether it passes."""
    skew = skew_ns * 1000
    endpoint = crossing["endpoint"]
    arrival = crossing["arrival"]
    capture_insertion = design.insertion(endpoint["clock_pin"])
    kind = rule["kind"]
    if kind == "ns" and not rule["skew"]:
        value = arrival["max"] / 1000
        return {"value": value, "limit": rule["ns"], "measure": "pin path, one clock", "ok": value <= rule["ns"]}
    if kind in ("ns", "cycles"):
        value = arrival["max"]
        if kind == "ns":
            # The bound runs from edge to edge at the two registers, so the
            # insertion delays are inside it and only the assumed skew is added.
            limit = rule["ns"]
        else:
            domain = crossing["capture"] if rule["of"] == "capture" else rule["of"]
            limit = rule["cycles"] * design.period_ps(domain) / 1000
            launch_pin = arrival["start"]["launch"]
            if launch_pin in design.clock_pin_set:
                value += design.insertion(launch_pin)[1] - capture_insertion[0]
        if rule.get("setup"):
            value += endpoint["setup"][1]
        value = (value + skew) / 1000
        return {"value": value, "limit": limit, "measure": "path" + (" + setup" if rule.get("setup") else "") + " + skew",
                "ok": value <= limit}
    if kind == "window":
        limit = rule["core"] if family(crossing["capture"]) == "core" else rule["frame"]
        early = arrival["min"] - capture_insertion[1]
        late = arrival["max"] - capture_insertion[0]
        value = (max(abs(early), abs(late)) + skew) / 1000
        return {"value": value, "limit": limit, "measure": "offset from the capture edge + skew", "ok": value <= limit}
    if kind == "input":
        # The pin changes between earliest and latest after the ttc edge; the register
        # may sample at any of the core edges of a crossing, counted from the edge
        # that the capture PLL aligns to the ttc edge at its reference input.
        period = design.period_ps(crossing["capture"])
        crossing_ps = design.period_ps("ttc")
        earliest, latest = rule["earliest"] * 1000, rule["latest"] * 1000
        pll = design.root_of(endpoint["clock_pin"])[0]
        if design.cell_type(pll) == "EHXPLLL":
            reference = design.insertion((pll, "CLKI"))
            capture_insertion = (capture_insertion[0] + reference[0], capture_insertion[1] + reference[1])
        margins = []
        for phase in range(int(round(crossing_ps / period))):
            setup_margin = capture_insertion[0] + phase * period - (latest + arrival["max"] + endpoint["setup"][1]) - skew
            hold_margin = (crossing_ps + earliest + arrival["min"]
                           - (capture_insertion[1] + phase * period + endpoint["hold"][1]) - skew)
            margins.append(min(setup_margin, hold_margin))
        best = max(range(len(margins)), key=lambda p: margins[p])
        fits = [p for p, m in enumerate(margins) if m >= 0]
        return {"value": margins[best] / 1000, "limit": 0.0, "ok": bool(fits),
                "measure": "margin at phase %d; phases that fit: %s" % (best, fits or "none")}
    raise SpecError("unknown rule %s" % kind)


def main():
    parser = argparse.ArgumentParser(description="clock-domain crossing check of a routed design")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that nextpnr read")
    parser.add_argument("--spec", default=str(SPEC))
    parser.add_argument("--clocks", default=str(CLOCK_TABLE))
    parser.add_argument("--out", required=True, help="folder for crossings.txt and crossings.json")
    parser.add_argument("--insertion-skew", type=float, default=INSERTION_SKEW_NS,
                        help="assumed clock insertion skew between two domains, ns (default %(default)s)")
    args = parser.parse_args()

    try:
        methods = read_methods(args.spec)
        clock_table = read_clock_table(args.clocks)
        for path in (args.routed, args.sdf, args.report, args.netlist):
            if not Path(path).is_file():
                raise TimingError("%s is missing" % path)
        design = Design(args.routed, args.sdf, clock_table)
        netlist = NetlistNames(args.netlist)
        arrival = design.propagate()
        report = json.loads(Path(args.report).read_text())
        if "detailed_net_timings" not in report:
            raise TimingError("%s has no detailed_net_timings (run nextpnr with --detailed-timing-report)"
                              % args.report)
    except (SpecError, TimingError, json.JSONDecodeError) as error:
        print("cdc_check: error: %s" % error, file=sys.stderr)
        return 2

    suffixes = sorted({m["suffix"] for m in methods})
    crossings, failures = [], []
    for endpoint in design.endpoints:
        pin = endpoint["pin"]
        for launch, value in arrival.get(pin, {}).items():
            if launch == endpoint["capture"]:
                continue
            cell = pin[0]
            if launch.startswith("pin:") and design.cell_type(cell) in ("IOLOGIC", "SIOLOGIC"):
                continue
            names = register_name(design, pin, netlist)
            path = design.trace(pin, launch)
            start = value["start"]["launch"]
            crossing = {"endpoint": endpoint, "arrival": value, "launch": launch,
                        "capture": endpoint["capture"], "register": names[0],
                        "start": "%s/%s" % start, "path": ["%s/%s" % p for p in path],
                        "assumed": bool(value["start"].get("assumed"))}
            suffix = suffix_of(names, suffixes) if design.cell_type(cell) == "TRELLIS_FF" else None
            candidates = [m for m in methods if m["suffix"] == suffix
                          and matches(launch, m["from"]) and matches(endpoint["capture"], m["to"])]
            crossing["suffix"] = suffix
            if not candidates:
                crossing["status"] = "UNCLASSIFIED"
                crossing["detail"] = ("no method for %s -> %s ending on %s (suffix %s%s)"
                                      % (launch, endpoint["capture"], names[0], suffix or "none",
                                         ", set/reset pin" if pin[1] == "LSR" else ""))
                failures.append(crossing)
            else:
                crossing["method"] = candidates[0]["method"]
                crossing["rule"] = candidates[0]["rule"]
            crossings.append(crossing)

    # SKEW GROUPS
    groups = defaultdict(list)
    for crossing in crossings:
        if crossing.get("rule", {}).get("kind") == "skew":
            groups[(crossing["launch"], crossing["capture"], crossing["register"])].append(crossing)
    for (launch, capture, register), members in groups.items():
        spread = (max(c["arrival"]["max"] for c in members) - min(c["arrival"]["min"] for c in members)) / 1000
        limit = members[0]["rule"]["cycles"] * design.period_ps(launch) / 1000
        for crossing in members:
            crossing.update({"value": spread, "limit": limit, "ok": spread <= limit,
                             "measure": "skew over %d bits of %s" % (len(members), register)})

    for crossing in crossings:
        if "rule" not in crossing:
            continue
        if crossing["rule"]["kind"] != "skew":
            crossing.update(evaluate(design, crossing, crossing["rule"], args.insertion_skew))
        crossing["status"] = "PASS" if crossing["ok"] else "FAIL"
        if crossing["status"] == "FAIL":
            failures.append(crossing)

    # CROSS-CHECK WITH NEXTPNR
    ours = {(c["endpoint"]["pin"][0], c["endpoint"]["pin"][1]) for c in crossings}
    event_domain = {}
    for clock in report.get("fmax", {}):
        try:
            event_domain[clock] = domain_of_net(design, clock)
        except TimingError:
            pass
    missed = []
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            if net["event"] == "<async>" or end["event"] == "<async>" or net["event"] == end["event"]:
                continue
            launch = event_domain.get(net["event"].split(" ", 1)[-1])
            capture = event_domain.get(end["event"].split(" ", 1)[-1])
            if launch is not None and launch == capture:
                continue
            if (end["cell"], end["port"]) not in ours:
                missed.append("%s/%s (%s -> %s)" % (end["cell"], end["port"], net["event"], end["event"]))
    if design.unannotated:
        relevant = {p for c in crossings for p in c["path"]}
        holes = [(s, t) for s, t in design.unannotated if "%s/%s" % t in relevant]
    else:
        holes = []

    # REPORT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["# Clock-domain crossings of the routed design",
             "# %d crossing end points, %d failing, %d missed against nextpnr, %d without delay"
             % (len(crossings), len(failures), len(missed), len(holes)),
             "# value and limit in ns (for _cmd the value is the best setup or hold margin);"
             " an asterisk marks a path through a distributed RAM write,",
             "# whose write-to-output delay is assumed (%.1f ns) because nextpnr has no such arc;"
             % (RAM_WRITE_TO_OUTPUT_PS / 1000),
             "# every value but the flash_miso pin budget includes an assumed %.1f ns of clock insertion skew"
             " between the two domains" % args.insertion_skew, ""]
    header = "%-12s %-10s %-10s %-8s %8s %8s  %-6s %s" % ("status", "from", "to", "suffix", "value",
                                                          "limit", "", "register (start)")
    lines.append(header)
    order = sorted(crossings, key=lambda c: (c["status"] == "PASS", c["launch"], c["capture"], c["register"]))
    for crossing in order:
        lines.append("%-12s %-10s %-10s %-8s %8s %8s  %-6s %s (%s)%s" % (
            crossing["status"], crossing["launch"], crossing["capture"], crossing.get("suffix") or "-",
            "%.3f" % crossing["value"] if "value" in crossing else "-",
            "%.3f" % crossing["limit"] if "limit" in crossing else "-",
            "*" if crossing["assumed"] else "", crossing["register"], crossing["start"],
            "  " + crossing["detail"] if "detail" in crossing else
            ("  " + crossing["measure"] if crossing.get("rule", {}).get("kind") in ("input", "skew") else "")))
    for entry in missed:
        lines.append("MISSED       %s" % entry)
    for source, sink in holes:
        lines.append("NO-DELAY     %s/%s -> %s/%s" % (source + sink))
    (out / "crossings.txt").write_text("\n".join(lines) + "\n")
    summary = [{k: v for k, v in c.items() if k not in ("endpoint", "arrival")} |
               {"endpoint": "%s/%s" % c["endpoint"]["pin"],
                "delay_ns": [c["arrival"]["min"] / 1000, c["arrival"]["max"] / 1000]} for c in order]
    (out / "crossings.json").write_text(json.dumps({"crossings": summary, "missed": missed,
                                                    "unannotated": ["%s/%s -> %s/%s" % (s + t) for s, t in holes]},
                                                   indent=1, default=str))

    by_pair = defaultdict(lambda: [0, 0])
    for crossing in crossings:
        by_pair[(crossing["launch"], crossing["capture"])][0 if crossing["status"] == "PASS" else 1] += 1
    for (launch, capture), (good, bad) in sorted(by_pair.items()):
        print("cdc_check: %-12s -> %-10s %4d pass %4d fail" % (launch, capture, good, bad))
    bad = len(failures) + len(missed) + len(holes)
    print("cdc_check: %d crossing end points, %d failing, %d missed, %d without delay; see %s"
          % (len(crossings), len(failures), len(missed), len(holes), out / "crossings.txt"))
    return 1 if bad or not crossings else 0


if __name__ == "__main__":
    sys.exit(main())
