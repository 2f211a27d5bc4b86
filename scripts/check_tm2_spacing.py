# ============================================================================
# check_tm2_spacing.py : TM2.bR wide-line spacing on the chip GDS
# ============================================================================

# Exit status: 0 clean, 1 with violations, 2 when the check cannot run.

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = 134
DRAWN, FILL = 0, 22

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="ternion")
parser.add_argument("--wide", type=float, default=5.0)
parser.add_argument("--spacing", type=float, default=5.0)
parser.add_argument("--parallel", type=float, default=50.0)
parser.add_argument("--show", type=int, default=20)
arguments = parser.parse_args()


def cannot_run(message):
    print(f"check_tm2_spacing: cannot run: {message}")
    sys.exit(2)


# ---------------------------------------------------------------- layout
if not Path(arguments.gds).is_file():
    cannot_run(f"no file {arguments.gds}")

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    cannot_run(f"{arguments.gds} is no readable layout: {error}")

top = layout.cell(arguments.top)
if top is None:
    cannot_run(f"no cell {arguments.top} in {arguments.gds}")

drawn = layout.find_layer(TOPMETAL2, DRAWN)
if drawn is None or top.begin_shapes_rec(drawn).at_end():
    cannot_run(f"no TopMetal2 ({TOPMETAL2}/{DRAWN}) under {arguments.top}")

# Fill counts as a neighbour, like any other TopMetal2.
metal = db.Region(top.begin_shapes_rec(drawn))
fill = layout.find_layer(TOPMETAL2, FILL)
if fill is not None:
    metal += db.Region(top.begin_shapes_rec(fill))
metal.merge()


def dbu(microns):
    return round(microns / layout.dbu)


def micron(value):
    return value * layout.dbu


# ---------------------------------------------------------------- wide lines
# The parts of TopMetal2 wider than the limit are what survives shrinking
# by half the width and growing back. A line exactly 5 um wide vanishes.
half = dbu(arguments.wide) // 2
wide = metal.sized(-half).sized(half) & metal

# ---------------------------------------------------------------- spacing
# Facing edges closer than the spacing, measured square to the edges, over
# a common run longer than the parallel limit, between pieces of metal or
# across a notch of one. A pair counts when one of its edges borders a wide
# part. Checking the wide parts against all metal instead finds nothing,
# because each wide part lies on its own piece of metal, which shields it.
close = metal.space_check(dbu(arguments.spacing), False, db.Metrics.Projection, None,
                          dbu(arguments.parallel) + 1, None)
border = wide.edges()


def borders_wide(edge):
    return any(part.length() > 0 for part in (db.Edges([edge]) & border).each())


found = [pair for pair in close.each() if borders_wide(pair.first) or borders_wide(pair.second)]


def run_length(pair):
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    else:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    return high - low


pairs = sorted(found, key=lambda pair: (pair.bbox().left, pair.bbox().bottom))

print(f"check_tm2_spacing: {arguments.gds}, cell {arguments.top}, TopMetal2 {metal.count()} pieces, "
      f"{wide.count()} wide parts")
print(f"TM2.bR  {len(pairs)} violations: lines over {arguments.wide:g} um wide keep {arguments.spacing:g} um "
      f"to neighbours beside them for more than {arguments.parallel:g} um")
for pair in pairs[:arguments.show]:
    box = pair.bbox()
    print(f"  ({micron(box.left):.3f}, {micron(box.bottom):.3f}) to ({micron(box.right):.3f}, {micron(box.top):.3f}) um: "
          f"{micron(pair.distance()):.3f} um apart over {micron(run_length(pair)):.1f} um")
if len(pairs) > arguments.show:
    print(f"  and {len(pairs) - arguments.show} more")

sys.exit(1 if pairs else 0)
