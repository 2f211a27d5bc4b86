# ============================================================================
# sync_off_check.py : turned-off checks against the RTL's synchronizers
# ============================================================================

# Usage: sync_off_check.py DESIGN_JSON NETLIST OFF_LIST
#
# Every register of the netlist that is the first stage of a sync_2ff
# instance of the RTL, or a stage of a reset_sync instance, must have its
# row in OFF_LIST with its checks, and every row must name such a register.
# The instance paths come from the RTL's own instantiations, one module a
# file, from the top of design.json down. Status 0 when the list and the
# netlist agree, 1 when they do not, 2 when an input cannot be read.

import json
import re
import sys
from pathlib import Path

WRAPPERS = {
    "sync_2ff": {"register": "stage1", "checks": {"setup", "hold"}, "pins": {"D"}},
    "reset_sync": {"register": "release_q", "checks": {"recovery", "removal"}, "pins": {"RESET_B"}},
}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
NETLIST_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"sync_off_check: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# ---------------------------------------------------------------- RTL tree
def wrapper_paths(design):
    modules = {}
    for name in design["files"]:
        text = strip_comments(read(name))
        found = MODULE.findall(text)
        if len(found) > 1:
            fail(f"{name}: more than one module")
        if found:
            modules[found[0]] = text
    children = {}
    bodies = {}
    for name, text in modules.items():
        bodies[name] = text[text.index(";") + 1:]
        children[name] = [(master, instance) for master, instance in INSTANCE.findall(bodies[name])
                          if master in modules]

    def holds_wrapper(module):
        return module in WRAPPERS or any(holds_wrapper(master) for master, _ in children[module])

    # A wrapper below a generate loop would need the loop's names, which
    # this walk does not form.
    for name, body in bodies.items():
        inside = [instance for master, instance in children[name] if holds_wrapper(master) and
                  re.search(r"\bfor\s*\([^;]*;[^;]*;[^)]*\)\s*begin(?:(?!\bend\b).)*\b" + instance + r"\b",
                            body, re.S)]
        if inside:
            fail(f"module {name}: synchronizers in a generate loop: {' '.join(inside)}")
    paths = []

    def walk(module, path):
        for master, instance in children[module]:
            here = f"{path}.{instance}" if path else instance
            if master in WRAPPERS:
                paths.append((master, here))
            else:
                walk(master, here)

    if design["top"] not in modules:
        fail(f"top {design['top']} not in the RTL files")
    walk(design["top"], "")
    return paths


# ---------------------------------------------------------------- list
def off_rows(path):
    rows = {}
    header = None
    for number, line in enumerate(read(path).splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed row")
        rows[fields[0]] = {"line": number, "checks": set(fields[1].split(",")), "pins": set(fields[2].split(","))}
    if header != ["instance", "checks", "pins", "reason"]:
        fail(f"{path}: header is not instance, checks, pins, reason")
    return rows


def main():
    if len(sys.argv) != 4:
        fail("usage: sync_off_check.py DESIGN_JSON NETLIST OFF_LIST")
    design = json.loads(read(sys.argv[1]))
    registers = [name.replace("\\", "") for master, name in NETLIST_CELL.findall(read(sys.argv[2]))]
    rows = off_rows(sys.argv[3])
    paths = wrapper_paths(design)
    if not paths:
        fail("no synchronizer wrapper in the RTL")

    faults = []
    expected = {}
    report = [f"{'registers':>9}  wrapper instance"]
    for master, path in paths:
        rule = WRAPPERS[master]
        stage = re.compile(re.escape(f"{path}.{rule['register']}") + r"(\[\d+\])?\$")
        found = [name for name in registers if stage.match(name)]
        report.append(f"{len(found):>9}  {path} ({master})")
        if not found:
            faults.append(f"{path}: no {rule['register']} register in the netlist")
        for name in found:
            expected[name] = rule
    for name, rule in sorted(expected.items()):
        row = rows.get(name)
        if row is None:
            faults.append(f"{name}: not in the list")
        elif not (rule["checks"] <= row["checks"] and rule["pins"] <= row["pins"]):
            faults.append(f"{name}: row {row['line']} lacks {','.join(sorted(rule['checks']))} on "
                          f"{','.join(sorted(rule['pins']))}")
    for name, row in sorted(rows.items(), key=lambda item: item[1]["line"]):
        if name not in expected:
            faults.append(f"row {row['line']}: {name} is no synchronizer stage of the netlist")
    report += ["FAIL " + fault for fault in faults]
    report.append(f"synchronizer list {'PASS' if not faults else 'FAIL'}: {len(expected)} registers in "
                  f"{len(paths)} wrapper instances, {len(rows)} rows")
    print("\n".join(report))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
