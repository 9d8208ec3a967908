import os
import re

# READ THE REGIONS
# Each line: region x0 y0 x1 y1 pattern, tiles inclusive, pattern a regular expression
# matched against the start of the cell names. A region may take several lines with
# the same rectangle. Lines are tried in order and the first match wins.
table = os.environ.get("FLOW_FLOORPLAN")
if not table or not os.path.isfile(table):
    raise RuntimeError("floorplan: FLOW_FLOORPLAN does not name a readable file (%s)" % table)

rectangles = {}
rules = []
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 6:
            raise RuntimeError("floorplan: %s:%d: expected 'region x0 y0 x1 y1 pattern'" % (table, number))
        name, x0, y0, x1, y1, pattern = fields
        box = (int(x0), int(y0), int(x1), int(y1))
        if rectangles.setdefault(name, box) != box:
            raise RuntimeError("floorplan: %s:%d: region %s given two rectangles" % (table, number, name))
        rules.append((name, re.compile(pattern)))

# SITES
# Logic and block RAM sites inside each rectangle, from the device database.
KINDS = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "TRELLIS_RAMW": "RAMW", "DP16KD": "DP16KD"}

sites = {name: {kind: 0 for kind in KINDS.values()} for name in rectangles}
for bel in ctx.getBels():
    kind = KINDS.get(str(ctx.getBelType(bel)))
    if kind is None:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in rectangles.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[name][kind] += 1

# GROUPS THAT ARE PLACED TOGETHER
# nextpnr places a LUT with the register it feeds through DI, the two halves of
# a carry chain, a wide-function mux with its LUTs and a distributed RAM with its
# write port at fixed places to each other. A group whose cells were given two
# regions has no legal place, and the static placer's legaliser then never ends,
# so each group takes the region of its member matched by the earliest line.
TIED = {("F", "DI"), ("OFX", "DI"), ("OFX", "FXA"), ("OFX", "FXB"), ("FCO", "FCI")}
TIED_RAM_SOURCES = {"WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3", "WCKO", "WREO"}

parent = {}

def root(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name

def join(a, b):
    a, b = root(a), root(b)
    if a != b:
        parent[b] = a

for net_name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    source = str(driver.port)
    for user in net.users:
        if user.cell is None:
            continue
        if (source, str(user.port)) in TIED or source in TIED_RAM_SOURCES:
            join(str(driver.cell.name), str(user.cell.name))

def first_line(cell_name):
    for index, (name, pattern) in enumerate(rules):
        if pattern.match(cell_name):
            return index
    return None

line_of = {}
members = {}
matched_lines = [0] * len(rules)
for cell_name, cell in ctx.cells:
    if KINDS.get(str(cell.type)) is None:
        continue
    cell_name = str(cell_name)
    line_of[cell_name] = first_line(cell_name)
    if line_of[cell_name] is not None:
        matched_lines[line_of[cell_name]] += 1
    members.setdefault(root(cell_name), []).append(cell_name)

moved = 0
for group in members.values():
    lines = [line_of[c] for c in group if line_of[c] is not None]
    if not lines:
        continue
    best = min(lines)
    for c in group:
        if line_of[c] is None or rules[line_of[c]][0] != rules[best][0]:
            moved += 1
        line_of[c] = best

# CONSTRAIN THE CELLS
for name, (x0, y0, x1, y1) in rectangles.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

used = {name: {kind: 0 for kind in KINDS.values()} for name in rectangles}
for cell_name, cell in ctx.cells:
    kind = KINDS.get(str(cell.type))
    if kind is None:
        continue
    index = line_of[str(cell_name)]
    if index is None:
        continue
    name = rules[index][0]
    ctx.constrainCellToRegion(cell_name, name)
    used[name][kind] += 1
print("floorplan: %d cells take the region of the group they are placed with" % moved)

# REPORT
# A line that catches nothing means the floorplan no longer fits the netlist, and a
# region that is too small would only fail late in placement.
print("floorplan: region        x0  y0  x1  y1   LUT4 used/sites      FF used/sites   DP16KD used/sites")
for name, (x0, y0, x1, y1) in rectangles.items():
    fill = used[name]["LUT4"] / max(sites[name]["LUT4"], 1)
    print("floorplan: %-12s %3d %3d %3d %3d  %6d/%6d %3.0f%%  %6d/%6d  %4d/%4d"
          % (name, x0, y0, x1, y1, used[name]["LUT4"], sites[name]["LUT4"], 100 * fill,
             used[name]["FF"], sites[name]["FF"], used[name]["DP16KD"], sites[name]["DP16KD"]))
for index, (name, pattern) in enumerate(rules):
    if matched_lines[index] == 0:
        raise RuntimeError("floorplan: the line of region %s with pattern %s matches no cell" % (name, pattern.pattern))
for name in rectangles:
    for kind in KINDS.values():
        if used[name][kind] > sites[name][kind]:
            raise RuntimeError("floorplan: region %s holds %d %s cells on %d sites"
                               % (name, used[name][kind], kind, sites[name][kind]))
