# handoff_docs.py sdc FOLDER | readme FOLDER DATABASE PARASITICS
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
SOURCED = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\b.*$")

SDC_README = """\
Lhotse-HME timing constraints
=============================

``lhotse_hme`` is timed in three modes, one SDC file each. A file is the
block's mode file with the parts it shares with the other modes (clock
uncertainty, port loads, derates, reset, stream and scan port budgets) written
in place, so that it reads on its own. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - clock
     - period (ps)
     - case analysis
   * - func.sdc
     - functional
     - clk
     - 941
     - test_mode 0, scan_en 0
   * - shift.sdc
     - scan shift
     - scan_clk
     - 10,000
     - test_mode 1, scan_en 1
   * - capture.sdc
     - scan capture at speed
     - clk
     - 941
     - test_mode 1, scan_en 0

Both clocks enter on the one port ``clk``. The Liberty models are written from
func.sdc.

Each file sources ``/opt/signoff/sdc.tcl``, which provides
``at_mean_arrival``. On the routed block, ``::clock_tree_built`` is set to 1
before a file is read. The clocks are then propagated, and the port delays
count from the clock arrival at the register nearest the mean arrival of the
tree. Without it the port delays count from the ideal clock edge.

The files keep ``set_driving_cell`` (BUFx4_ASAP7_75t_L on every input), which
stands for the neighbours when the block is timed alone. It was left out when
the Liberty models were written, because a timing model adds the driver to
every arc, and the clock port's driver would then appear in each one.
"""

README = """\
Lhotse-HME hand-off views
=========================

``lhotse_hme`` is a flat ASAP7 block with twelve fakeram macros and its own
VDD and VSS bumps on M9. The views in this folder are written from one
database of the block by ``make handoff``, and each view has a target of its
own (``make handoff-lef`` and so on). This set was written from
``{database}`` with {parasitics}.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - gds
     - gds/lhotse_hme.gds
     - final layout, bump cells merged, top cell ``lhotse_hme``
   * - lef
     - lef/lhotse_hme.lef
     - abstract for placement and routing at the top
   * - lib
     - lib/lhotse_hme_slow.lib, lhotse_hme_typ.lib, lhotse_hme_fast.lib
     - timing model per corner
   * - netlist
     - netlist/lhotse_hme.v, lhotse_hme_physical.v
     - logic netlist, and the netlist with taps, bump cells and supply pins
   * - spef
     - spef/lhotse_hme.spef
     - parasitics from OpenRCX
   * - sdc
     - sdc/func.sdc, shift.sdc, capture.sdc
     - constraints per mode, described in sdc/README.rst
   * - bumps
     - bumps/lhotse_hme_bumps.csv
     - supply bumps
   * - pins
     - pins/lhotse_hme_pins.csv
     - signal pins in edge order
   * - ir
     - ir/
     - supply drop report of the block

Corners
-------

Each model is written in a session of its own, with the standard cells of its
corner (LVT, RVT and SLVT) and the fakeram views loaded. The fakeram views are
typical only, so the SDC derates their delays by 10% each way at every
corner. The models include the clock tree's latency and the block's derates.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - voltage (V)
     - temperature (C)
   * - slow
     - SS
     - 0.63
     - 100
   * - typ
     - TT
     - 0.70
     - 25
   * - fast
     - FF
     - 0.77
     - 0

The kit's extraction rules hold one process corner, so the one SPEF file
serves all three corners.

Abstract
--------

Every layer that the block uses, M1 to M9, is one obstruction over the whole
block, so the top routes nothing across it. Signal pins are on M4 at the west
and east edges. M8 and M9 carry only the block's supply mesh and appear in the
abstract as obstructions alone. The supply pins VDD and VSS are the bump pads
on M9, 14 um across and drawn as three 2 um fingers, one port each, lying
inside the M9 obstruction. The block draws its supply through these bumps
alone.

Tables
------

The bump map has one row per bump: its instance name, its net, the centre in
um from the block's origin, its layer and its size. Rows run west to east, and
south to north within a column.

The pin order has one row per signal port: its direction, edge, layer and the
centre of its pin in um. Rows follow the boundary counterclockwise from the
southwest corner (south edge west to east, east edge south to north, north
edge east to west, west edge north to south).
"""


def inline(path, seen=()):
    if not path.is_file():
        sys.exit(f"handoff_docs: {path} is missing")
    if path in seen:
        sys.exit(f"handoff_docs: {path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCED.match(line)
        if match:
            lines.extend(inline(Path(match.group(1)), seen + (path,)))
        else:
            lines.append(line)
    return lines


def write_sdc(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        text = "\n".join(inline(Path(f"constraints/{mode}.sdc"))) + "\n"
        (folder / f"{mode}.sdc").write_text(text)
        print(f"handoff_docs: wrote {folder / mode}.sdc")
    (folder / "README.rst").write_text(SDC_README)
    print(f"handoff_docs: wrote {folder / 'README.rst'}")


def write_readme(folder, database, parasitics):
    described = "extracted parasitics" if parasitics == "spef" else "placement estimates in place of parasitics"
    (folder / "README.rst").write_text(README.format(database=database, parasitics=described))
    print(f"handoff_docs: wrote {folder / 'README.rst'}")


if sys.argv[1] == "sdc":
    write_sdc(Path(sys.argv[2]))
else:
    write_readme(Path(sys.argv[2]), sys.argv[3], sys.argv[4])
