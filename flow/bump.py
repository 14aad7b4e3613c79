import sys
from pathlib import Path

import klayout.db as kdb

SIZE = 16.0  # um, square pad on M9
M9 = (90, 0)
M9_PIN = (90, 251)
M9_LABEL = (90, 2)
BOUNDARY = (100, 0)

LEF_MACRO = """MACRO {name}
  CLASS COVER BUMP ;
  ORIGIN 0 0 ;
  FOREIGN {name} 0 0 ;
  SIZE {size:.3f} BY {size:.3f} ;
  SYMMETRY X Y R90 ;
  PIN {pin}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER M9 ;
        RECT 0.000 0.000 {size:.3f} {size:.3f} ;
    END
  END {pin}
END {name}
"""

CELLS = [("hme_bump_vdd", "VDD", "POWER"), ("hme_bump_vss", "VSS", "GROUND")]


def write_lef(path):
    text = "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
    text += "\n".join(LEF_MACRO.format(name=name, pin=pin, use=use, size=SIZE) for name, pin, use in CELLS)
    text += "\nEND LIBRARY\n"
    path.write_text(text)


def write_gds(path):
    # The platform's cell GDS use 0.25 nm units, and the GDS merge takes the units of the file it reads last:
    # a bump GDS in 1 nm units drew the whole die four times too large.
    layout = kdb.Layout()
    layout.dbu = 0.00025
    pad = kdb.DBox(0, 0, SIZE, SIZE)
    for name, pin, _ in CELLS:
        cell = layout.create_cell(name)
        for layer in (M9, M9_PIN, BOUNDARY):
            cell.shapes(layout.layer(*layer)).insert(pad)
        cell.shapes(layout.layer(*M9_LABEL)).insert(kdb.DText(pin, kdb.DTrans(SIZE / 2, SIZE / 2)))
    layout.write(str(path))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write_lef(folder / "hme_bump.lef")
write_gds(folder / "hme_bump.gds")
