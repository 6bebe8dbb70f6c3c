# ----------------------------------------------------------------------
# eco_m1_access.py
# Spare pins whose via access another net's wire covers
# ----------------------------------------------------------------------

# Run as: openroad -python -no_init -exit flow/eco_m1_access.py
#
# Held wires pass over many spares, and a spare output was never
# accessed, since it was left open. A pin is blocked when every Via1
# landing on its Metal1 shape but one, at a Metal2 track or at the
# shape's centre, would lie within Metal2 spacing of another net's wire. The
# spares' own tie nets are not counted, because their wires are
# replaced. eco_m1.tcl takes no spare with a blocked pin that it needs.

import os
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import layer_width, wire_shapes  # noqa: E402

root_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.environ["BUILD_DIR"]
start = os.environ.get("ECO_START", os.path.join(root_dir, "build", "final", "6_final.odb"))

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {start}")
block = openroad.get_db_block()
db_tech = openroad.get_db_tech()
metal1 = db_tech.findLayer("Metal1")
metal2 = db_tech.findLayer("Metal2")
spacing = metal2.getSpacing()
BIN = 2000

# ----------------------------------------------------------------------
# Spare pins
# ----------------------------------------------------------------------

spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")
          and not inst.getMaster().getName().startswith("sg13g2_tie")]
bins = set()
for inst in spares:
    box = inst.getBBox()
    for bx in range((box.xMin() - BIN) // BIN, box.xMax() // BIN + 2):
        for by in range((box.yMin() - BIN) // BIN, box.yMax() // BIN + 2):
            bins.add((bx, by))

# ----------------------------------------------------------------------
# Metal2 shapes near spares
# ----------------------------------------------------------------------

shapes = {}


def keep(net_name, x1, y1, x2, y2):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            if (bx, by) in bins:
                shapes.setdefault((bx, by), []).append((net_name, x1, y1, x2, y2))


for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name.startswith("spare_") or net.getWire() is None:
        continue
    for shape in wire_shapes(net.getWire(), layer_width):
        if len(shape) == 2:
            layer, (x1, y1, x2, y2) = shape
            if layer == metal2:
                keep(name, x1, y1, x2, y2)
        else:
            via, x, y = shape
            for box in via.getBoxes():
                if box.getTechLayer() == metal2:
                    keep(name, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())

# ----------------------------------------------------------------------
# Via landings
# ----------------------------------------------------------------------

landings = []
for via_name in ("Via1_YY", "Via1_XY"):
    via = db_tech.findVia(via_name)
    for box in via.getBoxes():
        if box.getTechLayer() == metal2:
            landings.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

grid = block.findTrackGrid(metal2)
track_xs = sorted(set(grid.getGridX())) if grid is not None else []


def free(x, y, own):
    for lx1, ly1, lx2, ly2 in landings:
        x1, y1 = x + lx1 - spacing, y + ly1 - spacing
        x2, y2 = x + lx2 + spacing, y + ly2 + spacing
        clear = True
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for name, sx1, sy1, sx2, sy2 in shapes.get((bx, by), []):
                    if name != own and sx1 < x2 and sx2 > x1 and sy1 < y2 and sy2 > y1:
                        clear = False
                        break
                if not clear:
                    break
            if not clear:
                break
        if clear:
            return True
    return False


blocked = []
def placed(inst, box):
    """A master's box in the layout, for the row orientations R0 and MX and
    their mirrors."""
    cell = inst.getBBox()
    width = cell.xMax() - cell.xMin()
    height = cell.yMax() - cell.yMin()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return cell.xMin() + x1, cell.yMin() + y1, cell.xMin() + x2, cell.yMin() + y2


for inst in spares:
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        own = net.getName() if net is not None else ""
        points = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() != metal1:
                    continue
                x1, y1, x2, y2 = placed(inst, box)
                xs = [x for x in track_xs if x1 <= x <= x2] + [(x1 + x2) // 2]
                ys = [(y1 + y2) // 2, y1 + 200, y2 - 200]
                points += [(x, y) for x in xs for y in ys]
        # Landings of neighbouring pins can take the same track, so a pin
        # needs free landings on two tracks.
        free_xs = set(x for x, y in points if free(x, y, own))
        if len(free_xs) < 2:
            blocked.append(f"{inst.getName()} {mterm.getName()}")

with open(os.path.join(build_dir, "eco_m1_blocked.txt"), "w") as stream:
    stream.write("\n".join(blocked) + "\n")
print(f"eco_m1_access: {len(blocked)} of the spares' pins blocked by another net's wire")
