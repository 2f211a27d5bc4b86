#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed nets of one DEF put into another
# ============================================================================

import argparse
import re
import sys


class SpliceError(Exception):
    pass


ENTRY = re.compile(r"^\s*- (\S+)")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise SpliceError(f"cannot run: {error}")


# The NETS section as its head, its entries by name in order, and its tail.
def net_entries(text, path):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if start is None or end is None or end.start() < start.end():
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in text[start.end():end.start()].splitlines(keepends=True):
        match = ENTRY.match(line)
        if match:
            current = match.group(1)
            if current in entries:
                raise SpliceError(f"{path}: net {current} appears twice")
            entries[current] = []
            order.append(current)
        elif current is None:
            raise SpliceError(f"{path}: NETS begins with '{line.strip()[:60]}'")
        entries[current].append(line)
    for name in order:
        if not "".join(entries[name]).rstrip().endswith(";"):
            raise SpliceError(f"{path}: net {name} does not end with ';'")
    return text[:start.end()], order, entries, text[end.start():]


def connections(entry):
    return re.findall(r"\( (\S+ \S+) \)", "".join(entry).split("+", 1)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF that holds every other net's wires")
    parser.add_argument("--routed", required=True, help="DEF whose routed nets are taken")
    parser.add_argument("--nets", required=True, help="names of the nets to take, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        head, order, entries, tail = net_entries(read(args.into), args.into)
        _, _, routed, _ = net_entries(read(args.routed), args.routed)
        names = [line.strip() for line in read(args.nets).splitlines() if line.strip()]
        if not names:
            raise SpliceError(f"{args.nets}: no nets")
        wired = 0
        for name in names:
            escaped = re.sub(r"([\[\]])", r"\\\1", name) if name not in entries else name
            if escaped not in entries or escaped not in routed:
                raise SpliceError(f"net {name} is not in both DEF files")
            if sorted(connections(entries[escaped])) != sorted(connections(routed[escaped])):
                raise SpliceError(f"net {name} has other pins in {args.routed}")
            entries[escaped] = routed[escaped]
            wired += "ROUTED" in "".join(routed[escaped])
        with open(args.out, "w") as out:
            out.write(head)
            for name in order:
                out.writelines(entries[name])
            out.write(tail)
    except SpliceError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1
    print(f"def_splice: {len(names)} nets taken from {args.routed}, {wired} of them with wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
