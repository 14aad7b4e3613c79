import sys
from pathlib import Path

import odb
from openroad import Design, Tech

LAYER = "M9"
NETS = ("VDD", "VSS")
PITCH = 4.0  # um between feed points under a pad

database, target = Path(sys.argv[1]), Path(sys.argv[2])
if not database.is_file():
    sys.exit(f"bump_sources: {database} is missing")

tech = Tech()
design = Design(tech)
design.readDb(str(database))
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def straps_under(net, pad):
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.xMin() < pad.xMax() and pad.xMin() < box.xMax() and box.yMin() < pad.yMax() and pad.yMin() < box.yMax():
                found.append(box)
    return found


# FEED POINTS
points = {name: [] for name in NETS}
for inst in block.getInsts():
    if inst.getMaster().getType() != "COVER_BUMP":
        continue
    supplies = [iterm.getNet() for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")]
    if len(supplies) != 1 or supplies[0] is None or supplies[0].getName() not in NETS:
        sys.exit(f"bump_sources: bump {inst.getName()} is on no supply net")
    net = supplies[0]
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    straps = straps_under(net, box)
    if not any(strap.xMin() <= x <= strap.xMax() and strap.yMin() <= y <= strap.yMax() for strap in straps):
        sys.exit(f"bump_sources: bump {inst.getName()} at ({x / scale:g}, {y / scale:g}) is on no {LAYER} strap "
                 f"of {net.getName()}")

    # The pad feeds each strap finger over all of their overlap, as the own IR map's source squares do, so
    # each overlap gets a point every PITCH um and its edges.
    step = int(PITCH * scale)
    for strap in straps:
        left, right = max(box.xMin(), strap.xMin()), min(box.xMax(), strap.xMax())
        bottom, top = max(box.yMin(), strap.yMin()), min(box.yMax(), strap.yMax())
        xs = sorted({*range(left, right, step), right})
        ys = sorted({*range(bottom, top, step), top})
        points[net.getName()].extend((px / scale, py / scale, inst.getName()) for px in xs for py in ys)

for name in NETS:
    if not points[name]:
        sys.exit(f"bump_sources: {database} has no bump on {name}")

# CONFIGURATION
lines = [f"# Written by flow/bump_sources.py from the bump cells of {database}.", "[power]"]
for name in NETS:
    lines.append(f"sources.{name} = [")
    for x, y, bump in sorted(points[name], key=lambda point: (point[0], point[1])):
        lines.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}],  # {bump}')
    lines.append("]")
target.write_text("\n".join(lines) + "\n")
counts = ", ".join(f"{len({bump for *_, bump in points[name]})} bumps ({len(points[name])} points) on {name}"
                   for name in NETS)
print(f"bump_sources: {counts} written to {target}")
