# ============================================================================
# sdf_slow_wire.py : SDF copy with one register input wire slowed
# ============================================================================

# The wire into the D pin of the flop that holds a one-bit register takes
# the given delay, in ns, at every value. Run as: python sdf_slow_wire.py
# IN.sdf REGISTER DELAY_NS OUT.sdf

import re
import sys
from pathlib import Path

source, register, delay, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

escaped = re.escape(re.sub(r"([.\[\]$])", r"\\\1", register))
wire = re.compile(r"^(\s*\(INTERCONNECT \S+ " + escaped + r"\\\$\S*\.D )(.*)\)$", re.M)
text = Path(source).read_text()
found = wire.findall(text)
if len(found) != 1:
    sys.exit(f"sdf_slow_wire: {len(found)} wires into the D pin of {register}")

value = f"({delay:.4f}::{delay:.4f})"
slowed = wire.sub(lambda match: match.group(1) + value + " " + value + ")", text)
Path(target).write_text(slowed)
print(f"{found[0][0].split()[1]} to {register}: {found[0][1]} raised to {value} {value}")
