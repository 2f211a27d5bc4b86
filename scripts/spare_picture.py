# ============================================================================
# spare_picture.py : PNG of the spare cells over the core
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

BACKGROUND = (16, 16, 16)
CORE = (48, 48, 48)
MACRO = (120, 120, 120)
USED = (255, 255, 255)
KIND_COLOURS = {
    "flop": (230, 60, 60),
    "gate": (250, 160, 40),
    "tie": (80, 200, 90),
}
LOGIC = (70, 140, 255)


def fail(message):
    sys.exit(f"spare_picture: {message}")


def read_def(path):
    """Units, die box, row box and the macros of a DEF."""
    if not os.path.exists(path):
        fail(f"no file {path}")
    units = None
    die = None
    rows = []
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                fields = line.split()
                count = int(fields[7]) if len(fields) > 10 and fields[6] == "DO" else 1
                step = float(fields[11]) if len(fields) > 11 and fields[10] == "STEP" else 0.0
                rows.append((float(fields[3]), float(fields[4]), float(fields[3]) + count * step))
            else:
                match = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    macros.append((match.group(2), float(match.group(3)), float(match.group(4)), match.group(5)))
    if units is None or die is None or not rows:
        fail(f"{path}: no units, die area or rows")
    return units, die, rows, macros


def macro_size(master, lef_folder):
    path = os.path.join(lef_folder, master + ".lef")
    if not os.path.exists(path):
        fail(f"no LEF for {master} in {lef_folder}")
    with open(path) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not match:
        fail(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_spares(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    spares = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                fail(f"{path}:{number}: unparsed line")
            kind = re.sub(r"\d+$", "", fields[0].rsplit("_", 1)[-1])
            spares.append((fields[0], kind, float(fields[2]), float(fields[3])))
    if not spares:
        fail(f"{path}: no spares")
    return spares


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("spares")
    parser.add_argument("picture")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--used", default="", help="file with the names of spares in use, one a line")
    parser.add_argument("--width", type=int, default=500)
    arguments = parser.parse_args()

    units, die, rows, macros = read_def(arguments.layout)
    spares = read_spares(arguments.spares)
    used = set()
    if arguments.used:
        if not os.path.exists(arguments.used):
            fail(f"no file {arguments.used}")
        used = {line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith("#")}

    x0, y0, x1, y1 = (value / units for value in die)
    scale = arguments.width / (x1 - x0)
    width = arguments.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def box(bx0, by0, bx1, by1, colour):
        left = max(0, int((bx0 - x0) * scale))
        right = min(width, int((bx1 - x0) * scale) + 1)
        top = max(0, int((y1 - by1) * scale))
        bottom = min(height, int((y1 - by0) * scale) + 1)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    row_x0 = [x / units for x, y, end in rows]
    row_x1 = [end / units for x, y, end in rows]
    row_y = [y / units for x, y, end in rows]
    box(min(row_x0), min(row_y), max(row_x1), max(row_y) + 3.78, CORE)
    for master, mx, my, orientation in macros:
        size_x, size_y = macro_size(master, arguments.sram_lef)
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box(mx / units, my / units, mx / units + size_x, my / units + size_y, MACRO)

    dot = 3.0 / scale
    for name, kind, x, y in spares:
        box(x - dot, y - dot, x + dot, y + dot, KIND_COLOURS.get(kind, LOGIC))
    for name, kind, x, y in spares:
        if name in used:
            box(x - 2 * dot, y - 2 * dot, x + 2 * dot, y + 2 * dot, USED)

    write_png(arguments.picture, width, height, pixels)
    missing = used - {name for name, kind, x, y in spares}
    if missing:
        fail(f"spares in use not in the list: {', '.join(sorted(missing))}")
    print(f"picture {arguments.picture}: {len(spares)} cells, {len(used)} in use, {width} x {height} pixels")


if __name__ == "__main__":
    main()
