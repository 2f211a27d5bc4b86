#!/usr/bin/env python3
# ============================================================================
# sdf_negative_limits.py : pins whose negative limits share no delayed shift
# ============================================================================
"""Lists the data pins of an SDF whose setup and hold limits cannot be met
by one shift of the model's delayed nets. Such a pin needs its data net
delayed behind the clock by at least the largest negated hold limit of its
two edges and by at most the smallest setup limit, and the two bounds cross.
The simulator gives one shift to both edges of a pin of the kit's SRAM
models, and it then sets that pin's negative setup limits to zero, while it
shifts each edge of the cell models on its own. Give the SRAM cell type to
list what the simulator counts as infeasible. The simulator also counts a
pin whose bounds leave less than 2 fs between them, which this list leaves
out.
Usage: sdf_negative_limits.py CELLTYPE_GLOB SDF [min|max]"""

import fnmatch
import re
import sys
from collections import defaultdict

CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE\s+([^)]*)\)")
PORT = r"(?:\((posedge|negedge)\s+([^()\s]+)\)|([^()\s]+))"
CHECK = re.compile(r"\((SETUP|HOLD|RECOVERY|REMOVAL)\s+" + PORT + r"\s+" + PORT + r"\s+\(([^()]*)\)\s*\)")
SETUP_LIKE = ("SETUP", "RECOVERY")


def stop(message):
    print("sdf_negative_limits: cannot run: " + message, file=sys.stderr)
    sys.exit(2)


def value(triple, corner):
    parts = triple.split(":")
    text = parts[0] if corner == "min" else parts[-1]
    return float(text) if text.strip() else None


def read(path, pattern, corner):
    cells = {}
    current = None
    celltype = ""
    try:
        handle = open(path)
    except OSError as error:
        stop(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            match = CELLTYPE.search(line)
            if match:
                current = None
                celltype = match.group(1)
                continue
            match = INSTANCE.search(line)
            if match and fnmatch.fnmatch(celltype, pattern):
                current = (match.group(1).replace("\\", ""), celltype)
                cells[current] = defaultdict(dict)
                continue
            match = CHECK.search(line) if current else None
            if match:
                kind, first_edge, first, first_bare, second_edge, second, second_bare, triple = match.groups()
                first, second = first or first_bare, second or second_bare
                # SETUP and HOLD name the data pin first, RECOVERY and REMOVAL the reference.
                if kind in ("SETUP", "HOLD"):
                    reference, data, edge = second, first, first_edge or "both"
                else:
                    reference, data, edge = first, second, second_edge or "both"
                limit = value(triple, corner)
                if limit is not None:
                    cells[current][(reference, data)][(kind in SETUP_LIKE, edge)] = limit
    return cells


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in ("min", "max")):
        sys.exit(__doc__)
    pattern, path = sys.argv[1:3]
    corner = sys.argv[3] if len(sys.argv) == 4 else "max"
    cells = read(path, pattern, corner)
    if not cells:
        stop(f"no {pattern} instance in {path}")
    if not any(cells.values()):
        stop(f"no timing check of a {pattern} instance in {path}")

    print("instance\tcell\treference\tdata\tsetup_rise\tsetup_fall\thold_rise\thold_fall\tshort_ns")
    pins = 0
    instances = 0
    for (instance, celltype), pairs in cells.items():
        listed = 0
        for (reference, data), limits in pairs.items():
            setups = [limit for (is_setup, _), limit in limits.items() if is_setup]
            holds = [limit for (is_setup, _), limit in limits.items() if not is_setup]
            if not setups or not holds or min(setups) + min(holds) >= 0:
                continue
            columns = [limits.get((is_setup, edge), limits.get((is_setup, "both")))
                       for is_setup in (True, False) for edge in ("posedge", "negedge")]
            text = "\t".join("-" if limit is None else f"{limit:.6f}" for limit in columns)
            print(f"{instance}\t{celltype}\t{reference}\t{data}\t{text}\t{-(min(setups) + min(holds)):.6f}")
            listed += 1
        pins += listed
        instances += listed > 0
    print(f"sdf_negative_limits: {pins} pins on {instances} of {len(cells)} {pattern} instances ({corner})")


if __name__ == "__main__":
    main()
