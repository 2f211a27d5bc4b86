# ============================================================================
# sdf_pad_delay.py : SDF copy with one pad cell's paths slowed
# ============================================================================

# Every value of every IOPATH of the named instance is raised by the given
# amount, in ns. Run as: python sdf_pad_delay.py IN.sdf INSTANCE RAISE_NS
# OUT.sdf

import re
import sys
from pathlib import Path

source, instance, raise_ns, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

escaped = re.escape(instance.replace(".", "\\."))
cell = re.compile(r"\(INSTANCE " + escaped + r"\)\s*\(DELAY.*?\n  \)\n", re.S)
number = re.compile(r"-?\d+(?:\.\d*)?")
triple = re.compile(r"\([-0-9.:]*\)")

text = Path(source).read_text()
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"sdf_pad_delay: {len(found)} cells named {instance}")


def raise_values(match):
    return number.sub(lambda value: f"{float(value.group(0)) + raise_ns:.6f}", match.group(0))


def raise_paths(block):
    lines = block.group(0).splitlines(keepends=True)
    return "".join(triple.sub(raise_values, line) if "(IOPATH" in line else line for line in lines)


before = [line.strip() for line in found[0].splitlines() if "(IOPATH" in line]
if not before:
    sys.exit(f"sdf_pad_delay: {instance} has no IOPATH")
slowed = cell.sub(raise_paths, text)
after = [line.strip() for line in cell.findall(slowed)[0].splitlines() if "(IOPATH" in line]
Path(target).write_text(slowed)
for old, new in zip(before, after):
    print(f"{instance}: {old} raised to {new}")
