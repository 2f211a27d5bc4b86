# ============================================================================
# sdf_checks_off.py : a timing run's SDF with its checks turned off
# ============================================================================

# Usage: sdf_checks_off.py SDF OFF_LIST SCAN_EN OUT SUMMARY
#
# A check is turned off by giving it zero setup and hold limits, the value
# that the kit's models hold before annotation, so that it never fires.
# The checks named by instance in OFF_LIST go in every run. SCAN_EN is the
# level that the run holds on scan_en from its first rise of rst_n on. At 0
# the scan data checks (SCD) of the scan flops go, because their multiplexer
# passes D. At 1 the data checks (D) of the scan flops and the enable checks
# (GATE) of the clock gates go, because the scan path and the test enable
# are taken. The kit's models check these pins whatever their scan enable
# is, and the simulator applies no condition that the model lacks. Status 0
# on success, 2 when an input cannot be read or an OFF_LIST row matches
# nothing.

import re
import sys
from pathlib import Path

CELL = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE ?([^)]*)\)")
CHECK = re.compile(r"^(\s*\((SETUP|HOLD|RECOVERY|REMOVAL) (?:\((?:posedge|negedge) ([^()\s]+)\)|([^()\s]+)) "
                   r"\((?:posedge|negedge) [^()\s]+\) )\((-?[0-9.]+)::(-?[0-9.]+)\)\)$")
SCAN_PINS = {"0": {"sg13g2_sdfrbpq": {"SCD"}},
             "1": {"sg13g2_sdfrbpq": {"D"}, "sg13g2_slgcp": {"GATE"}}}


def fail(message):
    print(f"sdf_checks_off: cannot run: {message}")
    sys.exit(2)


def off_rows(path):
    rows = []
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["instance", "checks", "pins", "reason"]:
                fail(f"{path}:{number}: header is not instance, checks, pins, reason")
            continue
        if len(fields) != 4 or not fields[3].strip():
            fail(f"{path}:{number}: unparsed row")
        instance, checks, pins, reason = fields
        rows.append({"line": number, "instance": instance, "checks": set(checks.split(",")),
                     "pins": set(pins.split(",")), "count": 0})
    if not rows:
        fail(f"{path}: no rows")
    return rows


def main():
    if len(sys.argv) != 6 or sys.argv[3] not in SCAN_PINS:
        fail("usage: sdf_checks_off.py SDF OFF_LIST SCAN_EN(0|1) OUT SUMMARY")
    sdf, off_list, scan_en, out, summary = sys.argv[1:]
    try:
        lines = Path(sdf).read_text().splitlines(keepends=True)
        rows = off_rows(off_list)
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
    by_instance = {}
    for row in rows:
        by_instance.setdefault(row["instance"], []).append(row)

    # ------------------------------------------------ rewrite
    master = instance = None
    scan_count = {}
    cells = 0
    for index, line in enumerate(lines):
        found = CELL.match(line)
        if found:
            master, instance = found.group(1), None
            cells += 1
            continue
        found = INSTANCE.match(line)
        if found:
            instance = found.group(1).strip().replace("\\", "")
            continue
        found = CHECK.match(line.rstrip("\n"))
        if found is None:
            continue
        start, kind, edge_pin, level_pin = found.group(1, 2, 3, 4)
        pin = (edge_pin or level_pin).replace("\\", "")
        kind = kind.lower()
        hit = [row for row in by_instance.get(instance, []) if kind in row["checks"] and pin in row["pins"]]
        family = next((pins for prefix, pins in SCAN_PINS[scan_en].items() if master.startswith(prefix)), set())
        if not hit and pin not in family:
            continue
        for row in hit:
            row["count"] += 1
        if not hit:
            scan_count[(master, pin)] = scan_count.get((master, pin), 0) + 1
        lines[index] = f"{start}(0::0))\n"
    if cells == 0:
        fail(f"{sdf}: no CELL entry")

    # ------------------------------------------------ summary
    report = [f"SDF {sdf}, scan_en held at {scan_en}, {cells} cells"]
    report.append(f"{'limits':>7}  item")
    for row in rows:
        report.append(f"{row['count']:>7}  row {row['line']}: {row['instance']} {','.join(sorted(row['checks']))} "
                      f"on {','.join(sorted(row['pins']))}")
    for (master, pin), count in sorted(scan_count.items()):
        report.append(f"{count:>7}  {master} {pin}, scan_en at {scan_en}")
    missing = [row for row in rows if row["count"] == 0]
    for row in missing:
        report.append(f"FAIL row {row['line']}: {row['instance']} has no such check in the SDF")
    Path(summary).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if missing:
        sys.exit(2)
    Path(out).write_text("".join(lines))


if __name__ == "__main__":
    main()
