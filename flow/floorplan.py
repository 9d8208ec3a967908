import os
import re

# READ THE REGIONS
# Each line: region x0 y0 x1 y1 pattern, tiles inclusive, pattern a regular expression
# matched against the start of the cell names.
table = os.environ.get("FLOW_FLOORPLAN")
if not table or not os.path.isfile(table):
    raise RuntimeError("floorplan: FLOW_FLOORPLAN does not name a readable file (%s)" % table)

regions = []
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 6:
            raise RuntimeError("floorplan: %s:%d: expected 'region x0 y0 x1 y1 pattern'" % (table, number))
        name, x0, y0, x1, y1, pattern = fields
        regions.append((name, int(x0), int(y0), int(x1), int(y1), re.compile(pattern)))

# CONSTRAIN THE CELLS
counts = {}
for name, x0, y0, x1, y1, _ in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0
for cell_name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        continue
    for name, _, _, _, _, pattern in regions:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

# A region that catches nothing means the floorplan no longer fits the netlist
for name, count in counts.items():
    print("floorplan: %d cells in region %s" % (count, name))
    if count == 0:
        raise RuntimeError("floorplan: region %s matches no cell" % name)
