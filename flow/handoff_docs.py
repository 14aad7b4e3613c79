# handoff_docs.py sdc FOLDER DATABASE STATUS | readme FOLDER DATABASE PARASITICS STATUS |
#                 notice FILE GENERATOR DATABASE STATUS
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift", "capture")
SOURCED = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\b.*$")

# Comment marks by format: first line, further lines, closing line
COMMENTS = {
    ".lef": ("# ", "# ", None),
    ".sdc": ("# ", "# ", None),
    ".rpt": ("# ", "# ", None),
    ".lib": ("/* ", " * ", " */"),
}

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
func.sdc and shift.sdc. Capture mode has the functional clock and port
budgets and has no model of its own.

Each file sources ``/opt/signoff/sdc.tcl``, which provides
``at_mean_arrival``. On the routed block, ``::clock_tree_built`` is set to 1
before a file is read. The clocks are then propagated, and the port delays
count from the clock arrival at the register nearest the mean arrival of the
tree. Without it the port delays count from the ideal clock edge.

The files keep ``set_driving_cell`` (BUFx4_ASAP7_75t_L on every input), which
stands for the neighbours when the block is timed alone. It was left out when
the Liberty models were written, because a timing model adds the driver to
every arc, and the clock port's driver would then appear in each one.

Each file begins with a comment that names its source, the database of the
hand-off and the status of that database.
"""

README = """\
Lhotse-HME hand-off views
=========================

``lhotse_hme`` is a flat ASAP7 block with twelve fakeram macros and its own
VDD and VSS bumps on M9. The views in this folder are written from one
database of the block by ``make handoff``, and each view has a target of its
own (``make handoff-lef`` and so on). This set was written from
``{database}`` with {parasitics}. The hand-off views are written {status}.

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
     - lib/lhotse_hme_func_slow.lib, lhotse_hme_func_typ.lib,
       lhotse_hme_func_fast.lib, lhotse_hme_shift_slow.lib,
       lhotse_hme_shift_typ.lib, lhotse_hme_shift_fast.lib
     - timing model per mode and corner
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

The LEF, the Liberty models, the SDC files and the IR report begin with a
comment that names the script and target that wrote them and the database.
The two tables have no such comment, since an ordinary CSV reader would take
it for the header row. They are written by flow/handoff_tables.py
(``make handoff-bumps`` and ``make handoff-pins``) from the same database.

Corners and modes
-----------------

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

The func models are timed with func.sdc (``clk`` at 0.941 ns, ``test_mode``
and ``scan_en`` low) and the shift models with shift.sdc (``scan_clk`` at
10 ns on ``clk``, ``test_mode`` and ``scan_en`` high). Capture mode has the
functional clock and port budgets and has no model of its own.

The kit's clock gates condition their CLK to GCLK fall arc on
``(ENA) + (!ENA * SE)``. While ``scan_en`` is held at 1, OpenSTA then takes no
clock through a gate, so every session reads the sequential libraries from
copies without that condition. Each model must then have arcs to or from
``clk`` on every port that its mode times (flow/handoff_arcs.py), the
streams, results and readback in func and the scan ports in shift, or it is
removed. ``m_cfg_data[23:21]`` are tied to 0 and have none.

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


def notice(suffix, source, generator, status):
    if suffix not in COMMENTS:
        sys.exit(f"handoff_docs: no comment syntax for {suffix} files")
    first, further, closing = COMMENTS[suffix]
    sentences = [f"Generated by {generator}", f"from {source}.", f"The hand-off views are written {status}.",
                 "Do not edit. Rebuild with make handoff."]
    lines = [line for sentence in sentences for line in textwrap.wrap(sentence, 100, break_on_hyphens=False)]
    lines = [(further if number else first) + line for number, line in enumerate(lines)]
    if closing:
        lines.append(closing)
    return "\n".join(lines) + "\n\n"


# A tool has written the view, and the notice goes above its first line.
def stamp(path, generator, database, status):
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"handoff_docs: {path} is missing or empty")
    text = path.read_text()
    path.write_text(notice(path.suffix, database, generator, status) + text)
    print(f"handoff_docs: wrote {path}")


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


def write_sdc(folder, database, status):
    folder.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        source = f"constraints/{mode}.sdc and the files it sources, for the views of {database}"
        text = notice(".sdc", source, "flow/handoff_docs.py (make handoff-sdc)", status)
        text += "\n".join(inline(Path(f"constraints/{mode}.sdc"))) + "\n"
        (folder / f"{mode}.sdc").write_text(text)
        print(f"handoff_docs: wrote {folder / mode}.sdc")
    (folder / "README.rst").write_text(SDC_README)
    print(f"handoff_docs: wrote {folder / 'README.rst'}")


def write_readme(folder, database, parasitics, status):
    described = "extracted parasitics" if parasitics == "spef" else "placement estimates in place of parasitics"
    (folder / "README.rst").write_text(README.format(database=database, parasitics=described, status=status))
    print(f"handoff_docs: wrote {folder / 'README.rst'}")


command = sys.argv[1]
if command == "sdc":
    write_sdc(Path(sys.argv[2]), sys.argv[3], sys.argv[4])
elif command == "readme":
    write_readme(Path(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5])
elif command == "notice":
    stamp(Path(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5])
else:
    sys.exit(f"handoff_docs: unknown command {command}")
