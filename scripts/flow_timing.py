import fnmatch
import json
import re
from collections import defaultdict, deque
from pathlib import Path

# Cells that pass a clock through unchanged: type -> input pin
CLOCK_BUFFERS = {
    "DCCA": "CLKI",
    "ECLKSYNCB": "ECLKI",
    "TRELLIS_ECLKBUF": "ECLKI",
}
CONSTANT_CELLS = ("$PACKER_GND", "$PACKER_VCC")
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")

# nextpnr has no write-clock-to-output arc for distributed RAM. This figure stands
# in for it on every path that starts at a RAM write (assumed, not from the model).
RAM_WRITE_TO_OUTPUT_PS = 1000


class TimingError(Exception):
    pass


def unescape(token):
    """Split an SDF pin reference into (instance, port) at its last unescaped '/'."""
    out, split, escaped = [], None, False
    for char in token:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "/":
            split = len(out)
            out.append(char)
        else:
            out.append(char)
    text = "".join(out)
    if split is None:
        return text, None
    return text[:split], text[split + 1:]


def unescape_name(token):
    return re.sub(r"\\(.)", r"\1", token)


TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
RE_CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)')
RE_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
RE_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)")
RE_IOPATH = re.compile(r"^\s*\(IOPATH (?:\((?:posedge|negedge) )?(\S+?)\)? (\S+) " + TRIPLE + r" " + TRIPLE + r"\)")
RE_SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                          + TRIPLE + r" " + TRIPLE + r"\)")
RE_IGNORED = re.compile(r"^\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE 1ps\)"
                        r"|\(CELL$|\(DELAY$|\(ABSOLUTE$|\(TIMINGCHECK$|\)+$)")


def span(groups):
    values = [int(v) for v in groups]
    return min(values), max(values)


def read_sdf(path):
    """Return interconnect delays, cell arcs and timing checks, all in ps as (min, max)."""
    interconnect = {}
    iopaths = defaultdict(list)
    checks = defaultdict(list)
    cell_type = {}
    current_type, current = None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = RE_CELLTYPE.match(line)
            if match:
                current_type = match.group(1)
                continue
            match = RE_INSTANCE.match(line)
            if match:
                current = unescape_name(match.group(1).strip())
                cell_type[current] = current_type
                continue
            match = RE_INTERCONNECT.match(line)
            if match:
                source, sink = unescape(match.group(1)), unescape(match.group(2))
                delay = span(match.groups()[2:])
                key = (source, sink)
                old = interconnect.get(key)
                interconnect[key] = delay if old is None else (min(old[0], delay[0]), max(old[1], delay[1]))
                continue
            match = RE_IOPATH.match(line)
            if match:
                iopaths[current].append((match.group(1), match.group(2), span(match.groups()[2:])))
                continue
            match = RE_SETUPHOLD.match(line)
            if match:
                setup = span(match.groups()[4:7])
                hold = span(match.groups()[7:10])
                checks[current].append({"data": match.group(2), "clock": match.group(4),
                                        "edge": match.group(3), "setup": setup, "hold": hold})
                continue
            if RE_IGNORED.match(line) or not line.strip():
                continue
            raise TimingError("%s:%d: cannot read SDF line: %s" % (path, number, line.strip()))
    if not cell_type:
        raise TimingError("%s: no cells in SDF" % path)
    return interconnect, iopaths, checks, cell_type


class Design:
    """Routed netlist with delays: pins are (cell, port) pairs."""

    def __init__(self, routed_json, sdf, clock_table):
        data = json.loads(Path(routed_json).read_text())
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise TimingError("%s: expected one module, found %d" % (routed_json, len(modules)))
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.net_names = defaultdict(list)
        for name, info in module["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    self.net_names[bit].append(name)
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.interconnect, self.iopaths, self.checks, self.sdf_types = read_sdf(sdf)
        strangers = [c for c in self.sdf_types if c and c not in self.cells]
        if strangers:
            raise TimingError("%d SDF cells are not in the routed netlist (first: %s); the two files "
                              "come from different runs" % (len(strangers), strangers[0]))
        self.clock_table = clock_table
        self.unannotated = []
        self._roots = {}
        self._insertion = {}
        self._build()

    # NETLIST LOOKUPS
    def cell_type(self, cell):
        return self.cells[cell]["type"]

    def bel(self, cell):
        return self.cells[cell]["attributes"].get("NEXTPNR_BEL", "")

    def net_of(self, pin):
        cell, port = pin
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def names_of(self, pin):
        bit = self.net_of(pin)
        return self.net_names.get(bit, []) if bit is not None else []

    def arc_delay(self, source, sink):
        delay = self.interconnect.get((source, sink))
        if delay is None:
            self.unannotated.append((source, sink))
            return (0, 0)
        return delay

    # CLOCKS
    def clock_pins(self, cell):
        pins = {check["clock"] for check in self.checks.get(cell, [])}
        for source, _, _ in self.iopaths.get(cell, []):
            if source in ("CLK", "WCK"):
                pins.add(source)
        return pins

    def root_of(self, pin):
        """Follow a clock pin back through clock buffers to the pin that creates the clock."""
        if pin in self._roots:
            return self._roots[pin]
        bit = self.net_of(pin)
        if bit is None or bit not in self.driver:
            raise TimingError("clock pin %s/%s has no driver" % pin)
        source = self.driver[bit]
        kind = self.cell_type(source[0])
        if kind in CLOCK_BUFFERS:
            root = self.root_of((source[0], CLOCK_BUFFERS[kind]))
        else:
            root = source
        self._roots[pin] = root
        return root

    def insertion(self, pin):
        """Routed clock delay from the clock's root to this clock pin, (min, max) ps."""
        if pin in self._insertion:
            return self._insertion[pin]
        bit = self.net_of(pin)
        source = self.driver[bit]
        delay = self.interconnect.get((source, pin), (0, 0))
        kind = self.cell_type(source[0])
        # Through the DCSC the delay is taken on CLK0, the ttc side
        upstream_pin = CLOCK_BUFFERS.get(kind) or ("CLK0" if kind == "DCSC" else None)
        if upstream_pin is not None and self.net_of((source[0], upstream_pin)) is not None:
            upstream = self.insertion((source[0], upstream_pin))
            through = [d for s, t, d in self.iopaths.get(source[0], [])
                       if t == source[1] and s == upstream_pin]
            cell_delay = through[0] if through else (0, 0)
            delay = (upstream[0] + cell_delay[0] + delay[0], upstream[1] + cell_delay[1] + delay[1])
        self._insertion[pin] = delay
        return delay

    def root_key(self, root):
        cell, port = root
        kind = self.cell_type(cell)
        if kind == "TRELLIS_IO":
            return "pad:" + cell.replace("$tr_io", "")
        return "%s:%s" % (self.bel(cell), port)

    def domain_of_root(self, root):
        key = self.root_key(root)
        for row in self.clock_table:
            if fnmatch.fnmatchcase(key, row["source"]):
                return row["domain"]
        raise TimingError("clock source %s (net %s) is not in the clock table"
                          % (key, ", ".join(self.names_of(root)) or "unnamed"))

    def domain(self, pin):
        return self.domain_of_root(self.root_of(pin))

    def period_ps(self, domain):
        for row in self.clock_table:
            if row["domain"] == domain:
                return 1e6 / row["mhz"]
        raise TimingError("no frequency for domain %s" % domain)

    # GRAPH
    def _build(self):
        self.edges = defaultdict(list)
        self.starts = defaultdict(dict)
        self.endpoints = []
        clock_pin_set = set()
        for cell in self.cells:
            for port in self.clock_pins(cell):
                clock_pin_set.add((cell, port))
        self.clock_pin_set = clock_pin_set

        for bit, source in self.driver.items():
            if source[0] in CONSTANT_CELLS:
                continue
            for sink in self.sinks.get(bit, []):
                if sink in clock_pin_set or self.cell_type(sink[0]) in CLOCK_BUFFERS:
                    continue
                if self.cell_type(sink[0]) in ("DCSC", "EHXPLLL", "CLKDIVF") and \
                        sink[1] in ("CLK0", "CLK1", "CLKI", "CLKFB"):
                    continue
                self.edges[source].append((sink, self.arc_delay(source, sink)))

        for cell, arcs in self.iopaths.items():
            if cell not in self.cells:
                continue
            kind = self.cell_type(cell)
            if kind in CLOCK_BUFFERS or kind == "DCSC":
                continue
            for source, target, delay in arcs:
                pin = (cell, source)
                if pin in clock_pin_set:
                    self.starts[(cell, target)][self.domain(pin)] = {
                        "arrival": delay, "launch": (cell, source)}
                else:
                    self.edges[pin].append(((cell, target), delay))

        for cell in self.cells:
            kind = self.cell_type(cell)
            if kind == "TRELLIS_COMB" and self.cells[cell]["parameters"].get("MODE") == "DPRAM":
                write_clock = (cell, "WCK")
                if self.net_of(write_clock) is not None:
                    self.starts[(cell, "F")][self.domain(write_clock)] = {
                        "arrival": (RAM_WRITE_TO_OUTPUT_PS, RAM_WRITE_TO_OUTPUT_PS),
                        "launch": write_clock, "assumed": True}
            if kind == "EHXPLLL":
                for port in PLL_OUTPUTS:
                    pin = (cell, port)
                    if self.net_of(pin) is not None and self.edges.get(pin):
                        self.starts[pin][self.domain_of_root(pin)] = {"arrival": (0, 0), "launch": pin}
            if kind in CLOCK_BUFFERS:
                # A clock taken as data through a buffer (a phase reference on a global)
                output = [p for p, d in self.cells[cell]["port_directions"].items() if d == "output"][0]
                pin = (cell, output)
                if self.edges.get(pin):
                    source = (cell, CLOCK_BUFFERS[kind])
                    upstream = self.insertion(source)
                    through = [d for s, t, d in self.iopaths.get(cell, []) if t == output]
                    cell_delay = through[0] if through else (0, 0)
                    self.starts[pin][self.domain(source)] = {
                        "arrival": (upstream[0] + cell_delay[0], upstream[1] + cell_delay[1]), "launch": pin}
            if kind == "EHXPLLL":
                if self.edges.get((cell, "LOCK")):
                    self.starts[(cell, "LOCK")]["lock:" + self.bel(cell).split("/")[-1]] = {
                        "arrival": (0, 0), "launch": (cell, "LOCK")}
            if kind == "TRELLIS_IO" and self.edges.get((cell, "O")):
                self.starts[(cell, "O")]["pin:" + cell.replace("$tr_io", "")] = {
                    "arrival": (0, 0), "launch": (cell, "O")}

        for cell, checks in self.checks.items():
            if cell not in self.cells:
                continue
            seen = set()
            for check in checks:
                if check["data"] in seen:
                    continue
                seen.add(check["data"])
                clock_pin = (cell, check["clock"])
                same = [c for c in checks if c["data"] == check["data"]]
                self.endpoints.append({
                    "pin": (cell, check["data"]),
                    "clock_pin": clock_pin,
                    "capture": self.domain(clock_pin),
                    "edge": check["edge"],
                    "setup": (min(c["setup"][0] for c in same), max(c["setup"][1] for c in same)),
                    "hold": (min(c["hold"][0] for c in same), max(c["hold"][1] for c in same)),
                })

    def propagate(self):
        """Arrival times per launch domain at every pin, with the pin that set each worst case."""
        nodes = set(self.edges)
        for targets in self.edges.values():
            for sink, _ in targets:
                nodes.add(sink)
        nodes |= set(self.starts)
        indegree = {node: 0 for node in nodes}
        for targets in self.edges.values():
            for sink, _ in targets:
                indegree[sink] += 1
        arrival = defaultdict(dict)
        for pin, launches in self.starts.items():
            for domain, start in launches.items():
                arrival[pin][domain] = {"min": start["arrival"][0], "max": start["arrival"][1],
                                        "from_max": None, "from_min": None, "start": start}
        queue = deque(node for node, count in indegree.items() if count == 0)
        done = 0
        while queue:
            node = queue.popleft()
            done += 1
            for sink, delay in self.edges.get(node, []):
                for domain, value in arrival.get(node, {}).items():
                    low, high = value["min"] + delay[0], value["max"] + delay[1]
                    here = arrival[sink].get(domain)
                    if here is None:
                        arrival[sink][domain] = {"min": low, "max": high, "from_max": node,
                                                 "from_min": node, "start": value["start"]}
                    else:
                        if high > here["max"]:
                            here["max"], here["from_max"], here["start"] = high, node, value["start"]
                        if low < here["min"]:
                            here["min"], here["from_min"] = low, node
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    queue.append(sink)
        if done != len(nodes):
            looped = [n for n, c in indegree.items() if c > 0][:5]
            raise TimingError("combinational loop through %s" % ", ".join("%s/%s" % n for n in looped))
        self.arrival = arrival
        return arrival

    def trace(self, pin, domain):
        """Pins of the worst path of one launch domain that ends at pin, start first."""
        path = []
        node = pin
        while node is not None:
            path.append(node)
            node = self.arrival[node][domain]["from_max"]
        return list(reversed(path))


def domain_of_net(design, net_name):
    """Domain of a clock net named in nextpnr's report ('$glbnet$frame_l', say)."""
    for bit, names in design.net_names.items():
        if net_name in names and bit in design.driver:
            driver = design.driver[bit]
            kind = design.cell_type(driver[0])
            if kind in CLOCK_BUFFERS:
                return design.domain_of_root(design.root_of((driver[0], CLOCK_BUFFERS[kind])))
            return design.domain_of_root(driver)
    raise TimingError("clock net %s not found in the routed netlist" % net_name)


def read_clock_table(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3:
            raise TimingError("%s:%d: expected 'domain source MHz'" % (path, number))
        try:
            mhz = float(fields[2])
        except ValueError:
            raise TimingError("%s:%d: bad frequency '%s'" % (path, number, fields[2]))
        rows.append({"domain": fields[0], "source": fields[1], "mhz": mhz})
    if not rows:
        raise TimingError("%s: empty clock table" % path)
    return rows


class NetlistNames:
    """Every name that the synthesized netlist gives to each cell's output bits.

    nextpnr keeps the cell names but renames a net that it connects to an I/O
    buffer, so the names a register had in the RTL are looked up here."""

    def __init__(self, path):
        modules = json.loads(Path(path).read_text()).get("modules", {})
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise TimingError("%s: expected one top module, found %d" % (path, len(tops)))
        names = defaultdict(list)
        for name, info in tops[0]["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    names[bit].append(name)
        self.outputs = {}
        for cell, info in tops[0]["cells"].items():
            for port, bits in info["connections"].items():
                if info.get("port_directions", {}).get(port) == "output":
                    self.outputs[(cell, port)] = [n for b in bits if isinstance(b, int) for n in names[b]]

    def names(self, pin):
        return self.outputs.get(pin, [])


def register_name(design, pin, netlist=None):
    """Names of the register behind an end point, its own cell name first.

    Synthesis names a flip-flop after its register (name_TRELLIS_FF_Q_3) but may name
    it after the port it drives instead, so the names of its output are added."""
    cell, _ = pin
    names = [re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)]
    for port in ("Q", "F", "OFX"):
        if port in design.cells[cell]["connections"]:
            found = design.names_of((cell, port))
            if netlist is not None:
                found = found + netlist.names((cell, port))
            names += [re.sub(r"\[\d+\]$", "", n) for n in found if not n.startswith("$")]
    return names
