#!/usr/bin/env python3
# ============================================================================
# sdf_bist_reads.py : SRAM read paths from the BIST clock in an SDF
# ============================================================================
"""Copies every IOPATH from A_CLK to A_DOUT of each SRAM instance of an SDF
as the same path from A_BIST_CLK. The kit's SRAM models time both clock
pins to A_DOUT, while their Liberty gives only A_CLK, so the timer writes
no delay for a read from the BIST port and the model keeps its default.
A macro without read paths stops the script.
Usage: sdf_bist_reads.py CELLTYPE_GLOB SDF_IN SDF_OUT"""

import fnmatch
import re
import sys

CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
READ = re.compile(r"^(\s*)\(IOPATH\s+A_CLK\s+(A_DOUT\S*)\s+(.*)$")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    pattern, source, target = sys.argv[1:]
    out = []
    macros = 0
    copied = 0
    inside = False
    reads = 0
    with open(source) as handle:
        for line in handle:
            match = CELLTYPE.search(line)
            if match:
                if inside and reads == 0:
                    sys.exit("sdf_bist_reads: a %s instance has no A_CLK to A_DOUT path" % pattern)
                inside = fnmatch.fnmatch(match.group(1), pattern)
                macros += inside
                reads = 0
            out.append(line)
            read = READ.match(line) if inside else None
            if read:
                out.append("%s(IOPATH A_BIST_CLK %s %s\n" % (read.group(1), read.group(2), read.group(3)))
                reads += 1
                copied += 1
    if inside and reads == 0:
        sys.exit("sdf_bist_reads: a %s instance has no A_CLK to A_DOUT path" % pattern)
    if macros == 0:
        sys.exit("sdf_bist_reads: no %s instance in %s" % (pattern, source))
    with open(target, "w") as handle:
        handle.writelines(out)
    print("sdf_bist_reads: %d paths from A_BIST_CLK added to %d %s instances" % (copied, macros, pattern))


if __name__ == "__main__":
    main()
