# ============================================================================
# gds_merge.py : chip GDS with kit layouts, seal ring and fill
# ============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# ---------------------------------------------------------------- arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--seal-ring", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="ternion")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0)
arguments = parser.parse_args()

started = time.time()
platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_ref = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def fail(message):
    sys.exit("gds_merge: " + message)


# ---------------------------------------------------------------- kit views
# Masters come from the DEF. An SRAM's views are taken from the platform
# where it has them, else from the PDK, as the layout flow reads them.
text = Path(arguments.def_file).read_text()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = sorted(set(re.findall(r"^\s*- \S+ (\S+)", components, re.M)))
srams = [master for master in masters if master.startswith("RM_IHPSG13_")]

unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die_corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if die_corners is None:
    fail("the DEF has no rectangular DIEAREA")


def kit_view(name, kind):
    for folder in (platform / kind, kit_ref / "sg13g2_sram" / kind):
        if (folder / name).exists():
            return str(folder / name)
    fail(f"no {kind} view {name} in the platform or the PDK")


tech_lef = str(platform / "lef" / "sg13g2_tech.lef")
lef_files = [tech_lef] + [str(platform / "lef" / name) for name in
                          ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lef_files += [kit_view(f"{sram}.lef", "lef") for sram in srams]

# Each library's GDS also tells whether a master is a core cell, a cell of
# the pad ring or an SRAM.
libraries = {
    "core": [str(platform / "gds" / "sg13g2_stdcell.gds")],
    "ring": [str(platform / "gds" / name) for name in ("sg13g2_io.gds", "bondpad_70x70.gds")],
    "sram": [kit_view(f"{sram}.gds", "gds") for sram in srams],
}
gds_files = [path for paths in libraries.values() for path in paths]

kind_of = {}
for kind, paths in libraries.items():
    for path in paths:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            kind_of.setdefault(cell.name, kind)

abstract = [name for name in masters if name not in kind_of]
if abstract:
    fail(f"{len(abstract)} masters without a kit layout: {' '.join(abstract[:5])}")

# ---------------------------------------------------------------- DEF reader
# Layers follow the platform's stream map. The LEFs give vias and pin
# geometry only, and every master takes its layout from the kit's GDS,
# never from a LEF abstract.
config = db.LEFDEFReaderConfiguration()
config.map_file = str(platform / "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.dbu = 1.0 / unit

options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 1

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    fail(f"the DEF holds no design {arguments.top}")

# ---------------------------------------------------------------- views check
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(set(masters) - placed)
if missing:
    fail(f"{len(missing)} masters not placed: {' '.join(missing[:5])}")

empty = [name for name in masters if layout.cell(name).bbox().empty()]
if empty:
    fail(f"{len(empty)} masters with an empty layout: {' '.join(empty[:5])}")

# Every via that the wiring names must have become a cell with shapes. A
# LEF that the reader did not find costs the vias with a warning only.
via_names = set(re.findall(r"^\s*- (\S+)", text[text.index("\nVIAS"):text.index("\nEND VIAS")], re.M)) \
    if "\nVIAS" in text else set()
via_names |= set(re.findall(r"^\s*via\s+(\S+)", Path(tech_lef).read_text(), re.M | re.I))
wiring = text[text.index("\nSPECIALNETS"):] if "\nSPECIALNETS" in text else ""
used_vias = via_names & set(wiring.split())
lost_vias = sorted(name for name in used_vias
                   if not layout.has_cell("VIA_" + name) or layout.cell("VIA_" + name).bbox().empty())
if lost_vias:
    fail(f"{len(lost_vias)} vias of the wiring without a layout: {' '.join(lost_vias[:5])}")

# Unused vias and library cells are dropped with the other top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

print(f"gds_merge: {len(masters)} masters, {top.child_instances()} instances, "
      f"{len(used_vias)} vias, {time.time() - started:.0f} s")

# ---------------------------------------------------------------- seal ring
# The kit's seal ring is copied flat into the top cell, without its text
# labels, which name the PDK checkout and not the chip.
die = db.Box(*(int(value) for value in die_corners.groups()))
seal_layout = db.Layout()
seal_layout.read(arguments.seal_ring)
seal_top = seal_layout.top_cells()[0]

edge_seal = seal_layout.find_layer(39, 4)
seal_box = db.Region(seal_top.begin_shapes_rec(edge_seal)).bbox() if edge_seal is not None else db.Box()
if seal_box.transformed(db.CplxTrans(seal_layout.dbu).to_itrans(layout.dbu)) != die:
    fail(f"the seal ring's boundary {seal_box} is not the die {die}")

for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    shapes = db.Region(seal_top.begin_shapes_rec(index))
    if not shapes.is_empty():
        top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)

# Fill stays inside the seal ring's inner edge, 5 um clear of its Activ,
# pSD and metal (Seal.b).
SEAL_MARGIN = 5.0
edge_ring = db.Region(seal_top.begin_shapes_rec(seal_layout.find_layer(39, 0))).merged()
inside_seal = edge_ring.holes().sized(-round(SEAL_MARGIN / layout.dbu))
if inside_seal.is_empty():
    fail("the seal ring encloses no area")

# ---------------------------------------------------------------- fill rules
# Big boxes go first, at their pitch. Where a small box is given, it fills
# the parts that the big ones leave. The space is the least between fill
# boxes (AFil.b, GFil.c, MFil.b, TM1Fil.b). Activ fill is drawn under the
# GatPoly fill only, 0.2 um inside each box (GFil.j).
#
# layer          drawn      big box       pitch         small box     small pitch   space
FILL = {
    "GatPoly":   ((5, 0),   (5.0, 5.0),   (5.8, 5.8),   None,         None,         0.8),
    "Metal1":    ((8, 0),   (4.0, 4.0),   (5.6, 5.6),   (1.2, 1.2),   (1.63, 1.63), 0.42),
    "Metal2":    ((10, 0),  (4.4, 4.4),   (5.2, 5.2),   (1.2, 1.2),   (1.63, 1.63), 0.42),
    "Metal3":    ((30, 0),  (4.0, 4.0),   (5.6, 5.6),   (1.2, 1.2),   (1.63, 1.63), 0.42),
    "Metal4":    ((50, 0),  (4.0, 4.0),   (6.0, 6.0),   (1.2, 1.2),   (1.63, 1.63), 0.42),
    "Metal5":    ((67, 0),  (4.0, 4.0),   (6.0, 6.0),   (1.2, 1.2),   (1.63, 1.63), 0.42),
    "TopMetal1": ((126, 0), (5.0, 10.0),  (8.1, 13.1),  None,         None,         3.0),
    "TopMetal2": ((134, 0), (5.0, 10.0),  (8.1, 13.1),  None,         None,         3.0),
}
ACTIV_FILL = "Activ"
ACTIV_INSET = 0.2

ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0)
TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK = (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)
NO_METAL_FILL = (160, 0)

# Keep-outs are layers with their spacing. NWell and nBuLay are kept by
# their edges, on both sides. Fill inside PWell:block would need nSD:block
# and SalBlock around it (AFil.j), so it stays out of there altogether.
#
# layer        spaced: (layer, space)                                    edges: (layer, space)
KEEP_OUT = {
    "Activ":   ([(ACTIV, 0.42), (GATPOLY, 1.1), (CONT, 1.1), (TRANS, 1.0), (PWELL_BLOCK, 1.5), ((1, 23), 0.0)],
                [(NWELL, 1.0), (NBULAY, 1.0)]),
    "GatPoly": ([(ACTIV, 1.1), (GATPOLY, 1.1), (CONT, 1.1), (PSD, 1.1), (NSD_BLOCK, 1.1),
                 (SALBLOCK, 1.1), (TRANS, 1.1), ((5, 23), 0.0)],
                [(NWELL, 1.1), (NBULAY, 1.1)]),
}
for name, (drawn, *_) in FILL.items():
    if name not in KEEP_OUT:
        space, trans = (3.0, 4.9) if name.startswith("Top") else (0.42, 1.0)
        KEEP_OUT[name] = ([(drawn, space), (TRANS, trans), ((drawn[0], 23), 0.0), ((drawn[0], 24), 0.0),
                           (NO_METAL_FILL, 0.0)], [])

# Activ and GatPoly fill stays out of every cell, since no device layer may
# lie over one, and keeps 11.2 um from the bond pads (Pad.d1R). Metal fill
# stays out of the SRAMs, the pads and the bond pads, whose density and
# parasitics the kit has set, and fills the I/O fillers and corners.
OUTLINES = {name: ("core", "sram", "pad", "ring") if name in ("Activ", "GatPoly") else ("sram", "pad")
            for name in list(FILL) + [ACTIV_FILL]}
BOND_MARGIN = 11.2
FILL_DATATYPE = 22

# Every space gets 10 nm more, since sizing slanted edges rounds to the
# grid and a fill box exactly at the limit can then break it.
SPACE_MARGIN = 0.01
MANUFACTURING_GRID = 0.005

# ---------------------------------------------------------------- fill
layer_of = {}
for name in KEEP_OUT:
    for source in [layer for layer, _ in sum(KEEP_OUT[name], [])]:
        layer_of.setdefault(source, layout.find_layer(*source))


def micron(value):
    return round(value / layout.dbu)


def outline_kind(master):
    if master.startswith(("sg13g2_IOPad", "bondpad")):
        return "pad"
    return kind_of[master]


def keep_out(name, nearby, outlines):
    spaced, edged = KEEP_OUT[name]
    blocked = db.Region()
    for source, space in spaced:
        blocked += nearby[source].sized(micron(space + SPACE_MARGIN)) if space > 0 else nearby[source]
    for source, space in edged:
        grow, wells = micron(space + SPACE_MARGIN), nearby[source].merged()
        blocked += wells.sized(grow) - wells.sized(-grow)
    for kind in OUTLINES[name]:
        blocked += outlines[kind]
    if name in ("Activ", "GatPoly"):
        blocked += outlines["bond"].sized(micron(BOND_MARGIN))
    return blocked


def fill_boxes(free, box, pitch, space):
    """Boxes that the fill engine places in free, each polygon on a grid of
    its own, and the parts of free that stay more than space from them."""
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    canvas, piece = scratch.create_cell("canvas"), scratch.create_cell("piece")
    shape, layer = db.Box(0, 0, micron(box[0]), micron(box[1])), scratch.layer()
    piece.shapes(layer).insert(shape)
    margin = micron(space + SPACE_MARGIN)
    remaining = db.Region()
    canvas.fill_region(free, piece.cell_index(), shape, db.Vector(micron(pitch[0]), 0), db.Vector(0, micron(pitch[1])),
                       None, remaining, db.Vector(margin, margin), None)

    # Copied, since a region on the scratch layout's shapes would empty
    # with it.
    placed = db.Region()
    placed.insert(canvas.begin_shapes_rec(layer))
    return placed, remaining


def on_grid(box):
    """The box moved to the nearest point of the manufacturing grid. The
    fill engine starts each polygon's grid at its corner, which may lie off
    it, and the move of at most half a grid step stays inside SPACE_MARGIN."""
    step = micron(MANUFACTURING_GRID)
    dx = round(box.left / step) * step - box.left
    dy = round(box.bottom / step) * step - box.bottom
    return (box.left + dx, box.bottom + dy, box.right + dx, box.top + dy)


def apart(boxes, space):
    """The boxes less those that stand closer than space to another one.
    Separate polygons of the free area each get a grid of their own, so
    boxes on both sides of a narrow keep-out can come too close."""
    region = db.Region([db.Box(*box) for box in boxes])
    close = db.Region()
    for pair in region.space_check(micron(space), False).each():
        close.insert(pair.first.bbox().enlarged(1, 1))
        close.insert(pair.second.bbox().enlarged(1, 1))
    if close.is_empty():
        return boxes
    return [box for box in boxes if not db.Region(db.Box(*box)).interacting(close).count()]


def fill_tile(tile):
    """Fill boxes inside tile, and the area of drawn and fill shapes in it,
    for each fill layer. Each tile keeps half the fill space from its edges,
    so that boxes of neighbouring tiles keep it between them."""
    reach = tile.enlarged(micron(BOND_MARGIN + 5.0), micron(BOND_MARGIN + 5.0))
    room = db.Region(reach) & inside_seal
    tile_region = db.Region(tile)

    outlines = {"core": db.Region(), "sram": db.Region(), "pad": db.Region(), "ring": db.Region(),
                "bond": db.Region()}
    for instance in top.each_overlapping_inst(reach):
        master = instance.cell.name
        if master in kind_of:
            outlines[outline_kind(master)].insert(instance.bbox())
            if master.startswith("bondpad"):
                outlines["bond"].insert(instance.bbox())

    nearby = {source: db.Region(top.begin_shapes_rec_overlapping(index, reach)) if index is not None else db.Region()
              for source, index in layer_of.items()}

    result = {}
    for name, (drawn, big, pitch, small, small_pitch, space) in FILL.items():
        seam = -(-micron(space + SPACE_MARGIN) // 2)
        free = (room & db.Region(tile.enlarged(-seam, -seam))) - keep_out(name, nearby, outlines)
        placed, remaining = fill_boxes(free, big, pitch, space)
        if small is not None:
            for _ in range(3):
                more, remaining = fill_boxes(remaining, small, small_pitch, space)
                if more.is_empty():
                    break
                placed += more
        result[name] = placed

    inset = micron(ACTIV_INSET)
    activ_free = room - keep_out(ACTIV_FILL, nearby, outlines)
    result[ACTIV_FILL] = result["GatPoly"].sized(-inset).inside(activ_free)

    summary = {}
    for name, placed in result.items():
        drawn = FILL[name][0] if name in FILL else ACTIV
        boxes = [on_grid(piece.bbox()) for piece in placed.each()]
        boxes = apart(boxes, FILL[name][5] if name in FILL else FILL["GatPoly"][5])
        covered = ((nearby[drawn] & tile_region) + placed).merged().area()
        summary[name] = (drawn, boxes, covered)
    return summary


tile_size = micron(arguments.tile)
tiles = [db.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
         for x in range(die.left, die.right, tile_size)
         for y in range(die.bottom, die.top, tile_size)]

# Workers are forked, so that each shares the merged layout as it stands.
with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
    filled = pool.map(fill_tile, tiles, chunksize=1)

counts, covered = {}, {}
for result in filled:
    for name, (drawn, boxes, area) in result.items():
        shapes = top.shapes(layout.layer(drawn[0], FILL_DATATYPE))
        for box in boxes:
            shapes.insert(db.Box(*box))
        counts[name] = counts.get(name, 0) + len(boxes)
        covered[name] = covered.get(name, 0) + area

# ---------------------------------------------------------------- output
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.out, save)

print("gds_merge: layer      fill boxes  density")
for name in sorted(counts, key=lambda name: FILL.get(name, ((1, 0),))[0]):
    print(f"gds_merge: {name:10s} {counts[name]:10d}  {100.0 * covered[name] / die.area():6.1f}%")
box = top.dbbox()
print(f"gds_merge: {arguments.out}, top {top.name}, die {box.width():.1f} x {box.height():.1f} um, "
      f"{time.time() - started:.0f} s")
