# ============================================================================
# gds_compare.py : mask layers and fill of two chip GDS files
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--top", default="ternion")
parser.add_argument("--changed", required=True, help="layers that the change may touch, one a line (DEF names)")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

FILL_DATATYPE = 22


def fail(message, status=2):
    print(f"gds_compare: {message}", file=sys.stderr)
    sys.exit(status)


# ---------------------------------------------------------------- layer names
# GDS numbers of the routing and cut layers, from the platform's stream map.
stream_map = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
names = {}
for line in stream_map.read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and re.fullmatch(r"\d+", fields[2]):
        names.setdefault(int(fields[2]), fields[0])

try:
    allowed = {line.strip() for line in open(arguments.changed) if line.strip()}
except OSError as error:
    fail(f"cannot run: {error}")


def load(path):
    if not os.path.isfile(path):
        fail(f"cannot run: no file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"cannot run: {path} holds no cell {arguments.top}")
    return layout, top


base, base_top = load(arguments.base)
new, new_top = load(arguments.new)
if abs(base.dbu - new.dbu) > 1e-12:
    fail("the two files have different database units")


# ---------------------------------------------------------------- top shapes
# Wires and fill lie in the top cell itself. Cells are compared by their
# placements, and a changed placement counts on every layer of its cell.
def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def placements(layout, top):
    result = {}
    for instance in top.each_inst():
        key = f"{instance.dcplx_trans} {instance.na} {instance.nb} {instance.da} {instance.db}"
        result.setdefault(instance.cell.name, []).append(key)
    return {name: sorted(items) for name, items in result.items()}


def cell_layers(layout, name):
    cell = layout.cell(name)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()}


differences = {}
base_shapes, new_shapes = top_shapes(base, base_top), top_shapes(new, new_top)
for key in sorted(set(base_shapes) | set(new_shapes)):
    old = base_shapes.get(key, db.Region())
    now = new_shapes.get(key, db.Region())
    area = (old ^ now).area()
    if area:
        differences.setdefault(key, []).append(f"top shapes differ over {area * base.dbu ** 2:.3f} um2")

base_places, new_places = placements(base, base_top), placements(new, new_top)
for name in sorted(set(base_places) | set(new_places)):
    if base_places.get(name) != new_places.get(name):
        layout = new if name in new_places else base
        for key in cell_layers(layout, name):
            differences.setdefault(key, []).append(f"placements of {name} differ")


def label(key):
    layer, datatype = key
    kind = "fill" if datatype == FILL_DATATYPE else f"datatype {datatype}"
    return f"{names.get(layer, str(layer))} {kind}"


# ---------------------------------------------------------------- verdict
# Only the layers of the change may differ, drawn or filled. Every other
# layer, and its fill, must equal the base's.
faults = [key for key in differences if names.get(key[0]) not in allowed]
with open(arguments.report, "w") as out:
    out.write(f"layers allowed to change  {' '.join(sorted(allowed)) or '-'}\n")
    out.write(f"layers that differ        {len(differences)}\n")
    out.write(f"layers that differ, held  {len(faults)}\n\n")
    for key in sorted(differences):
        verdict = "FAIL" if key in faults else "ok  "
        out.write(f"{verdict}  {label(key):24s} {'; '.join(differences[key][:3])}\n")
    fill_layers = sorted({key[0] for key in set(base_shapes) | set(new_shapes) if key[1] == FILL_DATATYPE})
    out.write("\n")
    for layer in fill_layers:
        state = "redrawn, differs" if (layer, FILL_DATATYPE) in differences else "identical"
        out.write(f"fill  {names.get(layer, str(layer)):10s} {state}\n")
print(open(arguments.report).read(), end="")
sys.exit(1 if faults else 0)
