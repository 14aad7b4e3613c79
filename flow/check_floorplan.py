import argparse
import re
import sys
from pathlib import Path

import odb

# PLAN
UTILIZATION_BAND = 4.0  # percentage points either side of PLANNED_UTILIZATION
SLVT_LIMIT = 25.0  # percent of the logic cells
SCAN_CHAINS = 16
WEST_OUTPUTS = {"s_cur_tready", "s_ref_tready"}
ORIENTATIONS = {
    "u_ref_quarter_bank0": "R0",
    "u_ref_quarter_bank1": "MX",
    "u_cur_bank0": "MY",
    "u_cur_bank1": "R0",
    "u_above_bank0": "R180",
    "u_above_bank1": "MX",
    "u_ref_half_bank0": "MY",
    "u_ref_half_bank1": "R0",
    "u_ref_full_bank0": "R180",
    "u_ref_full_bank1": "MX",
    "u_ref_full_bank2": "R180",
    "u_ref_full_bank3": "MX",
}
PINS_EAST = {"R180", "MY"}  # fakeram pins lie on the west edge in R0 and MX
PHYSICAL_ONLY = re.compile(r"^(CORE_WELLTAP|CORE_SPACER|ENDCAP.*|COVER.*)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
RESET_SYNCHRONIZER = "u_reset_sync"


def load(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def read_settings(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: {path} is missing")
    settings = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition(":")
        settings[name.strip()] = value.strip()
    return settings


def read_pending(path):
    pending = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            if line.strip():
                item, _, reason = line.strip().partition(" ")
                pending[item] = reason.strip()
    return pending


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not PHYSICAL_ONLY.match(inst.getMaster().getType())]


# ITEMS
def utilization(floorplan, settings):
    target = float(settings["PLANNED_UTILIZATION"])
    core = area(floorplan, floorplan.getCoreArea())
    used = sum(microns(floorplan, inst.getMaster().getWidth()) * microns(floorplan, inst.getMaster().getHeight())
               for inst in logic_cells(floorplan) + macros(floorplan))
    percent = 100 * used / core
    passed = abs(percent - target) <= UTILIZATION_BAND
    return passed, f"{percent:.1f}% of {core:.0f} um2 (band {target - UTILIZATION_BAND:.0f} to {target + UTILIZATION_BAND:.0f}%)"


def facing_pairs(block):
    banks = macros(block)
    pairs = []
    for left in banks:
        if left.getOrient() not in PINS_EAST:
            continue
        a = left.getBBox()
        candidates = []
        for right in banks:
            b = right.getBBox()
            overlap = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
            if right.getOrient() not in PINS_EAST and b.xMin() >= a.xMax() and overlap > 0:
                candidates.append((b.xMin() - a.xMax(), right))
        if candidates:
            pairs.append((left, min(candidates, key=lambda pair: pair[0])[1]))
    return pairs


def channel_blockages(floorplan, settings):
    pairs = facing_pairs(floorplan)
    soft = [blockage.getBBox() for blockage in floorplan.getBlockages() if blockage.isSoft()]
    bare = []
    for left, right in pairs:
        a, b = left.getBBox(), right.getBBox()
        x0, x1 = a.xMax(), b.xMin()
        y0, y1 = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
        covered = sum(max(0, min(x1, box.xMax()) - max(x0, box.xMin())) * max(0, min(y1, box.yMax()) - max(y0, box.yMin()))
                      for box in soft)
        if covered < 0.9 * (x1 - x0) * (y1 - y0):
            bare.append(f"{left.getName()} | {right.getName()}")
    if len(pairs) != 5:
        return False, f"{len(pairs)} facing pairs, the plan has 5"
    if bare:
        return False, f"channels without a soft blockage: {', '.join(bare)}"
    return True, "5 channels, each under a soft blockage"


def pin_edges(placed, settings):
    die = placed.getDieArea()
    misplaced = []
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        west = bterm.getIoType() == "INPUT" or name in WEST_OUTPUTS
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} (unplaced)")
        elif not all((box.xMin() <= die.xMin()) if west else (box.xMax() >= die.xMax()) for box in boxes):
            misplaced.append(f"{name} (not on the {'west' if west else 'east'} edge)")
    if misplaced:
        return False, f"{len(misplaced)} pins: {', '.join(misplaced[:5])}"
    return True, "inputs and treadys west, outputs east"


def macro_orientation(placed, settings):
    found = {}
    for inst in macros(placed):
        for bank, orientation in ORIENTATIONS.items():
            if inst.getName().startswith(bank + "."):
                found[bank] = (inst.getOrient(), orientation)
    wrong = [f"{bank} is {have}, planned {want}" for bank, (have, want) in found.items() if have != want]
    missing = sorted(ORIENTATIONS.keys() - found.keys())
    if wrong or missing:
        return False, "; ".join(wrong + [f"{bank} not found" for bank in missing])
    return True, f"{len(found)} banks as planned"


def wire_layers(wire):
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        yield path.layer
        while paths.getNextShape(shape):
            yield shape.layer


def routing_layers(placed, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != ("M2", "M7"):
        return False, f"MIN_ROUTING_LAYER {low} and MAX_ROUTING_LAYER {high}, planned M2 and M7"
    tech = placed.getDataBase().getTech()
    bottom, top = tech.findLayer("M2").getRoutingLevel(), tech.findLayer("M7").getRoutingLevel()
    if (placed.getMinRoutingLayer(), placed.getMaxRoutingLayer()) != (bottom, top):
        return False, f"the database routes signals on levels {placed.getMinRoutingLayer()} to {placed.getMaxRoutingLayer()}"
    above = set()
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above.add(bterm.getName())
    for net in placed.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if any(layer.getRoutingLevel() > top for layer in wire_layers(net.getWire())):
            above.add(net.getName())
    if above:
        return False, f"signals above M7: {', '.join(sorted(above)[:5])}"
    return True, "M2 to M7 in the settings and the database, no signal pin or wire above M7"


def scan_flops(placed, settings):
    cells = logic_cells(placed)
    plain = [inst.getName() for inst in cells
             if FLOP.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith("SDF")]
    kept = [name for name in plain if name.startswith(RESET_SYNCHRONIZER + ".")]
    plain = [name for name in plain if name not in kept]
    scan = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDF"))
    if plain:
        return False, f"{len(plain)} flops without scan, first {', '.join(plain[:3])}"
    return True, f"{scan} scan flops, {len(kept)} flops of {RESET_SYNCHRONIZER} kept off the chains"


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getMaster().getName()
    return None


def scan_chains(placed, settings):
    scan = [inst for inst in logic_cells(placed) if inst.getMaster().getName().startswith("SDF")]
    tied = [inst for inst in scan
            if (net := inst.findITerm("SI").getNet()) is None or (driver_of(net) or "").startswith("TIELO")]
    if tied:
        return False, f"not stitched: SI of {len(tied)} of {len(scan)} scan flops is tied low"
    heads = 0
    for index in range(SCAN_CHAINS):
        bterm = placed.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        waiting, seen = [net] if net else [], set()
        while waiting:
            net = waiting.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                    heads += 1
                    waiting = []
                    break
                if iterm.isInputSignal() and re.match(r"^(BUF|HB)", master):
                    for other in iterm.getInst().getITerms():
                        if other.isOutputSignal() and other.getNet():
                            waiting.append(other.getNet())
    if heads != SCAN_CHAINS:
        return False, f"{heads} chains start at scan_in, the plan has {SCAN_CHAINS}"
    return True, f"{SCAN_CHAINS} chains"


def slvt_share(placed, settings):
    cells = logic_cells(placed)
    fast = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    percent = 100 * fast / max(1, len(cells))
    return percent < SLVT_LIMIT, f"{percent:.1f}% of {len(cells)} logic cells are SLVT (limit {SLVT_LIMIT:.0f}%)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pending = read_pending(args.pending)
    floorplan = load(args.floorplan)
    placed = load(args.placed)

    items = [("utilization", utilization, floorplan), ("channel_blockages", channel_blockages, floorplan),
             ("pin_edges", pin_edges, placed), ("macro_orientation", macro_orientation, placed),
             ("routing_layers", routing_layers, placed), ("scan_flops", scan_flops, placed),
             ("scan_chains", scan_chains, placed), ("slvt_share", slvt_share, placed)]
    failed, opened = [], []
    for name, check, block in items:
        try:
            passed, text = check(block, settings)
        except Exception as error:  # a check that cannot run fails
            passed, text = False, f"could not run: {error}"
        if passed and name in pending:
            failed.append(name)
            verdict = "FAIL"
            text += f" (listed as pending, remove the row: {pending[name]})"
        elif passed:
            verdict = "PASS"
        elif name in pending:
            opened.append(name)
            verdict = "OPEN"
            text += f" (pending: {pending[name]})"
        else:
            failed.append(name)
            verdict = "FAIL"
        print(f"{verdict:5} {name:18} {text}")

    if failed:
        print(f"FLOORPLAN CHECK FAIL: {', '.join(failed)}")
        sys.exit(1)
    print(f"FLOORPLAN CHECK {'OPEN: ' + ', '.join(opened) if opened else 'PASS'}")


main()
