#!/usr/bin/env python3
"""Use per unit from a hierarchical synthesis, beside the estimate table of the requirements."""
import argparse
import json
import re
import sys
from collections import Counter

# Rows of the estimate table and the instances that make each one up, as
# regular expressions on the instance path under board_top.
ROWS = [
    ("Link receiver (with its register node)", 15400, 0,
     [r"^g_link\[\d+\]\.u_link$", r"^g_link\[\d+\]\.u_link_io$", r"^u_core\.g_slice\[\d+\]\.u_slice\.u_node$"]),
    ("Latency alignment (buffer, BCID compare, L0 buffer)", 9100, 14,
     [r"^u_core\.u_realign$", r"^u_core\.u_readout$", r"^u_core\.g_slice\[\d+\]\.u_slice\.u_(realign|ring|written)$"]),
    ("Cell path (tables, mask, histogram)", 4200, 28,
     [r"^u_core\.u_(cell|hist)$", r"^u_core\.g_slice\[\d+\]\.u_slice\.u_(cell|hist)$"]),
    ("Spy capture and playback", 2800, 56, [r"^u_core\.u_spy$", r"^u_core\.g_slice\[\d+\]\.u_slice\.u_spy$"]),
    ("Selection, energy sum, hit count", 3500, 0, [r"^u_core\.u_sel_(left|right|middle)$"]),
    ("Message, derandomizer, output links, output spy", 3000, 9,
     [r"^u_core\.u_message$", r"^u_core\.u_output_spy$", r"^u_message_tx$", r"^u_readout_tx$", r"^g_msg_pair", r"^g_ro_pair"]),
    ("TTC, BCID, fast commands, clock and link monitors", 1200, 0, [r"^u_core\.u_ttc$", r"^u_clocks$"]),
    ("Ethernet, UDP register bus, spy readout", 3600, 4,
     [r"^u_eth$", r"^u_reg_protocol$", r"^u_reg_bridge$", r"^u_bus_arbiter$", r"^u_host$", r"^u_jtag_bridge$",
      r"^u_core\.u_regs$", r"^u_core\.u_global$", r"^u_core\.u_table$", r"^u_flash$"]),
]


def cell_use(cells):
    counts = Counter(cell["type"] for cell in cells.values())
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="board_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"unit_use: no module {args.top} in {args.netlist}")

    # Library cells come in as blackbox modules; only the project's own
    # modules are walked.
    user = {name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("blackbox", "0")), 2) == 0}
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        counts = Counter()
        for cell in modules[name]["cells"].values():
            if cell["type"] in user:
                counts += total(cell["type"])
            else:
                counts[cell["type"]] += 1
        totals[name] = counts
        return counts

    # Instances below the top, two levels deep into u_core
    instances = {}
    for cell_name, cell in modules[args.top]["cells"].items():
        if cell["type"] not in user:
            continue
        if cell_name == "u_core":
            for inner_name, inner in modules[cell["type"]]["cells"].items():
                if inner["type"] not in user:
                    continue
                if inner_name.startswith("g_slice["):
                    # A link slice is split into its units, each counted with its own row
                    for part_name, part in modules[inner["type"]]["cells"].items():
                        if part["type"] in user:
                            instances[f"u_core.{inner_name}.{part_name}"] = total(part["type"])
                    slice_own = Counter(part["type"] for part in modules[inner["type"]]["cells"].values()
                                        if part["type"] not in user)
                    instances[f"u_core.{inner_name} (own logic)"] = slice_own
                else:
                    instances["u_core." + inner_name] = total(inner["type"])
            own = Counter()
            for inner in modules[cell["type"]]["cells"].values():
                if inner["type"] not in user:
                    own[inner["type"]] += 1
            instances["u_core (own logic)"] = own
        else:
            instances[cell_name] = total(cell["type"])
    own = Counter(cell["type"] for cell in modules[args.top]["cells"].values() if cell["type"] not in user)
    instances["board_top (own logic)"] = own

    def luts(counts):
        return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]

    def rams(counts):
        return counts["DP16KD"] + counts["PDPW16KD"]

    used = set()
    lines = ["| unit | estimate LUTs | LUTs | estimate block RAMs | block RAMs | flip-flops | instances |",
             "|---|---|---|---|---|---|---|"]
    grand = Counter()
    for label, estimate_luts, estimate_rams, patterns in ROWS:
        members = [name for name in instances if any(re.search(p, name) for p in patterns)]
        if not members:
            sys.exit(f"unit_use: no instance for the row '{label}'")
        counts = Counter()
        for name in members:
            counts += instances[name]
            used.add(name)
        grand += counts
        lines.append(f"| {label} | {estimate_luts:,} | {luts(counts):,} | {estimate_rams} | {rams(counts)} | "
                     f"{counts['TRELLIS_FF']:,} | {len(members)} |")
    rest = Counter()
    rest_names = [name for name in instances if name not in used]
    for name in rest_names:
        rest += instances[name]
    grand += rest
    rest_kinds = sorted({re.sub(r"\[\d+\]", "[*]", name) for name in rest_names})
    lines.append(f"| other ({', '.join(rest_kinds)}) | | {luts(rest):,} | | {rams(rest)} | "
                 f"{rest['TRELLIS_FF']:,} | {len(rest_names)} |")
    lines.append(f"| total | 42,800 | {luts(grand):,} | 132 | {rams(grand)} | {grand['TRELLIS_FF']:,} | |")
    lines.append("")
    lines.append("LUTs count LUT4 cells, two per CCU2C carry cell and four per distributed RAM "
                 "(TRELLIS_DPR16X4), from a synthesis that keeps the hierarchy.")
    lines.append("")
    lines.append("| instance | LUTs | block RAMs | flip-flops |")
    lines.append("|---|---|---|---|")
    for name in sorted(instances):
        counts = instances[name]
        lines.append(f"| {name} | {luts(counts):,} | {rams(counts)} | {counts['TRELLIS_FF']:,} |")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(ROWS) + 4]))


if __name__ == "__main__":
    main()
