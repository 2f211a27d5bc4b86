#!/usr/bin/env python3
# ============================================================================
# layout_compare.py : cells, nets and mask layers of two DEFs
# ============================================================================

import argparse
import re
import sys
from collections import Counter


class CompareError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CompareError(f"cannot run: {error}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if match is None:
        raise CompareError(f"{path}: no {name} section")
    return match.group(1)


def entries(body):
    result = {}
    for chunk in re.split(r"\n(?=\s*- )", "\n" + body):
        chunk = chunk.strip()
        if chunk:
            name = chunk.split()[1]
            result[name] = chunk.rstrip(";").strip()
    return result


# ---------------------------------------------------------------- vias
# The layers that a via draws on, from the technology LEF and the DEF's own
# vias.
def lef_vias(paths):
    vias = {}
    for path in paths:
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1\b", read(path),
                                     re.S | re.M | re.I):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+?)\s*;", body, re.M)
    return vias


def def_vias(text):
    vias = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for name, body in entries(match.group(1)).items() if match else []:
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        vias[name] = list(layers.groups()) if layers else sorted(set(re.findall(r"\+ RECT (\S+)", body)))
    return vias


# ---------------------------------------------------------------- wiring
# Each routing statement is a layer, options and a path of points and
# vias. A via moves the path to its other metal layer. Every piece is kept
# per layer as its text with coordinates made whole, so that two DEFs
# differ on a layer exactly where a piece on it differs.
TOKEN = re.compile(r"\(\s*([^()]*?)\s*\)|(\S+)")


def wiring_pieces(body, vias, where):
    pieces = []
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body)[1:]
    for statement in wiring:
        statement = re.split(r"\+ (?!SHAPE|MASK)", statement)[0]
        tokens = [match.group(1) if match.group(1) is not None else match.group(2) for match in TOKEN.finditer(statement)]
        if not tokens:
            continue
        layer = tokens.pop(0)
        width = ""
        options = []
        while tokens and (re.fullmatch(r"\d+", tokens[0]) or tokens[0] in ("+", "SHAPE", "MASK", "TAPER",
                                                                            "TAPERRULE", "STYLE")):
            word = tokens.pop(0)
            if word == "+":
                continue
            if word in ("SHAPE", "MASK", "TAPERRULE", "STYLE"):
                options.append(f"{word} {tokens.pop(0)}")
            elif word == "TAPER":
                options.append(word)
            else:
                width = word
        last = None
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token is None:
                continue
            if re.fullmatch(r"(-?\d+|\*) (-?\d+|\*)( -?\d+)?", token):
                words = token.split()
                x = last[0] if words[0] == "*" else int(words[0])
                y = last[1] if words[1] == "*" else int(words[1])
                extension = words[2] if len(words) > 2 else ""
                point = (x, y, extension)
                if previous is not None:
                    ends = sorted([previous, point])
                    pieces.append((layer, f"wire {width} {' '.join(options)} {ends}"))
                previous = point
                last = (x, y)
            elif token == "RECT":
                box = tokens[index].split()
                index += 1
                x0, y0 = last[0] + int(box[0]), last[1] + int(box[1])
                x1, y1 = last[0] + int(box[2]), last[1] + int(box[3])
                pieces.append((layer, f"rect ({x0} {y0} {x1} {y1})"))
            elif token == "VIRTUAL":
                previous = None
            elif token == "MASK":
                index += 1
            elif token in vias:
                if last is None:
                    raise CompareError(f"{where}: via {token} before any point")
                for via_layer in vias[token]:
                    pieces.append((via_layer, f"via {token} {last[0]} {last[1]}"))
                metals = [name for name in vias[token] if name != layer]
                if layer in vias[token] and len(metals) >= 2:
                    layer = metals[-1] if vias[token].index(layer) == 0 else metals[0]
                previous = (last[0], last[1], "")
            else:
                raise CompareError(f"{where}: cannot read '{token}' in its wiring")
    return pieces


def read_layout(path, lef):
    text = read(path)
    vias = dict(lef)
    vias.update(def_vias(text))
    components = {}
    for name, body in entries(section(text, "COMPONENTS", path)).items():
        master = body.split()[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        components[name] = (master, place.groups() if place else None)
    nets = {}
    layers = {}
    for kind in ("SPECIALNETS", "NETS"):
        for name, body in entries(section(text, kind, path)).items():
            pieces = wiring_pieces(body, vias, f"{path}: {kind} {name}")
            nets[(kind, name)] = sorted(pieces)
            for layer, piece in pieces:
                layers.setdefault(layer, Counter())[piece] += 1
    pins = entries(section(text, "PINS", path)) if re.search(r"^PINS \d+", text, re.M) else {}
    return components, nets, layers, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the vias")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", help="file to write the changed layers to, one a line")
    args = parser.parse_args()
    try:
        lef = lef_vias(args.lef)
        base_cells, base_nets, base_layers, base_pins = read_layout(args.base, lef)
        new_cells, new_nets, new_layers, new_pins = read_layout(args.new, lef)
    except CompareError as error:
        print(f"layout_compare: {error}", file=sys.stderr)
        return 2

    added = sorted(set(new_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(new_cells))
    both = sorted(set(base_cells) & set(new_cells))
    resized = [name for name in both if base_cells[name][0] != new_cells[name][0]]
    moved = [name for name in both if base_cells[name][1] != new_cells[name][1]]
    rerouted = sorted(name for kind, name in set(base_nets) | set(new_nets)
                      if kind == "NETS" and base_nets.get((kind, name)) != new_nets.get((kind, name)))
    special = sorted(name for kind, name in set(base_nets) | set(new_nets)
                     if kind == "SPECIALNETS" and base_nets.get((kind, name)) != new_nets.get((kind, name)))
    pins = sorted(name for name in set(base_pins) | set(new_pins) if base_pins.get(name) != new_pins.get(name))
    changed_layers = []
    for layer in sorted(set(base_layers) | set(new_layers)):
        old, new = base_layers.get(layer, Counter()), new_layers.get(layer, Counter())
        if old != new:
            changed_layers.append((layer, sum((new - old).values()), sum((old - new).values())))

    with open(args.report, "w") as out:
        out.write(f"cells added          {len(added)}\n")
        out.write(f"cells removed        {len(removed)}\n")
        out.write(f"cells resized        {len(resized)}\n")
        out.write(f"cells moved          {len(moved)}\n")
        out.write(f"pins changed         {len(pins)}\n")
        out.write(f"supply nets changed  {len(special)}\n")
        out.write(f"nets rerouted        {len(rerouted)}\n")
        out.write(f"layers changed       {len(changed_layers)}  "
                  f"{' '.join(layer for layer, _, _ in changed_layers) or '-'}\n")
        out.write(f"layers held          {' '.join(sorted(set(base_layers) - {l for l, _, _ in changed_layers}))}\n\n")
        out.write(f"{'layer':12s} {'pieces added':>12s} {'removed':>8s}\n")
        for layer, plus, minus in changed_layers:
            out.write(f"{layer:12s} {plus:12d} {minus:8d}\n")
        out.write("\n")
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                            ("pin", pins), ("supply", special), ("rerouted", rerouted)):
            for name in names:
                out.write(f"{kind:9s} {name}\n")
    if args.layers:
        with open(args.layers, "w") as out:
            for layer, _, _ in changed_layers:
                out.write(layer + "\n")
    print(open(args.report).read().split("\n\n")[0])
    faults = len(added) + len(removed) + len(resized) + len(moved) + len(pins) + len(special)
    if faults:
        print(f"layout_compare: FAIL  {faults} changes to cells, pins or supply nets in a metal-only change")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
