# ============================================================================
# tm2_bad_lines.py : GDS copy with two TopMetal2 lines breaking TM2.bR
# ============================================================================

# A 10 um line and a 2.5 um line, both 130 um long, run side by side 4 um
# apart, so the wide one misses its 5 um spacing over their whole length.
# Run as: python tm2_bad_lines.py IN.gds OUT.gds X Y (lower left corner of
# the wide line, in um).

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
LENGTH, WIDE, NARROW, GAP = 130.0, 10.0, 2.5, 4.0
CLEARANCE = 10.0

source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
to_dbu = db.CplxTrans(layout.dbu).inverted()

lines = [db.DBox(x, y, x + WIDE, y + LENGTH),
         db.DBox(x + WIDE + GAP, y, x + WIDE + GAP + NARROW, y + LENGTH)]
clear = to_dbu * (lines[0] + lines[1]).enlarged(CLEARANCE, CLEARANCE)

# Fill in the way is taken out. Other TopMetal2 there would make the case
# ambiguous, so the place must hold none.
metal = layout.layer(*TOPMETAL2)
fill = layout.find_layer(*TOPMETAL2_FILL)
if fill is not None:
    for shape in list(top.shapes(fill).each_overlapping(clear)):
        top.shapes(fill).erase(shape)
    if not top.begin_shapes_rec_overlapping(fill, clear).at_end():
        sys.exit(f"tm2_bad_lines: fill inside a cell near ({x}, {y})")
if not top.begin_shapes_rec_overlapping(metal, clear).at_end():
    sys.exit(f"tm2_bad_lines: TopMetal2 already near ({x}, {y})")

for line in lines:
    top.shapes(metal).insert(to_dbu * line)

layout.write(target)
print(f"tm2_bad_lines: {target}, lines at ({x}, {y}), {GAP} um apart over {LENGTH} um")
