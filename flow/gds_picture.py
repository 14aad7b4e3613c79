import re
import sys
from pathlib import Path

import klayout.lay as lay

gds, properties, target = (Path(argument) for argument in sys.argv[1:4])
for path in (gds, properties):
    if not path.is_file():
        sys.exit(f"gds_picture: {path} is missing")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(str(gds), True)
view.load_layer_props(str(properties))
view.max_hier()

# ROUTING LAYERS ONLY
# The cells' own layers would cover the routing at this scale, so would filled supply straps on M8 and M9,
# which are drawn as outlines. The kit's pastel colours vanish on white.
COLOURS = {2: 0x3b6fb6, 3: 0x4caf50, 4: 0xe0a020, 5: 0xd04040, 6: 0x8e44ad, 7: 0x16a0a0, 8: 0x999999, 9: 0x555555}
shown = 0
for layer in view.each_layer():
    match = re.search(r"\bM(\d) drawing", layer.name)
    level = int(match.group(1)) if match else 0
    layer.visible = level in COLOURS
    if layer.visible:
        layer.fill_color = layer.frame_color = COLOURS[level]
        layer.dither_pattern = 1 if level >= 8 else 0
        shown += 1
if not shown:
    sys.exit(f"gds_picture: {properties} names no metal drawing layer")

view.zoom_fit()
target.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(target), 1000, 560)
print(f"gds_picture: {target} written from {gds}")
