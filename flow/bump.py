import sys
from pathlib import Path

import klayout.db as kdb

# M9 may be at most 2 um wide, so the 14 um pad is drawn as three 2 um fingers, 4 um apart, which line up
# with the middle fingers of the M9 strap under each bump column.
SIZE = 14.0  # um
FINGER = 2.0
FINGER_PITCH = 6.0
M9 = (90, 0)
M9_PIN = (90, 251)
M9_LABEL = (90, 2)
BOUNDARY = (100, 0)

LEF_MACRO = """MACRO {name}
  CLASS COVER BUMP ;
  ORIGIN 0 0 ;
  FOREIGN {name} 0 0 ;
  SIZE {size:.3f} BY {size:.3f} ;
  SYMMETRY X Y ;
  PIN {pin}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER M9 ;
{rects}
    END
  END {pin}
END {name}
"""

CELLS = [("hme_bump_vdd", "VDD", "POWER"), ("hme_bump_vss", "VSS", "GROUND")]


def fingers():
    count = int(round((SIZE - FINGER) / FINGER_PITCH)) + 1
    return [(index * FINGER_PITCH, 0.0, index * FINGER_PITCH + FINGER, SIZE) for index in range(count)]


def write_lef(path):
    rects = "\n".join(f"        RECT {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;" for left, bottom, right, top in fingers())
    text = "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
    text += "\n".join(LEF_MACRO.format(name=name, pin=pin, use=use, size=SIZE, rects=rects) for name, pin, use in CELLS)
    text += "\nEND LIBRARY\n"
    path.write_text(text)


def write_gds(path):
    # The platform's cell GDS use 0.25 nm units, and the GDS merge takes the units of the file it reads last:
    # a bump GDS in 1 nm units drew the whole die four times too large.
    layout = kdb.Layout()
    layout.dbu = 0.00025
    for name, pin, _ in CELLS:
        cell = layout.create_cell(name)
        for left, bottom, right, top in fingers():
            for layer in (M9, M9_PIN):
                cell.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top))
        cell.shapes(layout.layer(*BOUNDARY)).insert(kdb.DBox(0, 0, SIZE, SIZE))
        cell.shapes(layout.layer(*M9_LABEL)).insert(kdb.DText(pin, kdb.DTrans(SIZE / 2, SIZE / 2)))
    layout.write(str(path))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write_lef(folder / "hme_bump.lef")
write_gds(folder / "hme_bump.gds")
