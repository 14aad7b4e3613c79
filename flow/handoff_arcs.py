# handoff_arcs.py LIBERTY MODE
import re
import sys
from pathlib import Path

# Ports that each mode times against the clock, by name prefix. An input needs setup and hold, an output a
# clock-to-output arc.
TIMED = {
    "func": ("s_cur_", "s_ref_", "m_res_", "m_cfg_"),
    "shift": ("scan_in[", "scan_out["),
}
NEEDED = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}

# Readback bits above every register field are tied to 0, so they have no arc.
CONSTANT = {"m_cfg_data[21]", "m_cfg_data[22]", "m_cfg_data[23]"}

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.MULTILINE)
GROUP_END = re.compile(r'^\s*(pin|bus)\("', re.MULTILINE)


def pins(text):
    found = {}
    for match in PIN.finditer(text):
        following = GROUP_END.search(text, match.end())
        body = text[match.end():following.start() if following else len(text)]
        direction = re.search(r"direction : (\w+);", body)
        found[match.group(1)] = (direction.group(1) if direction else None,
                                 set(re.findall(r"timing_type : (\w+);", body)))
    return found


path, mode = Path(sys.argv[1]), sys.argv[2]
if mode not in TIMED:
    sys.exit(f"handoff_arcs: FAIL no timed ports are listed for mode {mode}")
if not path.is_file():
    sys.exit(f"handoff_arcs: FAIL {path} is missing")

timed = {name: arcs for name, arcs in pins(path.read_text()).items()
         if name.startswith(TIMED[mode]) and name not in CONSTANT}
missing = [prefix for prefix in TIMED[mode] if not any(name.startswith(prefix) for name in timed)]
if missing:
    sys.exit(f"handoff_arcs: FAIL {path} has no pin named {', '.join(p + '*' for p in missing)}")

short = sorted(name for name, (direction, types) in timed.items() if not NEEDED.get(direction, {"?"}) <= types)
if short:
    sys.exit(f"handoff_arcs: FAIL {len(short)} of {len(timed)} ports that {mode} mode times have no arc "
             f"to or from clk in {path}, first {', '.join(short[:4])}")
print(f"handoff_arcs: {len(timed)} ports that {mode} mode times have their arcs in {path}")
