# ============================================================================
# sdf_hold_window.py : SDF copy with one register's hold limit raised
# ============================================================================

# The hold limits of the named pin of one register instance take the given
# value, in ns, at both edges, so that its input changes inside the hold
# window. Run as: python sdf_hold_window.py IN.sdf INSTANCE PIN HOLD_NS OUT.sdf

import re
import sys
from pathlib import Path

source, instance, pin, hold, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]

escaped = re.escape(re.sub(r"([.\[\]$])", r"\\\1", instance))
cell = re.compile(r"\(INSTANCE " + escaped + r"\).*?\n \)\n", re.S)
text = Path(source).read_text()
found = list(cell.finditer(text))
if len(found) != 1:
    sys.exit(f"sdf_hold_window: {len(found)} cells named {instance}")

check = re.compile(r"^(\s*\(HOLD \((?:posedge|negedge) " + re.escape(pin) + r"\) \(posedge CLK\) )\([^)]*\)\)$", re.M)
body = found[0].group(0)
value = f"({hold:.4f}::{hold:.4f})"
raised, count = check.subn(lambda match: match.group(1) + value + ")", body)
if count != 2:
    sys.exit(f"sdf_hold_window: {count} hold checks of {pin} in {instance}, 2 expected")
Path(target).write_text(text[:found[0].start()] + raised + text[found[0].end():])
print(f"{instance} {pin}: hold limits raised to {value}")
