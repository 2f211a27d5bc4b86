# ============================================================================
# picture.py : PNG of a placed ternion layout
# ============================================================================

# Run as: openroad -python -exit scripts/picture.py LAYOUT.def PICTURE.png
# [PATTERN] with QT_QPA_PLATFORM=offscreen. The kit's views are found by
# master name. Instances whose names match PATTERN are highlighted.

import os
import re
import sys

from openroad import Design, Tech

WIDTH_PIXELS = 760
LIMIT_BYTES = 200 * 1024

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def kit_lefs(layout):
    lefs = [os.path.join(platform, name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    with open(layout) as handle:
        masters = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)", handle.read())))
    for master in masters:
        for folder in (platform, sram):
            path = os.path.join(folder, master + ".lef")
            if os.path.exists(path):
                lefs.append(path)
                break
        else:
            sys.exit(f"no LEF for {master}")
    return lefs


layout, picture = sys.argv[1], sys.argv[2]
pattern = sys.argv[3] if len(sys.argv) > 3 else ""

tech = Tech()
for lef in kit_lefs(layout):
    tech.readLef(lef)
design = Design(tech)
design.readDef(layout)

# Pads, macros and the placement density of the cells. Supply rails hide
# the cells, so they are left out, and the width shrinks until the file
# fits the README.
options = " ".join([
    "-display_option {Nets/Power false}",
    "-display_option {Nets/Ground false}",
    "-display_option {{Heat Maps/Placement Density} true}",
])

if pattern:
    design.evalTclString(f"select -type Inst -name {{{pattern}}} -highlight 0")
    options += " -display_option {{Heat Maps/Placement Density} false}"

width = WIDTH_PIXELS
while True:
    design.evalTclString(f"save_image {options} -width {width} {{{picture}}}")
    size = os.path.getsize(picture)
    if size <= LIMIT_BYTES or width <= 300:
        break
    width = int(width * 0.95 * (LIMIT_BYTES / size) ** 0.5)

print(f"picture {picture}: {width} pixels wide, {size // 1024} KB")
