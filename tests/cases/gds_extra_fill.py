# ============================================================================
# gds_extra_fill.py : GDS copy with one fill box added
# ============================================================================

# A 5 x 10 um box on the given layer and datatype, at a point that the
# caller picks clear of other shapes. Run as: python gds_extra_fill.py
# IN.gds OUT.gds LAYER DATATYPE X Y (lower left corner, in um).

import sys
from pathlib import Path

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layer, datatype = int(sys.argv[3]), int(sys.argv[4])
x, y = float(sys.argv[5]), float(sys.argv[6])

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
box = db.DBox(x, y, x + 5.0, y + 10.0)
top.shapes(layout.layer(layer, datatype)).insert(db.CplxTrans(layout.dbu).inverted() * box)

Path(target).parent.mkdir(parents=True, exist_ok=True)
layout.write(target)
print(f"gds_extra_fill: {target}, box on {layer}/{datatype} at ({x}, {y})")
