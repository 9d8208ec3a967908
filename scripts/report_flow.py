#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_timing import Design, TimingError, domain_of_net, read_clock_table  # noqa: E402

# Device resources shown in every summary: nextpnr bel type -> label
RESOURCES = [
    ("TRELLIS_COMB", "LUT4"),
    ("TRELLIS_FF", "FF"),
    ("TRELLIS_RAMW", "LUT RAM write ports"),
    ("DP16KD", "block RAM"),
    ("EHXPLLL", "PLL"),
    ("DCSC", "DCSC"),
    ("DCCA", "DCCA"),
    ("CLKDIVF", "CLKDIVF"),
    ("ECLKSYNCB", "ECLKSYNCB"),
    ("IOLOGIC", "IOLOGIC"),
    ("SIOLOGIC", "SIOLOGIC"),
    ("TRELLIS_IO", "I/O pins"),
]
FREQUENCY_TOLERANCE = 2e-4


class ReportError(Exception):
    pass


def load_json(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReportError("%s missing: %s" % (what, path))
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError("%s unreadable: %s (%s)" % (what, path, error))


def need(mapping, key, where):
    if key not in mapping:
        raise ReportError("%s has no '%s' section" % (where, key))
    return mapping[key]


# SYNTHESIS
def synth(args):
    netlist = load_json(args.netlist, "synthesized netlist")
    modules = need(netlist, "modules", args.netlist)
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ReportError("%s: expected one top module, found %d" % (args.netlist, len(tops)))
    counts = Counter(cell["type"] for cell in tops[0]["cells"].values())
    lut_equivalent = counts["LUT4"] + 2 * counts["CCU2C"]
    lines = ["cell           count"]
    for kind, number in sorted(counts.items()):
        lines.append("%-14s %6d" % (kind, number))
    lines += ["", "LUT4 cells plus two per CCU2C: %d of 83640 (%.1f%%)"
              % (lut_equivalent, 100.0 * lut_equivalent / 83640),
              "flip-flops: %d, block RAM: %d of 208, PLL: %d of 4, DCSC: %d of 2"
              % (counts["TRELLIS_FF"], counts["DP16KD"] + counts["PDPW16KD"], counts["EHXPLLL"], counts["DCSC"])]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    return 0


# PACKING
def log_problems(log_path):
    path = Path(log_path)
    if not path.is_file():
        raise ReportError("log missing: %s" % log_path)
    text = path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    finished = "Program finished normally." in text
    return text, errors, finished


def utilisation_lines(report, where):
    usage = need(report, "utilization", where)
    lines = ["%-20s %8s %8s" % ("resource", "used", "of")]
    for bel, label in RESOURCES:
        if bel in usage:
            lines.append("%-20s %8d %8d" % (label, usage[bel]["used"], usage[bel]["available"]))
    return lines


def pack(args):
    _, errors, finished = log_problems(args.log)
    report = load_json(args.report, "pack report")
    lines = utilisation_lines(report, args.report)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for line in errors:
        print("pack: %s" % line, file=sys.stderr)
    if errors or not finished:
        raise ReportError("packing did not finish cleanly (%s)" % args.log)
    return 0


# PLACE AND ROUTE
def same_domain_checks(design):
    """Worst setup and hold slack (ns) of the paths that start and end in one domain."""
    worst = {}
    arrival = design.arrival
    for endpoint in design.endpoints:
        domain = endpoint["capture"]
        value = arrival.get(endpoint["pin"], {}).get(domain)
        if value is None:
            continue
        launch_pin = value["start"]["launch"]
        if launch_pin not in design.clock_pin_set:
            continue
        launch_insertion = design.insertion(launch_pin)
        capture_insertion = design.insertion(endpoint["clock_pin"])
        period = design.period_ps(domain)
        if endpoint["edge"] == "negedge":
            period /= 2
        # Two clock pins on one net share every delay up to that net, so the
        # spread of that common path is not a skew between them.
        common = 0
        if design.net_of(launch_pin) == design.net_of(endpoint["clock_pin"]):
            common = min(launch_insertion[1] - launch_insertion[0],
                         capture_insertion[1] - capture_insertion[0])
        setup = period - (launch_insertion[1] + value["max"] + endpoint["setup"][1]) + capture_insertion[0] + common
        hold = (launch_insertion[0] + value["min"]) - (capture_insertion[1] + endpoint["hold"][1]) + common
        entry = worst.setdefault(domain, {"setup": setup, "hold": hold, "endpoints": 0,
                                          "hold_at": endpoint["pin"]})
        entry["endpoints"] += 1
        entry["setup"] = min(entry["setup"], setup)
        if hold < entry["hold"]:
            entry["hold"], entry["hold_at"] = hold, endpoint["pin"]
    return worst


def read_fmax_from_log(text):
    """Final Fmax lines of a nextpnr log (after routing), for runs that wrote no report."""
    blocks = re.split(r"Info: Routing\.\.|Info: Running router2", text)
    tail = blocks[-1] if len(blocks) > 1 else ""
    fmax = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                             tail):
        fmax[match.group(1)] = {"achieved": float(match.group(2)), "constraint": float(match.group(4))}
    return fmax


def seed_result(folder, clock_table):
    folder = Path(folder)
    result = {"seed": folder.name.replace("seed", ""), "problems": [], "clocks": {}, "reported": False}
    status = folder / "status"
    if not status.is_file():
        result["problems"].append("no exit status (run not finished)")
        return result
    code = status.read_text().strip()
    result["exit"] = code
    if code == "124":
        result["problems"].append("timed out")
    elif code not in ("0", "1"):
        result["problems"].append("nextpnr exit code %s" % code)
    runtime = folder / "runtime"
    result["runtime"] = float(runtime.read_text().strip()) if runtime.is_file() and runtime.read_text().strip() else None
    if result["runtime"] is None:
        result["problems"].append("runtime missing")
    try:
        text, errors, finished = log_problems(folder / "pnr.log")
    except ReportError as error:
        result["problems"].append(str(error))
        return result
    timing_errors = [e for e in errors if "Max frequency" in e]
    other_errors = [e for e in errors if "Max frequency" not in e]
    result["problems"] += other_errors
    if code == "1" and not timing_errors:
        result["problems"].append("nextpnr failed without a timing error")
    if code == "0" and not finished:
        result["problems"].append("log does not end normally")

    try:
        report = load_json(folder / "report.json", "timing report")
        fmax = need(report, "fmax", "report.json")
        usage = need(report, "utilization", "report.json")
        need(report, "detailed_net_timings", "report.json")
        design = Design(folder / "routed.json", folder / "routed.sdf", clock_table)
        design.propagate()
    except (ReportError, TimingError) as error:
        result["problems"].append(str(error))
        return result
    if not fmax:
        result["problems"].append("report.json lists no clock")
    else:
        result["reported"] = code in ("0", "1") and result["runtime"] is not None
    log_fmax = read_fmax_from_log(text)
    if set(log_fmax) != set(fmax):
        result["problems"].append("log and report list different clocks")

    result["usage"] = {label: usage.get(bel, {}).get("used", 0) for bel, label in RESOURCES}
    table = {row["domain"]: row["mhz"] for row in clock_table}
    checks = same_domain_checks(design)
    for net, value in fmax.items():
        try:
            domain = domain_of_net(design, net)
        except (ReportError, TimingError) as error:
            result["problems"].append(str(error))
            continue
        expected = table[domain]
        entry = {"net": net, "achieved": value["achieved"], "constraint": value["constraint"],
                 "required": expected}
        if abs(value["constraint"] - expected) > FREQUENCY_TOLERANCE * expected:
            result["problems"].append("%s constrained at %.3f MHz, the clock table says %.3f MHz"
                                      % (domain, value["constraint"], expected))
        entry["setup_ok"] = value["achieved"] >= value["constraint"]
        entry.update(checks.get(domain, {}))
        if "hold" in entry:
            entry["hold_ok"] = entry["hold"] >= 0
        else:
            entry["hold_ok"] = None
            result["problems"].append("no hold figure for %s" % domain)
        result["clocks"][domain] = entry
    for domain, check in checks.items():
        if domain not in result["clocks"]:
            result["clocks"][domain] = dict(check, net="-", achieved=None, constraint=None,
                                            required=table[domain], setup_ok=check["setup"] >= 0,
                                            hold_ok=check["hold"] >= 0)
    return result


def seed_passes(result):
    if result["problems"] or not result["clocks"]:
        return False
    return all(c["setup_ok"] and c["hold_ok"] for c in result["clocks"].values())


def pnr(args):
    clock_table = read_clock_table(args.clocks)
    results = [seed_result(folder, clock_table) for folder in args.seeds]
    committed = [r for r in results if r["seed"] == str(args.committed)]
    if len(committed) != 1:
        raise ReportError("committed seed %s not among %s" % (args.committed, [r["seed"] for r in results]))
    others = [r for r in results if r is not committed[0]]

    lines = ["# Place and route sign-off", ""]
    lines += ["| seed | exit | runtime (s) | " + " | ".join(label for _, label in RESOURCES[:6]) + " |",
              "|---|---|---|" + "---|" * 6]
    for r in results:
        usage = r.get("usage", {})
        lines.append("| %s | %s | %s | %s |" % (
            r["seed"], r.get("exit", "-"), "%.0f" % r["runtime"] if r.get("runtime") else "-",
            " | ".join(str(usage.get(label, "-")) for _, label in RESOURCES[:6])))
    lines += ["", "| seed | clock | required MHz | constraint MHz | Fmax MHz | setup slack ns | hold slack ns | result |",
              "|---|---|---|---|---|---|---|---|"]
    for r in results:
        for domain, c in sorted(r["clocks"].items()):
            ok = c["setup_ok"] and c["hold_ok"]
            lines.append("| %s | %s | %.3f | %s | %s | %s | %s | %s |" % (
                r["seed"], domain, c["required"],
                "%.3f" % c["constraint"] if c.get("constraint") else "-",
                "%.2f" % c["achieved"] if c.get("achieved") else "-",
                "%.3f" % (c["setup"] / 1000) if "setup" in c else "-",
                "%.3f" % (c["hold"] / 1000) if "hold" in c else "-",
                "pass" if ok else "FAIL"))
    lines.append("")
    for r in results:
        for problem in r["problems"]:
            lines.append("- seed %s: %s" % (r["seed"], problem))
    unreported = [r["seed"] for r in results if not r["reported"]]
    verdict = (seed_passes(committed[0]) and any(seed_passes(r) for r in others)
               and len(others) >= 3 and not unreported)
    lines += ["", "Setup: nextpnr's Fmax against its derived constraint. Hold and the setup slack column:"
              " paths within one clock traced from the routed SDF (global clock routing counts as 0 ns"
              " in nextpnr's model).", "",
              "Sign-off: %s (committed seed %s %s, other seeds passing: %s, seeds not reported: %s)" % (
                  "PASS" if verdict else "FAIL", args.committed,
                  "passes" if seed_passes(committed[0]) else "fails",
                  ", ".join(r["seed"] for r in others if seed_passes(r)) or "none",
                  ", ".join(unreported) or "none")]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict else 1


# OUT OF CONTEXT
def ooc(args):
    folder = Path(args.dir)
    code = (folder / "exit_code").read_text().strip() if (folder / "exit_code").is_file() else None
    if code is None:
        raise ReportError("%s: no exit status" % folder)
    _, errors, finished = log_problems(folder / "pnr.log")
    report = load_json(folder / "report.json", "timing report")
    fmax = need(report, "fmax", "report.json")
    if not fmax:
        raise ReportError("%s: no clock in the report" % folder)
    runtime = (folder / "runtime").read_text().strip()
    lines = ["unit %s, target %.1f MHz, nextpnr exit %s, %s s" % (args.unit, args.target, code, runtime)]
    worst = min(v["achieved"] for v in fmax.values())
    for net, value in sorted(fmax.items()):
        lines.append("  %-40s Fmax %8.2f MHz" % (net, value["achieved"]))
    lines += utilisation_lines(report, "report.json")
    met = worst >= args.target
    lines.append("result: %s (worst %.2f MHz against %.1f MHz)" % ("PASS" if met else "FAIL", worst, args.target))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    other_errors = [e for e in errors if "Max frequency" not in e]
    if other_errors or (code == "0" and not finished) or code not in ("0", "1"):
        raise ReportError("out-of-context run of %s did not finish cleanly" % args.unit)
    return 0 if met else 1


def main():
    parser = argparse.ArgumentParser(description="flow reports and checks")
    sub = parser.add_subparsers(dest="stage", required=True)
    p = sub.add_parser("synth")
    p.add_argument("--netlist", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("pack")
    p.add_argument("--log", required=True)
    p.add_argument("--report", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("pnr")
    p.add_argument("--clocks", required=True)
    p.add_argument("--committed", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("seeds", nargs="+")
    p = sub.add_parser("ooc")
    p.add_argument("--dir", required=True)
    p.add_argument("--unit", required=True)
    p.add_argument("--target", type=float, required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"synth": synth, "pack": pack, "pnr": pnr, "ooc": ooc}[args.stage](args)
    except (ReportError, TimingError) as error:
        print("report_flow: error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
