#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
REPO = Path(__file__).resolve().parent.parent
LPF_PATH = REPO / "constraints" / "board.lpf"
DOC_PATH = REPO / "doc" / "pins.rst"

# BANKS
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
LEFT_BANKS = (7, 6)
RIGHT_BANKS = (2, 3)
SIDE_BANKS = {"left": LEFT_BANKS, "right": RIGHT_BANKS}
STANDARD_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
TRUE_LVDS_BANKS = set(LEFT_BANKS + RIGHT_BANKS)

# Pair sites per side as counted in the architecture
EXPECTED_PAIR_SITES = {"left": (16, 16), "right": (17, 16)}

NUM_LINKS = 14
LINKS_PER_SIDE = 7

# PORTS
# name: (direction, width, standard, bank or side)
PORTS = {
    "link_rx_p":    ("in",    28, "LVDS",     "sides"),
    "msg_tx_p":     ("out",    9, "LVDS",     "left"),
    "ro_tx_p":      ("out",    2, "LVDS",     "right"),
    "ttc_clk":      ("in",     1, "LVCMOS25", 0),
    "osc_clk":      ("in",     1, "LVCMOS25", 0),
    "ttc_cmd":      ("in",     4, "LVCMOS25", 0),
    "board_addr":   ("in",     4, "LVCMOS25", 0),
    "led":          ("out",    4, "LVCMOS25", 0),
    "eth_clk125":   ("in",     1, "LVCMOS25", 1),
    "eth_rxc":      ("in",     1, "LVCMOS25", 1),
    "eth_rxd":      ("in",     4, "LVCMOS25", 1),
    "eth_rx_ctl":   ("in",     1, "LVCMOS25", 1),
    "eth_txc":      ("out",    1, "LVCMOS25", 1),
    "eth_txd":      ("out",    4, "LVCMOS25", 1),
    "eth_tx_ctl":   ("out",    1, "LVCMOS25", 1),
    "eth_mdc":      ("out",    1, "LVCMOS25", 1),
    "eth_mdio":     ("inout",  1, "LVCMOS25", 1),
    "eth_rst_n":    ("out",    1, "LVCMOS25", 1),
    "flash_cs_n":   ("out",    1, "LVCMOS33", 8),
    "flash_mosi":   ("out",    1, "LVCMOS33", 8),
    "flash_miso":   ("in",     1, "LVCMOS33", 8),
    "flash_wp_n":   ("out",    1, "LVCMOS33", 8),
    "flash_hold_n": ("out",    1, "LVCMOS33", 8),
}

# Clock inputs: port, bank, and the PCLK pin function it takes
CLOCK_PINS = {
    "ttc_clk":    (0, "PCLKT0_0"),
    "osc_clk":    (0, "PCLKT0_1"),
    "eth_clk125": (1, "PCLKT1_0"),
    "eth_rxc":    (1, "PCLKT1_1"),
}
CLOCK_MHZ = {"ttc_clk": 40.08, "osc_clk": 40.08, "eth_clk125": 125.0, "eth_rxc": 125.0}

# The flash is also the boot flash, so it keeps the master SPI pins. Its chip
# select is CSSPIN; SN is the slave SPI select input and cannot boot the device.
FLASH_PINS = {
    "flash_cs_n":   "CSSPIN",
    "flash_mosi":   "MOSI",
    "flash_miso":   "MISO",
    "flash_wp_n":   "D2",
    "flash_hold_n": "D3",
}

# Single-ended groups in the order they take the pins nearest their clock pin
BANK_GROUPS = {
    0: ("ttc_clk", ["ttc_cmd", "board_addr", "led"]),
    1: ("eth_rxc", ["eth_rxd", "eth_rx_ctl", "eth_txc", "eth_txd", "eth_tx_ctl",
                    "eth_mdc", "eth_mdio", "eth_rst_n"]),
}

EXTRA_ATTRIBUTES = {
    "eth_txc": "SLEWRATE=FAST",
    "eth_txd": "SLEWRATE=FAST",
    "eth_tx_ctl": "SLEWRATE=FAST",
    "eth_mdio": "PULLMODE=UP",
    "flash_miso": "PULLMODE=UP",
}


class PlanError(Exception):
    pass


# DATABASE
def find_database():
    if os.environ.get("TRELLIS_DB"):
        candidates = [Path(os.environ["TRELLIS_DB"])]
    else:
        candidates = []
        ecppack = shutil.which("ecppack")
        if ecppack:
            candidates.append(Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database")
        candidates += [Path("/usr/local/share/trellis/database"), Path("/usr/share/trellis/database")]
    for base in candidates:
        iodb = base / "ECP5" / DEVICE / "iodb.json"
        if iodb.is_file():
            return iodb
    raise PlanError("Trellis iodb.json for %s not found (looked in %s); set TRELLIS_DB"
                    % (DEVICE, ", ".join(str(c) for c in candidates)))


def has_function(pin, name):
    return name in pin["function"].split("/")


def site_name(bank, row, col, pio):
    if bank in LEFT_BANKS:
        return "PL%d%s" % (row, pio)
    if bank in RIGHT_BANKS:
        return "PR%d%s" % (row, pio)
    if row == 0:
        return "PT%d%s" % (col, pio)
    return "PB%d%s" % (col, pio)


def load_pins(iodb_path):
    data = json.loads(Path(iodb_path).read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PlanError("package %s missing from %s" % (PACKAGE, iodb_path))
    metadata = {(m["col"], m["row"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for ball, loc in data["packages"][PACKAGE].items():
        key = (loc["col"], loc["row"], loc["pio"])
        if key not in metadata:
            raise PlanError("ball %s has no PIO metadata" % ball)
        meta = metadata[key]
        pins[ball] = {
            "ball": ball,
            "bank": meta["bank"],
            "col": loc["col"],
            "row": loc["row"],
            "pio": loc["pio"],
            "function": meta.get("function", ""),
            "dqs": meta.get("dqs", ""),
            "site": site_name(meta["bank"], loc["row"], loc["col"], loc["pio"]),
        }
    return pins


def pair_sites(pins):
    """Differential pair sites of the side banks: (bank, row, kind) -> (true ball, complement ball)."""
    by_location = {(p["bank"], p["row"], p["pio"]): p["ball"] for p in pins.values()}
    sites = {}
    for bank in TRUE_LVDS_BANKS:
        rows = sorted({p["row"] for p in pins.values() if p["bank"] == bank})
        for row in rows:
            for true, complement, kind in (("A", "B", "AB"), ("C", "D", "CD")):
                if (bank, row, true) in by_location and (bank, row, complement) in by_location:
                    sites[(bank, row, kind)] = (by_location[(bank, row, true)],
                                                by_location[(bank, row, complement)])
    return sites


def complement_ball(pins, ball):
    pin = pins[ball]
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    if partner is None:
        return None
    for other in pins.values():
        if (other["bank"], other["col"], other["row"], other["pio"]) == \
                (pin["bank"], pin["col"], pin["row"], partner):
            return other["ball"]
    return None


# COSTS
def pin_cost(pin):
    function = pin["function"]
    if "GPLL" in function:
        return 4
    if function.startswith("PCLK"):
        return 2
    if function.startswith("GR_PCLK"):
        return 1
    return 0


def site_cost(pins, balls):
    return sum(pin_cost(pins[b]) for b in balls)


# ALLOCATION
def choose_link_sites(pins, sites, bank, count):
    """Pick count disjoint pairs of neighbouring C/D sites in one bank at least cost."""
    rows = sorted(row for (b, row, kind) in sites if b == bank and kind == "CD")
    cost = [site_cost(pins, sites[(bank, row, "CD")]) for row in rows]
    dqs = [pins[sites[(bank, row, "CD")][0]]["dqs"] for row in rows]
    best = {}

    def solve(start, left):
        if left == 0:
            return (0, ())
        if len(rows) - start < 2 * left:
            return None
        key = (start, left)
        if key in best:
            return best[key]
        options = []
        skip = solve(start + 1, left)
        if skip is not None:
            options.append(skip)
        take = solve(start + 2, left - 1)
        if take is not None:
            split = 2 if dqs[start] != dqs[start + 1] else 0
            options.append((take[0] + cost[start] + cost[start + 1] + split,
                            ((rows[start], rows[start + 1]),) + take[1]))
        best[key] = min(options) if options else None
        return best[key]

    result = solve(0, count)
    if result is None:
        raise PlanError("bank %d cannot hold %d links" % (bank, count))
    return result


def place_links(pins, sites):
    placement = {}
    for side, banks in SIDE_BANKS.items():
        first_link = 0 if side == "left" else LINKS_PER_SIDE
        best = None
        for in_first in range(LINKS_PER_SIDE + 1):
            counts = (in_first, LINKS_PER_SIDE - in_first)
            try:
                parts = [choose_link_sites(pins, sites, bank, n) for bank, n in zip(banks, counts)]
            except PlanError:
                continue
            total = sum(p[0] for p in parts)
            if best is None or total < best[0]:
                best = (total, parts)
        if best is None:
            raise PlanError("the %s side cannot hold %d links" % (side, LINKS_PER_SIDE))
        link = first_link
        for bank, part in zip(banks, best[1]):
            for row_pair in part[1]:
                for pair, row in enumerate(row_pair):
                    placement["link_rx_p[%d]" % (2 * link + pair)] = sites[(bank, row, "CD")][0]
                link += 1
    return placement


def place_outputs(pins, sites, port, width, side):
    candidates = []
    for (bank, row, kind), balls in sites.items():
        if kind == "AB" and bank in SIDE_BANKS[side]:
            order = SIDE_BANKS[side].index(bank)
            candidates.append((site_cost(pins, balls), order, row, balls[0]))
    candidates.sort()
    if len(candidates) < width:
        raise PlanError("not enough A/B sites on the %s side for %s" % (side, port))
    chosen = sorted(candidates[:width], key=lambda c: (c[1], c[2]))
    return {"%s[%d]" % (port, i): c[3] for i, c in enumerate(chosen)}


def port_bits(name):
    width = PORTS[name][1]
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, i) for i in range(width)]


def place_bank(pins, bank, used):
    placement = {}
    clock_port, groups = BANK_GROUPS[bank]
    for port, (clock_bank, function) in CLOCK_PINS.items():
        if clock_bank != bank:
            continue
        matches = [p["ball"] for p in pins.values() if p["bank"] == bank and p["function"] == function]
        if len(matches) != 1:
            raise PlanError("no single %s pin in bank %d" % (function, bank))
        placement[port] = matches[0]
    anchor = pins[placement[clock_port]]["col"]
    taken = set(used) | set(placement.values())
    free = [p for p in pins.values()
            if p["bank"] == bank and p["ball"] not in taken and pin_cost(p) == 0]
    free.sort(key=lambda p: (abs(p["col"] - anchor), p["pio"]))
    bits = [bit for group in groups for bit in port_bits(group)]
    if len(free) < len(bits):
        raise PlanError("bank %d has %d free pins for %d port bits" % (bank, len(free), len(bits)))
    for bit, pin in zip(bits, free):
        placement[bit] = pin["ball"]
    return placement


def place_flash(pins):
    placement = {}
    for port, function in FLASH_PINS.items():
        matches = [p["ball"] for p in pins.values() if p["bank"] == 8 and has_function(p, function)]
        if len(matches) != 1:
            raise PlanError("configuration pin %s not found in bank 8" % function)
        placement[port] = matches[0]
    return placement


def base_name(bit):
    return bit.split("[")[0]


def attributes_for(bit):
    port = base_name(bit)
    direction, _, standard, _ = PORTS[port]
    attributes = ["IO_TYPE=%s" % standard]
    if standard == "LVDS" and direction == "in":
        attributes.append("DIFFRESISTOR=100")
    if port in EXTRA_ATTRIBUTES:
        attributes.append(EXTRA_ATTRIBUTES[port])
    return attributes


def build_plan(pins):
    sites = pair_sites(pins)
    placement = place_links(pins, sites)
    placement.update(place_outputs(pins, sites, "msg_tx_p", PORTS["msg_tx_p"][1], "left"))
    placement.update(place_outputs(pins, sites, "ro_tx_p", PORTS["ro_tx_p"][1], "right"))
    used = set(placement.values())
    used |= {complement_ball(pins, b) for b in placement.values()}
    for bank in BANK_GROUPS:
        placement.update(place_bank(pins, bank, used))
    placement.update(place_flash(pins))
    plan = {bit: {"ball": ball, "attributes": attributes_for(bit)} for bit, ball in placement.items()}
    return plan, dict(CLOCK_MHZ)


# CHECKS
def check_plan(pins, plan, frequencies):
    errors = []
    sites = pair_sites(pins)

    for side, (ab_expected, cd_expected) in EXPECTED_PAIR_SITES.items():
        ab = sum(1 for (b, _, k) in sites if k == "AB" and b in SIDE_BANKS[side])
        cd = sum(1 for (b, _, k) in sites if k == "CD" and b in SIDE_BANKS[side])
        if (ab, cd) != (ab_expected, cd_expected):
            errors.append("%s side has %d A/B and %d C/D pair sites, the architecture counts %d and %d"
                          % (side, ab, cd, ab_expected, cd_expected))

    expected_bits = {bit for port in PORTS for bit in port_bits(port)}
    for bit in sorted(expected_bits - set(plan)):
        errors.append("%s has no pin" % bit)
    for bit in sorted(set(plan) - expected_bits):
        errors.append("%s is not a port of board_top" % bit)

    owners = defaultdict(list)
    for bit, entry in plan.items():
        ball = entry["ball"]
        if ball not in pins:
            errors.append("%s: ball %s is not in the package" % (bit, ball))
            continue
        owners[ball].append(bit)
        standard = attribute(entry, "IO_TYPE")
        if standard == "LVDS":
            partner = complement_ball(pins, ball)
            if partner is None:
                errors.append("%s: LVDS on %s (%s), which has no complement pin"
                              % (bit, ball, pins[ball]["site"]))
            else:
                owners[partner].append(bit + " (complement)")
    for ball, users in sorted(owners.items()):
        if len(users) > 1:
            errors.append("ball %s used by %s" % (ball, ", ".join(users)))

    for bit, entry in sorted(plan.items()):
        ball = entry["ball"]
        if ball not in pins or base_name(bit) not in PORTS:
            continue
        pin = pins[ball]
        port = base_name(bit)
        direction, _, standard, place = PORTS[port]
        io_type = attribute(entry, "IO_TYPE")
        if io_type != standard:
            errors.append("%s: IO_TYPE %s, must be %s" % (bit, io_type, standard))
        if standard == "LVDS" and direction == "out":
            if pin["bank"] not in TRUE_LVDS_BANKS or pin["pio"] != "A":
                errors.append("%s: LVDS output on %s (bank %d), must be an A/B site of banks 2, 3, 6 or 7"
                              % (bit, pin["site"], pin["bank"]))
        if standard == "LVDS" and direction == "in":
            if pin["pio"] != "C":
                errors.append("%s: LVDS input on %s, must be a C/D site" % (bit, pin["site"]))
            if attribute(entry, "DIFFRESISTOR") != "100":
                errors.append("%s: LVDS input without DIFFRESISTOR=100" % bit)
        if place in SIDE_BANKS and pin["bank"] not in SIDE_BANKS[place]:
            errors.append("%s: bank %d is not on the %s side" % (bit, pin["bank"], place))
        if isinstance(place, int) and pin["bank"] != place:
            errors.append("%s: bank %d, must be bank %d" % (bit, pin["bank"], place))
        if port in CLOCK_PINS and pin["function"] != CLOCK_PINS[port][1]:
            errors.append("%s: on %s (%s), must be the %s pin"
                          % (bit, ball, pin["function"] or "plain", CLOCK_PINS[port][1]))
        if port in FLASH_PINS and not has_function(pin, FLASH_PINS[port]):
            errors.append("%s: on %s (%s), must be the %s configuration pin"
                          % (bit, ball, pin["function"] or "plain", FLASH_PINS[port]))

    for link in range(NUM_LINKS):
        side = "left" if link < LINKS_PER_SIDE else "right"
        balls = [plan.get("link_rx_p[%d]" % (2 * link + pair), {}).get("ball") for pair in (0, 1)]
        if None in balls or any(b not in pins for b in balls):
            continue
        banks = {pins[b]["bank"] for b in balls}
        if len(banks) != 1:
            errors.append("link %d: pairs in banks %s, must share one bank" % (link, sorted(banks)))
        if not banks <= set(SIDE_BANKS[side]):
            errors.append("link %d: banks %s, must be on the %s side" % (link, sorted(banks), side))

    standards = defaultdict(set)
    for bit, entry in plan.items():
        if entry["ball"] in pins:
            standards[pins[entry["ball"]]["bank"]].add(attribute(entry, "IO_TYPE"))
    for bank, used in sorted(standards.items()):
        vccio = BANK_VCCIO.get(bank)
        for standard in sorted(used):
            if vccio is None or STANDARD_VCCIO.get(standard) != vccio:
                errors.append("bank %d at %s V cannot take %s" % (bank, vccio, standard))

    for port, mhz in CLOCK_MHZ.items():
        if port not in frequencies:
            errors.append("%s has no FREQUENCY constraint" % port)
        elif abs(frequencies[port] - mhz) > 1e-6:
            errors.append("%s constrained to %g MHz, must be %g MHz" % (port, frequencies[port], mhz))
    return errors


def attribute(entry, key):
    for item in entry["attributes"]:
        name, _, value = item.partition("=")
        if name == key:
            return value
    return None


# LPF
SECTIONS = [
    ("CLOCKS", ["ttc_clk", "osc_clk", "eth_clk125", "eth_rxc"]),
    ("INPUT LINKS, LEFT SIDE", ["link_rx_p:left"]),
    ("INPUT LINKS, RIGHT SIDE", ["link_rx_p:right"]),
    ("DECISION MESSAGE", ["msg_tx_p"]),
    ("READOUT", ["ro_tx_p"]),
    ("FAST COMMANDS, BOARD ADDRESS, LEDS", ["ttc_cmd", "board_addr", "led"]),
    ("RGMII AND PHY MANAGEMENT", ["eth_rxd", "eth_rx_ctl", "eth_txc", "eth_txd", "eth_tx_ctl",
                                  "eth_mdc", "eth_mdio", "eth_rst_n"]),
    ("CONFIGURATION FLASH", list(FLASH_PINS)),
]


def section_bits(item):
    port, _, side = item.partition(":")
    bits = port_bits(port)
    if side:
        half = len(bits) // 2
        bits = bits[:half] if side == "left" else bits[half:]
    return bits


def write_lpf(pins, plan, frequencies):
    lines = ["# Generated by scripts/pinplan.py from the Trellis database of the %s %s; do not edit."
             % (DEVICE, PACKAGE), ""]
    for title, items in SECTIONS:
        lines.append("# " + title)
        for item in items:
            for bit in section_bits(item):
                entry = plan[bit]
                pin = pins[entry["ball"]]
                lines.append('LOCATE COMP "%s" SITE "%s";  # %s bank %d%s'
                             % (bit, entry["ball"], pin["site"], pin["bank"],
                                " " + pin["function"] if pin["function"] else ""))
                lines.append('IOBUF PORT "%s" %s;' % (bit, " ".join(entry["attributes"])))
            if item in frequencies:
                lines.append('FREQUENCY PORT "%s" %s MHz;' % (item, format_mhz(frequencies[item])))
        lines.append("")
    lines.append("# INTERNAL CLOCKS")
    for net, mhz in INTERNAL_CLOCKS:
        lines.append('FREQUENCY NET "%s" %s MHz;' % (net, format_mhz(mhz)))
    lines.append("")
    return "\n".join(lines)


# Clocks made inside the device that nextpnr cannot derive: the user JTAG clock
INTERNAL_CLOCKS = [("jtck", 25.0)]


def format_mhz(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def read_lpf(path):
    text = Path(path).read_text()
    text = "\n".join(line.split("#")[0] for line in text.splitlines())
    plan, frequencies = {}, {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        names = [w.strip('"') for w in words]
        if words[0] == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            plan.setdefault(names[2], {"ball": None, "attributes": []})["ball"] = names[4]
        elif words[0] == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            plan.setdefault(names[2], {"ball": None, "attributes": []})["attributes"] += words[3:]
        elif words[0] == "FREQUENCY" and len(words) == 5 and words[1] == "PORT" and words[4].upper() == "MHZ":
            frequencies[names[2]] = float(words[3])
        elif words[0] == "FREQUENCY" and len(words) == 5 and words[1] == "NET" and words[4].upper() == "MHZ":
            if (names[2], float(words[3])) not in INTERNAL_CLOCKS:
                raise PlanError("%s: unexpected internal clock '%s'" % (path, " ".join(words)))
        else:
            raise PlanError("%s: cannot read statement '%s'" % (path, " ".join(words)))
    for bit, entry in plan.items():
        if entry["ball"] is None:
            raise PlanError("%s: %s has IOBUF settings but no LOCATE" % (path, bit))
    return plan, frequencies


# DOCUMENT
def rst_table(header, rows, title=None):
    out = [".. list-table::" + (" " + title if title else ""), "   :header-rows: 1", ""]
    for row_index, row in enumerate([header] + rows):
        for column, cell in enumerate(row):
            out.append((("   * - " if column == 0 else "     - ") + str(cell)).rstrip())
    out.append("")
    return out


def port_of_ball(plan):
    owner = {}
    for bit, entry in plan.items():
        owner[entry["ball"]] = bit
    return owner


def link_label(bit):
    match = re.match(r"link_rx_p\[(\d+)\]", bit)
    if not match:
        return ""
    index = int(match.group(1))
    return "link %d pair %d" % (index // 2, index % 2)


def write_doc(pins, plan):
    sites = pair_sites(pins)
    owner = port_of_ball(plan)
    complements = {}
    for bit, entry in plan.items():
        if attribute(entry, "IO_TYPE") == "LVDS":
            complements[complement_ball(pins, entry["ball"])] = bit

    def counts(side, kind):
        return sum(1 for (b, _, k) in sites if k == kind and b in SIDE_BANKS[side])

    def used(side, kind):
        return sum(1 for entry in plan.values()
                   if pins[entry["ball"]]["bank"] in SIDE_BANKS[side]
                   and pins[entry["ball"]]["pio"] == ("A" if kind == "AB" else "C"))

    lines = ["Pin and bank plan", "=================", ""]
    lines += [
        "All LVDS sits on the left and right banks at 2.5 V. Links 0 to 6 and the",
        "decision message take the left side (banks 7 and 6), links 7 to 13 and the",
        "readout the right side (banks 2 and 3). The clocks, fast commands, board",
        "address and LEDs are on bank 0, the RGMII interface on bank 1, both at the",
        "PHY's 2.5 V, and the configuration flash keeps its pins on bank 8. We",
        "assume 3.3 V for bank 8, which the board design must confirm.",
        "",
        "The pin plan is generated by ``scripts/pinplan.py`` from the package pins in",
        "the Trellis database, together with ``constraints/board.lpf``. The script",
        "checks its own result and fails on any broken rule, and",
        "``scripts/pinplan.py --check FILE`` applies the same checks to an edited",
        "LPF.",
        "",
        "Banks",
        "-----",
        "",
    ]
    bank_rows = []
    for bank in sorted(BANK_VCCIO):
        in_bank = [p for p in pins.values() if p["bank"] == bank]
        taken = [p for p in in_bank if p["ball"] in owner or p["ball"] in complements]
        standards = sorted({attribute(plan[owner[p["ball"]]], "IO_TYPE")
                            for p in in_bank if p["ball"] in owner})
        bank_rows.append([bank, "%.1f V" % BANK_VCCIO[bank], len(in_bank), len(taken), ", ".join(standards)])
    lines += rst_table(["bank", "VCCIO", "balls", "balls used", "standards"], bank_rows)

    lines += [
        "Pair sites",
        "----------",
        "",
        "True LVDS outputs exist only on A/B pair sites of the side banks, and the",
        "7:1 input gearing on A or C sites. We put every input pair on a C/D site",
        "(C positive) and every output pair on an A/B site (A positive), so inputs",
        "and outputs never compete for a site.",
        "",
    ]
    site_rows = []
    for side in ("left", "right"):
        site_rows.append([side, ", ".join(str(b) for b in SIDE_BANKS[side]),
                          counts(side, "AB"), used(side, "AB"), counts(side, "CD"), used(side, "CD")])
    lines += rst_table(["side", "banks", "A/B sites", "A/B used", "C/D sites", "C/D used"], site_rows)
    lines += [
        "The rules, in order of weight:",
        "",
        "* The two pairs of a link share a bank and take neighbouring C/D sites, in",
        "  one DQS group where the bank allows it. Links are numbered from the top of",
        "  each side (bank 7, then 6 on the left, bank 2, then 3 on the right).",
        "* Pins with a second function are used last: PLL inputs (cost 4), PCLK",
        "  inputs (2), general-routing clock inputs (1). A link whose pairs fall in",
        "  two DQS groups costs 2. The split of links between the two banks of a",
        "  side is the one of least total cost.",
        "* The clock inputs take the true PCLK pins of their banks, so each reaches",
        "  the global network and the PLL of its corner on dedicated routing (ttc and",
        "  osc reach PLL UL, the PHY clock PLL UR).",
        "* Single-ended ports take the plain pins nearest the clock that samples",
        "  them (fast commands first in bank 0, RGMII receive first in bank 1).",
        "* The flash is also the boot flash, so it keeps the master SPI pins: chip",
        "  select on CSSPIN, data on D0 to D3. Its clock is the dedicated MCLK pin,",
        "  driven after configuration through USRMCLK.",
        "",
    ]

    lines += ["Links", "-----", ""]
    link_rows = []
    for link in range(NUM_LINKS):
        cells = [link]
        for pair in (0, 1):
            pin = pins[plan["link_rx_p[%d]" % (2 * link + pair)]["ball"]]
            if pair == 0:
                cells.append(pin["bank"])
            cells.append("%s (%s)" % (pin["ball"], pin["site"]))
        groups = {pins[plan["link_rx_p[%d]" % (2 * link + p)]["ball"]]["dqs"] for p in (0, 1)}
        cells.append(", ".join(sorted(groups)))
        link_rows.append(cells)
    lines += rst_table(["link", "bank", "pair 0", "pair 1", "DQS group"], link_rows)
    split = [str(row[0]) for row in link_rows if "," in row[4]]
    used_sites = {pins[e["ball"]]["site"] for e in plan.values()}
    free = sorted((pins[balls[0]]["site"] for (b, r, k), balls in sites.items()
                   if k == "CD" and pins[balls[0]]["site"] not in used_sites),
                  key=lambda name: (name[:2], int(re.sub(r"\D", "", name))))
    lines += [
        "Links %s have their two pairs in two DQS groups. Each is still in one bank"
        % " and ".join(split) if split else "Every link keeps its two pairs in one DQS group.",
        "and on one edge clock. The C/D sites left free are %s, which keeps the" % ", ".join(free),
        "dedicated input pairs of the two lower PLLs unused.",
        "",
        "Output pairs",
        "------------",
        "",
    ]
    output_rows = []
    for port in ("msg_tx_p", "ro_tx_p"):
        for bit in port_bits(port):
            pin = pins[plan[bit]["ball"]]
            output_rows.append([bit, pin["bank"], pin["ball"], pin["site"]])
    lines += rst_table(["port", "bank", "ball", "site"], output_rows)

    for bank in sorted(BANK_VCCIO):
        lines += ["Bank %d" % bank, "-" * len("Bank %d" % bank), ""]
        rows = []
        in_bank = sorted((p for p in pins.values() if p["bank"] == bank),
                         key=lambda p: (p["row"], p["col"], p["pio"]))
        for pin in in_bank:
            ball = pin["ball"]
            if ball in owner:
                bit = owner[ball]
                port = bit + (" (%s)" % link_label(bit) if link_label(bit) else "")
                standard = attribute(plan[bit], "IO_TYPE")
            elif ball in complements:
                port = "complement of " + complements[ball]
                standard = "LVDS"
            else:
                port, standard = "", ""
            function = " ".join(x for x in (pin["function"], pin["dqs"]) if x)
            rows.append([ball, pin["site"], function, port, standard])
        lines += rst_table(["ball", "site", "function", "port", "standard"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin and bank plan of board_top")
    parser.add_argument("--check", metavar="LPF", help="check an existing LPF and exit")
    parser.add_argument("--verify", action="store_true",
                        help="fail if the committed LPF or document differ from the generated ones")
    parser.add_argument("--lpf", default=str(LPF_PATH))
    parser.add_argument("--doc", default=str(DOC_PATH))
    args = parser.parse_args()

    try:
        iodb = find_database()
        pins = load_pins(iodb)
        if args.check:
            plan, frequencies = read_lpf(args.check)
        else:
            plan, frequencies = build_plan(pins)
    except PlanError as error:
        print("pinplan: error: %s" % error, file=sys.stderr)
        return 2

    errors = check_plan(pins, plan, frequencies)
    for error in errors:
        print("pinplan: FAIL %s" % error, file=sys.stderr)
    if errors:
        print("pinplan: %d rule(s) broken" % len(errors), file=sys.stderr)
        return 1

    bits = len(plan)
    balls = len({e["ball"] for e in plan.values()})
    if args.check:
        print("pinplan: %s passes: %d port bits on %d balls" % (args.check, bits, balls))
        return 0

    lpf_text = write_lpf(pins, plan, frequencies)
    doc_text = write_doc(pins, plan)
    if args.verify:
        stale = [path for path, text in ((args.lpf, lpf_text), (args.doc, doc_text))
                 if not Path(path).is_file() or Path(path).read_text() != text]
        for path in stale:
            print("pinplan: FAIL %s differs from the generated plan" % path, file=sys.stderr)
        if stale:
            return 1
        print("pinplan: plan checked, %s and %s up to date" % (args.lpf, args.doc))
        return 0
    Path(args.lpf).parent.mkdir(parents=True, exist_ok=True)
    Path(args.lpf).write_text(lpf_text)
    Path(args.doc).write_text(doc_text)
    print("pinplan: %d port bits on %d balls (%s), wrote %s and %s"
          % (bits, balls, iodb, args.lpf, args.doc))
    return 0


if __name__ == "__main__":
    sys.exit(main())
