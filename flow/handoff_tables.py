# Run under openroad -python: handoff_tables.py bumps|pins DATABASE CSV
import csv
import sys
from pathlib import Path

import odb

# Pins are listed counterclockwise from the southwest corner.
EDGES = ("south", "east", "north", "west")


def load(path):
    if not Path(path).is_file():
        sys.exit(f"handoff_tables: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, box):
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


# BUMPS
def bumps(block):
    # The supply pins under a bump are the M9 fingers of its pad, so a bump owns every pin box inside it.
    pads = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pads.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), bterm.getNet().getName()))

    rows = []
    covered = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "COVER_BUMP":
            continue
        nets = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet()}
        layers = {box.getTechLayer().getName() for mterm in master.getMTerms()
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()}
        box = inst.getBBox()
        under = [pad for pad in pads
                 if box.xMin() <= pad[0] and pad[2] <= box.xMax() and box.yMin() <= pad[1] and pad[3] <= box.yMax()]
        covered += len(under)
        if len(nets) != 1 or len(layers) != 1:
            sys.exit(f"handoff_tables: bump {inst.getName()} has nets {sorted(nets)} on layers {sorted(layers)}")
        pad_net = next(iter(nets))
        if not under or any(pad[4] != pad_net for pad in under):
            sys.exit(f"handoff_tables: bump {inst.getName()} has no block pin of net {pad_net} under it, "
                     f"or one of another net")
        x, y = centre(block, box)
        rows.append((x, y, inst.getName(), pad_net, layers.pop(),
                     microns(block, box.xMax() - box.xMin()), microns(block, box.yMax() - box.yMin())))

    if not rows:
        sys.exit("handoff_tables: the database holds no bump cells")
    if covered != len(pads):
        sys.exit(f"handoff_tables: {len(pads) - covered} of {len(pads)} supply pin shapes lie under no bump")
    header = ("name", "net", "x_um", "y_um", "layer", "width_um", "height_um")
    return header, [(name, net, f"{x:.3f}", f"{y:.3f}", layer, f"{width:.3f}", f"{height:.3f}")
                    for x, y, name, net, layer, width, height in sorted(rows)]


# PINS
def edge_of(die, box):
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    return None


def pins(block):
    die = block.getDieArea()
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            sys.exit(f"handoff_tables: port {bterm.getName()} has {len(boxes)} pin shapes, expected one")
        box = boxes[0]
        edge = edge_of(die, box)
        if edge is None:
            sys.exit(f"handoff_tables: port {bterm.getName()} is not on an edge of the die")
        x, y = centre(block, box)
        along = {"south": x, "east": y, "north": -x, "west": -y}[edge]
        rows.append((EDGES.index(edge), along, bterm.getName(), bterm.getIoType(), edge,
                     box.getTechLayer().getName(), x, y))

    if not rows:
        sys.exit("handoff_tables: the database holds no signal ports")
    header = ("port", "direction", "edge", "layer", "x_um", "y_um")
    return header, [(name, direction.lower(), edge, layer, f"{x:.3f}", f"{y:.3f}")
                    for _, _, name, direction, edge, layer, x, y in sorted(rows)]


table, database, out = sys.argv[1:4]
header, rows = {"bumps": bumps, "pins": pins}[table](load(database))
Path(out).parent.mkdir(parents=True, exist_ok=True)
with open(out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(header)
    writer.writerows(rows)
print(f"handoff_tables: {len(rows)} {table} in {out}")
