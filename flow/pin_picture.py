# Run under openroad -python: pin_picture.py DATABASE PNG
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import odb

database_path, target = sys.argv[1], Path(sys.argv[2])
if not Path(database_path).is_file():
    sys.exit(f"pin_picture: {database_path} is missing")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def box_um(box):
    return db.DBox(box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


die = box_um(block.getDieArea())

# MACRO AND PIN LABELS
MACRO_NAMES = {"ref_full": "F", "ref_half": "H", "ref_quarter": "Q", "cur": "C", "above": "R"}
PIN_COLOURS = {"s_cur": 0x2e8b57, "s_ref": 0x1f5fbf, "m_res": 0x8e44ad, "m_cfg": 0x16a0a0, "scan": 0x777777,
               "test": 0x777777, "clk": 0xc0392b, "rst": 0xc0392b}

# DATABASE CONTENT
macros = []
bumps = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "COVER_BUMP":
        nets = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet()}
        bumps.append((box_um(inst.getBBox()), nets.pop() if len(nets) == 1 else "?"))
    elif master.isBlock():
        match = re.match(r"u_(ref_full|ref_half|ref_quarter|cur|above)_bank(\d)", inst.getName())
        label = MACRO_NAMES[match.group(1)] + match.group(2) if match else master.getName()
        macros.append((box_um(inst.getBBox()), label))

groups = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = re.sub(r"\[\d+\]$", "", name)
    bit = re.search(r"\[(\d+)\]$", name)
    boxes = [box_um(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        continue
    group = groups.setdefault(base, {"boxes": [], "bits": []})
    group["boxes"] += boxes
    if bit:
        group["bits"].append(int(bit.group(1)))

if not macros or not bumps or not groups:
    sys.exit(f"pin_picture: {database_path} holds {len(macros)} macros, {len(bumps)} bumps and {len(groups)} "
             "signal ports; a placed or routed database has all three")

# LAYERS
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lhotse_hme_pins")
colours = {"die": 0x000000, "macro": 0xe8a33d, "VDD": 0xd04040, "VSS": 0x3b6fb6, "text": 0x000000}
colours.update({f"pin_{key}": value for key, value in PIN_COLOURS.items()})
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}


def text(string, x, y, layer="text", align="left"):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    alignments = {"left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight, "centre": db.HAlign.HAlignCenter}
    label.halign = alignments[align]
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(label)


def line(points, layer, width=0.3):
    top.shapes(layers[layer]).insert(db.DPath([db.DPoint(*point) for point in points], width))


# OUTLINE, MACROS AND BUMPS
line([(die.left, die.bottom), (die.left, die.top), (die.right, die.top), (die.right, die.bottom),
      (die.left, die.bottom)], "die", 0.8)
for box, label in macros:
    top.shapes(layers["macro"]).insert(box)
    text(label, box.center().x, box.top - 6.0, align="centre")
for box, net in bumps:
    top.shapes(layers[net if net in colours else "text"]).insert(box)

# PINS BY EDGE
# Each pin is drawn as a tick outside its edge, and each bus or single port gets one label. Labels are spread
# apart vertically and joined to their pins by a leader.
TICK = 6.0
LABEL_PITCH = 6.5
labels = {"west": [], "east": []}
for base, group in groups.items():
    colour = next((f"pin_{key}" for key in PIN_COLOURS if base.startswith(key)), "text")
    edge = "west" if all(box.left <= die.left + 1.0 for box in group["boxes"]) else "east"
    for box in group["boxes"]:
        height = max(box.height(), 0.3)
        middle = box.center().y
        left, right = (die.left - TICK, die.left) if edge == "west" else (die.right, die.right + TICK)
        top.shapes(layers[colour]).insert(db.DBox(left, middle - height / 2, right, middle + height / 2))
    bits = group["bits"]
    name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
    middle = sum(box.center().y for box in group["boxes"]) / len(group["boxes"])
    labels[edge].append([middle, middle, name, colour])

for edge, entries in labels.items():
    entries.sort()
    for index in range(1, len(entries)):
        entries[index][1] = max(entries[index][1], entries[index - 1][1] + LABEL_PITCH)
    for index in range(len(entries) - 2, -1, -1):
        entries[index][1] = min(entries[index][1], entries[index + 1][1] - LABEL_PITCH)
    sign = -1 if edge == "west" else 1
    rim = die.left if edge == "west" else die.right
    for middle, placed, name, colour in entries:
        start = rim + sign * TICK
        bend = rim + sign * (TICK + 6.0)
        line([(start, middle), (bend, placed), (bend + sign * 2.0, placed)], colour, 0.25)
        text(name, bend + sign * 3.0, placed, colour, "right" if edge == "west" else "left")

# CAPTION
text(f"lhotse_hme, die {die.width():.3f} x {die.height():.3f} um, north up: macros, signal pins by edge, "
     f"supply bumps (VDD red, VSS blue)", die.center().x, die.top + 10.0, align="centre")
text(f"from {database_path}", die.center().x, die.bottom - 10.0, align="centre")

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name in ("VDD", "VSS") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Text has no extent in the layout, so the view is set to hold the labels beside the die.
view.zoom_box(db.DBox(die.left - 75.0, die.bottom - 18.0, die.right + 75.0, die.top + 18.0))
target.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(target), 1400, 660)
print(f"pin_picture: {target} written from {database_path}: {len(macros)} macros, {len(bumps)} bumps, "
      f"{sum(len(group['boxes']) for group in groups.values())} signal pins")
