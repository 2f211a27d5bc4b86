#!/usr/bin/env python3
# ============================================================================
# path_summary.py : worst paths of sign-off timing reports
# ============================================================================
"""Prints the worst paths of OpenSTA path reports as a table: slack, clock
skew on the path, start and end. The skew is the capture clock's arrival at
the endpoint's register less the launch clock's at the startpoint's, each
from its own edge. Usage: path_summary.py COUNT REPORT..."""

import re
import sys

TIME = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*(\S+)")


def times(lines, instance):
    """Edge time and clock arrival at the instance's pin in one clock section."""
    edge = arrival = None
    for line in lines:
        if re.search(r"clock \S+ \((rise|fall) edge\)", line):
            edge = float(line.split()[1])
        elif instance and (" " + instance + "/") in line:
            fields = line.split()
            position = next(i for i, field in enumerate(fields) if field.startswith(instance + "/"))
            arrival = float(fields[position - 2])
            break
    return edge, arrival


def paths(path):
    text = open(path).read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if slack is None:
            raise SystemExit(f"path_summary: no slack for {start} -> {end} in {path}")
        lines = block.splitlines()
        arrival_at = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        start_instance = None if "(input port" in block.split("Endpoint:")[0] else start
        end_instance = end.rsplit("/", 1)[0] if "/" in end else end
        launch_edge, launch = times(lines[:arrival_at], start_instance)
        capture_edge, capture = times(lines[arrival_at:], end_instance)
        skew = None
        if None not in (launch_edge, launch, capture_edge, capture):
            skew = (capture - capture_edge) - (launch - launch_edge)
        yield float(slack.group(1)), skew, start, end


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    count = int(sys.argv[1])
    for path in sys.argv[2:]:
        rows = sorted(paths(path))
        if not rows:
            raise SystemExit(f"path_summary: no path in {path}")
        print(path)
        print(f"  {'slack':>8} {'skew':>7}  startpoint -> endpoint")
        for slack, skew, start, end in rows[:count]:
            shown = "-" if skew is None else f"{skew:+.3f}"
            print(f"  {slack:8.3f} {shown:>7}  {start} -> {end}")


if __name__ == "__main__":
    main()
