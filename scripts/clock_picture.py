# ============================================================================
# clock_picture.py : PNG of the clk tree over the floorplan
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_picture import macro_size, read_def, write_png  # noqa: E402

BACKGROUND = (16, 16, 16)
CORE = (40, 40, 40)
MACRO = (110, 110, 110)
TRUNK = (255, 255, 255)
BRANCH = (90, 160, 255)
LEAF = (60, 200, 120)
BUFFER = (255, 220, 60)
GATE = (250, 90, 60)

REGISTER_CLOCK_PINS = ("CLK", "A_CLK", "A_BIST_CLK")


def fail(message):
    sys.exit(f"clock_picture: {message}")


# Places of the components and the pins of every net, from a routed DEF.
def read_netlist(path, units):
    places, masters, nets = {}, {}, {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            record, pending = pending, ""
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", record, re.S)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (float(match.group(3)) / units, float(match.group(4)) / units)
            else:
                match = re.match(r"\s*- (\S+)", record)
                if match:
                    head = record.split("+")[0]
                    nets[match.group(1)] = [(inst.replace("\\", ""), pin)
                                            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not places or not nets:
        fail(f"{path}: no components or nets")
    return places, masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--root", default="clock_root", help="name of the root buffer of the tree")
    parser.add_argument("--width", type=int, default=700)
    arguments = parser.parse_args()

    units, die, rows, macros = read_def(arguments.layout)
    places, masters, nets = read_netlist(arguments.layout, units)

    # The tree below the root, through buffers and clock gates.
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in masters and pin in ("X", "Y", "GCLK"):
                driven.setdefault(inst, []).append(net)
    roots = [name for name in masters if name.startswith(arguments.root)]
    if not roots:
        fail(f"no instance named {arguments.root}* in {arguments.layout}")
    edges, buffers, gates = [], set(), set()
    pending = list(roots)
    seen = set(pending)
    while pending:
        inst = pending.pop()
        for net in driven.get(inst, []):
            loads = [(load, pin) for load, pin in nets[net] if load != inst and load in places]
            leaf = any(pin in REGISTER_CLOCK_PINS and not masters[load].startswith("sg13g2_slgcp")
                       for load, pin in loads)
            for load, pin in loads:
                edges.append((places[inst], places[load], LEAF if leaf else BRANCH if inst not in roots else TRUNK))
                master = masters[load]
                if load in seen:
                    continue
                if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
                    buffers.add(load)
                elif master.startswith("sg13g2_slgcp"):
                    gates.add(load)
                else:
                    continue
                seen.add(load)
                pending.append(load)
    if not gates or not buffers:
        fail(f"the tree below {arguments.root} has {len(buffers)} buffers and {len(gates)} clock gates")

    x0, y0, x1, y1 = (value / units for value in die)
    scale = arguments.width / (x1 - x0)
    width = arguments.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def point(x, y):
        return int((x - x0) * scale), int((y1 - y) * scale)

    def box(bx0, by0, bx1, by1, colour):
        left = max(0, int((bx0 - x0) * scale))
        right = min(width, int((bx1 - x0) * scale) + 1)
        top = max(0, int((y1 - by1) * scale))
        bottom = min(height, int((y1 - by0) * scale) + 1)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    def line(start, end, colour):
        (ax, ay), (bx, by) = point(*start), point(*end)
        steps = max(abs(bx - ax), abs(by - ay), 1)
        for step in range(steps + 1):
            px = ax + (bx - ax) * step // steps
            py = ay + (by - ay) * step // steps
            if 0 <= px < width and 0 <= py < height:
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    row_x0 = [x / units for x, y, end in rows]
    row_x1 = [end / units for x, y, end in rows]
    row_y = [y / units for x, y, end in rows]
    box(min(row_x0), min(row_y), max(row_x1), max(row_y) + 3.78, CORE)
    for master, mx, my, orientation in macros:
        size_x, size_y = macro_size(master, arguments.sram_lef)
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box(mx / units, my / units, mx / units + size_x, my / units + size_y, MACRO)

    for colour in (LEAF, BRANCH, TRUNK):
        for start, end, kind in edges:
            if kind == colour:
                line(start, end, colour)
    dot = 2.0 / scale
    for name in buffers:
        x, y = places[name]
        box(x - dot, y - dot, x + dot, y + dot, BUFFER)
    for name in gates:
        x, y = places[name]
        box(x - 2 * dot, y - 2 * dot, x + 2 * dot, y + 2 * dot, GATE)

    write_png(arguments.picture, width, height, pixels)
    print(f"picture {arguments.picture}: {len(buffers)} buffers, {len(gates)} clock gates, "
          f"{sum(1 for edge in edges if edge[2] == LEAF)} leaf connections, {width} x {height} pixels")


if __name__ == "__main__":
    main()
