#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS, ROWS, SCALE = 127, 96, 7
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939", "#8c6d31", "#843c39",
           "#7b4173", "#3182bd", "#e6550d", "#31a354", "#756bb1", "#636363"]


def unit_of(cell, expand):
    parts = cell.split(".")
    if len(parts) == 1 or parts[0].startswith("$"):
        return "top level"
    first = re.sub(r"\[\d+\]$", "", parts[0])
    if first in expand and len(parts) > 2:
        return first + "." + re.sub(r"\[\d+\]$", "", parts[1])
    return first


def main():
    parser = argparse.ArgumentParser(description="placement picture of a routed design")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expand", nargs="*", default=["u_core"])
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    if not Path(args.routed).is_file():
        print("report_placement: error: %s is missing" % args.routed, file=sys.stderr)
        return 2
    module = next(iter(json.loads(Path(args.routed).read_text())["modules"].values()))
    tiles = defaultdict(Counter)
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name, set(args.expand))] += 1
    if not tiles:
        print("report_placement: error: no placed cells in %s" % args.routed, file=sys.stderr)
        return 2

    totals = Counter()
    for counts in tiles.values():
        totals.update(counts)
    units = [u for u, _ in totals.most_common()]
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}

    width, height = COLUMNS * SCALE + 260, ROWS * SCALE + 30
    svg = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width, height),
           '<rect width="100%" height="100%" fill="white"/>',
           '<rect x="0" y="20" width="%d" height="%d" fill="#f4f4f4" stroke="#999"/>'
           % (COLUMNS * SCALE, ROWS * SCALE),
           '<text x="4" y="14" font-family="sans-serif" font-size="12">%s</text>' % args.title]
    for (x, y), counts in sorted(tiles.items()):
        unit = counts.most_common(1)[0][0]
        svg.append('<rect x="%d" y="%d" width="%d" height="%d" fill="%s"/>'
                   % (x * SCALE, 20 + y * SCALE, SCALE - 1, SCALE - 1, colour[unit]))
    for index, unit in enumerate(units[:30]):
        y = 34 + 16 * index
        svg.append('<rect x="%d" y="%d" width="10" height="10" fill="%s"/>'
                   % (COLUMNS * SCALE + 12, y - 9, colour[unit]))
        svg.append('<text x="%d" y="%d" font-family="sans-serif" font-size="11">%s (%d)</text>'
                   % (COLUMNS * SCALE + 28, y, unit, totals[unit]))
    svg.append("</svg>")
    svg_path = Path(args.out).with_suffix(".svg")
    svg_path.write_text("\n".join(svg))

    converter = shutil.which("rsvg-convert")
    if converter is None:
        print("report_placement: error: rsvg-convert not found (Debian package librsvg2-bin)", file=sys.stderr)
        return 2
    subprocess.run([converter, "-o", args.out, str(svg_path)], check=True)
    print("report_placement: %d tiles, %d units, wrote %s" % (len(tiles), len(units), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
