#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by unit, kind and register class
# ============================================================================
"""Breaks the sign-off's typical-corner power of the workload run down by
unit, by kind of cell and by how often each register is clocked, and prints
the tables as reStructuredText. The register clock-pin power comes from
power_clock_pins.tcl, run on the same sign-off folder.
Usage: power_breakdown.py SIGNOFF_DIR CLOCK_PIN_DIR [--tsv FILE]"""

import argparse
import collections
import json
import os
import re
import sys

TOLERANCE = 0.005
LOADING_SHARE = 0.01
GROUPS_SHOWN = 10


def fail(text):
    raise SystemExit(f"power_breakdown: {text}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# ---------------------------------------------------------------- power tables
def power_table(path):
    lines = read(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: not an instance power table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = tuple(float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
            fail(f"{path}:{number}: parts do not add up to the total of {fields[0]}")
        rows[fields[0]] = (fields[1],) + values
    return rows


# ---------------------------------------------------------------- activity
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def activity_table(path):
    activity = {}
    applying = False
    for number, line in enumerate(read(path).splitlines(), 1):
        match = ACTIVITY.match(line)
        if match and not applying:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
        elif line.startswith("set \"::so::activity(") or not line.strip():
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        else:
            applying = True
    if not activity:
        fail(f"{path}: no activity")
    return activity


# ---------------------------------------------------------------- Liberty
def liberty_directions(paths):
    """Direction of every pin and bus of every cell."""
    directions = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        cell = pin = None
        for match in token.finditer(read(path)):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
                directions.setdefault(cell, {})
            elif kind:
                pin = name
            elif cell and pin and pin not in directions[cell]:
                directions[cell][pin] = direction
    return directions


def signoff_libraries(signoff):
    """The Liberty files of the sign-off's power step, macro views from its folder."""
    text = read(os.path.join(signoff, "power", "power.tcl"))
    here = re.search(r'^set ::so::here "([^"]+)"', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.+)\]$", text, re.M)
    if not here or not libs:
        fail(f"{signoff}/power/power.tcl names no libraries")
    return [path.replace(here.group(1), os.path.join(signoff, "power")) for path in re.findall(r'"([^"]+)"', libs.group(1))]


# ---------------------------------------------------------------- netlist
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(,|$)", re.S)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def netlist(path):
    """Cell and pin-to-nets map of every instance of the flat routed netlist."""
    text = read(path)
    body = text[text.find(");") + 2:text.rfind("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        position = 0
        for connection in CONNECTION.finditer(connections):
            if connections[position:connection.start()].strip():
                fail(f"{path}: unparsed connection of {name}: {connections[position:connection.start()][:80]}")
            position = connection.end()
            nets = connection.group(2)
            if nets.startswith("{"):
                pins[connection.group(1)] = [net_name(net) for net in nets[1:-1].split(",")]
            elif nets:
                pins[connection.group(1)] = [net_name(nets)]
        if connections[position:].strip():
            fail(f"{path}: unparsed connection of {name}: {connections[position:][:80]}")
        instances[net_name(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance")
    return instances


# ---------------------------------------------------------------- clocks
def clock_sources(path):
    """Clock name, source and period of the mode's clocks, ports or pins."""
    sources = []
    for line in read(path).splitlines():
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
        if match:
            sources.append((match.group(1), ("port", match.group(3))))
            continue
        match = re.match(r"create_generated_clock -name (\S+) .*\[get_(pins|ports) \{(\S+)\}\]", line)
        if match:
            sources.append((match.group(1), (match.group(2)[:-1], match.group(3))))
    if not sources:
        fail(f"{path}: no clock")
    return sources


# ---------------------------------------------------------------- names
UNITLESS = (("clkbuf_", "clock tree"), ("clock_root", "clock tree"), ("clock_trunk", "clock tree"),
            ("eco_clock_buffer", "clock tree"), ("clone_", "clock tree"), ("rebuffer", "repair buffers, rebuffer"),
            ("hold", "repair buffers, hold"), ("fanout", "repair buffers, fanout"),
            ("load_slew", "repair buffers, slew"), ("remap", "ECO cells"), ("eco_", "ECO cells"),
            ("ANTENNA_", "antenna diodes"), ("FILLER_", "fill"))


def name_unit(name):
    """Unit by the instance name, or None for a cell that carries none."""
    if name.startswith("u_core."):
        part = name.split(".")[1]
        return part if re.fullmatch(r"u_\w+", part) and "$" not in part else "u_core"
    if name.startswith(("u_pads.", "IO_", "pad_")):
        return "pads"
    return None


def unitless_row(name):
    for prefix, row in UNITLESS:
        if name.startswith(prefix):
            return row
    return None


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def kind_of_cell(cell):
    if cell.startswith(("sg13g2_IOPad", "bondpad", "sg13g2_Corner")) or re.fullmatch(r"sg13g2_Filler\d+", cell):
        return "pads"
    if cell.startswith("RM_"):
        return "macros"
    return "cells"


# ---------------------------------------------------------------- tables
def rst_table(title, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([title, "", rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "0.0"


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("signoff")
    parser.add_argument("clock_pins")
    parser.add_argument("--tsv")
    arguments = parser.parse_args()
    signoff = arguments.signoff

    # ------------------------------------------------------------ inputs
    figures = json.loads(read(os.path.join(signoff, "report.json"))).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{signoff}/report.json holds no power_mw")
    reported = figures["power_mw"] * 1e-3
    power = power_table(os.path.join(signoff, "power", "instances.tsv"))
    as_is = power_table(os.path.join(arguments.clock_pins, "as_is.tsv"))
    clock_pins = power_table(os.path.join(arguments.clock_pins, "clock_pins.tsv"))
    activity = activity_table(os.path.join(signoff, "activity", "activity.tcl"))
    directions = liberty_directions(signoff_libraries(signoff))
    instances = netlist(os.path.join(signoff, "layout", "final.v"))
    clocks = clock_sources(os.path.join(signoff, "power", "mode.sdc"))

    total = sum(row[4] for row in power.values())
    if abs(total - reported) > TOLERANCE * reported:
        fail(f"instances.tsv adds up to {mw(total)} mW, the report gives {mw(reported)} mW")
    for name in instances:
        if name not in power:
            fail(f"instance {name} has no power row")
    for name in power:
        if name not in as_is:
            fail(f"instance {name} has no power row in the clock-pin run")
    rerun = sum(row[4] for row in as_is.values())
    if len(as_is) != len(power) or abs(rerun - total) > TOLERANCE * total:
        fail(f"the clock-pin run's own power ({mw(rerun)} mW) is not the sign-off's ({mw(total)} mW)")

    for name, (cell, pins) in instances.items():
        if cell not in directions and power[name][4] > 0:
            fail(f"instance {name}: cell {cell} is in no Liberty file of the power step")

    # ------------------------------------------------------------ connectivity
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        cell_directions = directions.get(cell, {})
        for pin, nets in pins.items():
            direction = cell_directions.get(pin)
            for net in nets:
                if direction == "output":
                    drivers[net].append(name)
                elif direction in ("input", "inout"):
                    loads[net].append((name, pin))

    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if directions.get(cell, {}).get(pin) == "output" for net in nets]

    registers = {name for name, (cell, pins) in instances.items()
                 if "CLK" in directions.get(cell, {}) and "Q" in directions.get(cell, {})}
    for name in registers:
        if name not in clock_pins:
            fail(f"register {name} has no clock-pin power row")
        if f"{name}.CLK" not in activity:
            fail(f"register {name} has no activity on CLK")

    # ------------------------------------------------------------ clock trace
    # A mux follows only the input that its select holds in the workload, so
    # the test clock muxes do not carry clk into the other domains.
    source_nets = {}
    for clock, (kind, source) in clocks:
        if kind == "port":
            net = source
        else:
            instance, pin = source.rsplit("/", 1)
            if instance not in instances:
                continue
            net = instances[instance][1][pin][0]
        if net in loads:
            source_nets[clock] = net
    clock_cells = {}
    register_domain = {}
    clock_into_logic = set()
    for clock, start in source_nets.items():
        queue = [start]
        seen = {start}
        while queue:
            net = queue.pop()
            for name, pin in loads[net]:
                cell = instances[name][0]
                follow = False
                if name in registers:
                    if pin == "CLK":
                        register_domain[name] = clock
                    else:
                        clock_into_logic.add(name)
                elif cell.startswith("RM_") or cell.startswith("sg13g2_IOPadOut"):
                    continue
                elif cell.startswith("sg13g2_slgcp"):
                    follow = pin == "CLK"
                elif cell.startswith("sg13g2_mux2"):
                    select = activity.get(f"{name}.S", (1.0, 0.5))
                    follow = pin in ("A0", "A1") and (select[0] > 0 or (pin == "A1") == (select[1] > 0.5))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", cell) or cell.startswith("sg13g2_IOPadIn"):
                    follow = True
                else:
                    clock_into_logic.add(name)
                if not follow:
                    continue
                if kind_of_cell(cell) != "pads":
                    clock_cells[name] = clock
                for output in outputs(name):
                    if output not in seen and output not in source_nets.values():
                        seen.add(output)
                        queue.append(output)

    # ------------------------------------------------------------ units by connectivity
    # Unnamed synthesized logic takes the unit that most of its loads belong
    # to, through repair buffers. What still has none takes its drivers'.
    unit = {}
    for name in instances:
        unit[name] = name_unit(name)
    unnamed = [name for name in instances if unit[name] is None and name not in clock_cells]
    for neighbours in (lambda name: [load for net in outputs(name) for load, pin in loads[net]],
                       lambda name: [driver for pin, nets in instances[name][1].items()
                                     for net in nets for driver in drivers[net] if driver != name]):
        changed = True
        while changed:
            changed = False
            for name in unnamed:
                if unit[name] is not None:
                    continue
                found = collections.Counter(unit[other] for other in neighbours(name)
                                            if unit[other] not in (None, "pads"))
                if found:
                    unit[name] = sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True

    # ------------------------------------------------------------ clock cells by their sinks
    sink_units = {}

    def units_below(name):
        if name in sink_units:
            return sink_units[name]
        sink_units[name] = set()
        found = set()
        for net in outputs(name):
            for load, pin in loads[net]:
                if load in clock_cells:
                    found |= units_below(load)
                elif (load in registers and pin == "CLK") or instances[load][0].startswith("RM_"):
                    found.add(name_unit(load) or unit[load])
        sink_units[name] = found
        return found

    for name in clock_cells:
        units_below(name)

    # ------------------------------------------------------------ register split
    clock_rate = {clock: activity[net][0] for clock, net in source_nets.items() if net in activity}
    full_rate = clock_rate.get("clk")
    if not full_rate:
        fail("no activity on the clk port")
    register_class = {}
    register_clock = {}
    for name in registers:
        clock_part = clock_pins[name][1]
        if clock_part > as_is[name][1] * (1 + 1e-6) + 1e-15:
            fail(f"register {name}: clock-pin power above its internal power")
        register_clock[name] = clock_part
        domain = register_domain.get(name)
        toggles = activity[f"{name}.CLK"][0]
        if domain is None:
            register_class[name] = "untraced"
        elif domain != "clk":
            register_class[name] = domain
        elif toggles < 0.99 * full_rate:
            register_class[name] = "gated"
        elif activity.get(f"{name}.Q", (0.0, 0.0))[0] > LOADING_SHARE * full_rate / 2:
            register_class[name] = "loading"
        else:
            register_class[name] = "holding"

    # ------------------------------------------------------------ a: units
    rows_a = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])

    def add(row, name):
        entry = rows_a[row]
        entry[0] += 1
        entry[1] += name in registers
        for column in range(4):
            entry[2 + column] += power[name][1 + column]

    for name in power:
        if name in clock_cells and unit[name] is None:
            below = sink_units.get(name, set())
            add(next(iter(below)) if len(below) == 1 else "clock tree, several units", name)
        elif unitless_row(name):
            add(unitless_row(name), name)
        elif unit.get(name):
            add(unit[name], name)
        elif kind_of_cell(power[name][0]) == "pads":
            add("pads", name)
        else:
            add("unassigned logic", name)
    table_a = sorted(rows_a.items(), key=lambda item: -item[1][5])
    if abs(sum(entry[5] for row, entry in table_a) - total) > TOLERANCE * total:
        fail("the unit rows do not add up to the total")
    headers_a = ["Unit", "Cells", "Registers", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share (%)"]
    lines_a = [[row, entry[0], entry[1], mw(entry[2]), mw(entry[3]), f"{entry[4] * 1e6:.1f}", mw(entry[5]), share(entry[5], total)]
               for row, entry in table_a]
    lines_a.append(["Total", sum(entry[0] for row, entry in table_a), sum(entry[1] for row, entry in table_a),
                    mw(sum(entry[2] for row, entry in table_a)), mw(sum(entry[3] for row, entry in table_a)),
                    f"{sum(entry[4] for row, entry in table_a) * 1e6:.1f}", mw(total), "100.0"])

    # ------------------------------------------------------------ b: kinds
    kinds = collections.OrderedDict((kind, [0, 0.0]) for kind in (
        "clock buffers and inverters", "clock gates", "clock muxes", "register clock pins", "register data",
        "combinational logic", "macros", "pads"))
    for name, row in power.items():
        cell = row[0]
        if name in registers:
            kinds["register clock pins"][0] += 1
            kinds["register clock pins"][1] += register_clock[name]
            kinds["register data"][1] += row[4] - register_clock[name]
        elif name in clock_cells:
            kind = "clock gates" if cell.startswith("sg13g2_slgcp") else \
                "clock muxes" if cell.startswith("sg13g2_mux") else "clock buffers and inverters"
            kinds[kind][0] += 1
            kinds[kind][1] += row[4]
        elif kind_of_cell(cell) != "cells":
            kinds[kind_of_cell(cell)][0] += 1
            kinds[kind_of_cell(cell)][1] += row[4]
        elif not cell.startswith("sg13g2_fill"):
            kinds["combinational logic"][0] += 1
            kinds["combinational logic"][1] += row[4]
    kinds["register data"][0] = kinds["register clock pins"][0]
    parts = sum(entry[1] for entry in kinds.values())
    if abs(parts - total) > TOLERANCE * total:
        fail(f"the kinds add up to {mw(parts)} mW, not {mw(total)} mW")
    lines_b = [[kind, entry[0], mw(entry[1]), share(entry[1], total)] for kind, entry in kinds.items()]
    lines_b.append(["Total", "", mw(parts), share(parts, total)])

    # ------------------------------------------------------------ c: register classes
    classes = ["loading", "holding", "gated"] + sorted({value for value in register_class.values()} - {"loading", "holding", "gated"})
    by_class = {kind: [0, 0.0, 0.0] for kind in classes}
    by_unit = collections.defaultdict(lambda: {kind: [0, 0.0] for kind in classes})
    for name, kind in register_class.items():
        by_class[kind][0] += 1
        by_class[kind][1] += register_clock[name]
        by_class[kind][2] += power[name][4] - register_clock[name]
        owner = name_unit(name) or "top level"
        by_unit[owner][kind][0] += 1
        by_unit[owner][kind][1] += power[name][4]
    register_total = sum(power[name][4] for name in registers)
    if abs(sum(entry[1] + entry[2] for entry in by_class.values()) - register_total) > TOLERANCE * register_total:
        fail("the register classes do not add up to the register power")
    lines_c = [[kind, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[1] + entry[2]), share(entry[1] + entry[2], total)]
               for kind, entry in by_class.items()]
    lines_c.append(["Total", len(registers), mw(sum(entry[1] for entry in by_class.values())),
                    mw(sum(entry[2] for entry in by_class.values())), mw(register_total), share(register_total, total)])
    headers_unit = ["Unit"] + [f"{kind} (n, mW)" for kind in classes]
    lines_unit = [[owner] + [f"{entries[kind][0]}, {mw(entries[kind][1])}" if entries[kind][0] else "" for kind in classes]
                  for owner, entries in sorted(by_unit.items(), key=lambda item: -sum(entry[1] for entry in item[1].values()))]

    # clock cells by the class of the registers they reach
    reached = {}

    def classes_below(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        found = set()
        for net in outputs(name):
            for load, pin in loads[net]:
                if load in clock_cells:
                    found |= classes_below(load)
                elif load in registers and pin == "CLK":
                    found.add(register_class[load])
                elif instances[load][0].startswith("RM_"):
                    found.add("macros")
        reached[name] = found
        return found

    by_sinks = collections.defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        below = classes_below(name)
        label = next(iter(below)) + " only" if len(below) == 1 else "mixed" if below else "no sink"
        by_sinks[label][0] += 1
        by_sinks[label][1] += power[name][4]
    lines_sinks = [[label, entry[0], mw(entry[1]), share(entry[1], total)]
                   for label, entry in sorted(by_sinks.items(), key=lambda item: -item[1][1])]

    # ------------------------------------------------------------ d: register groups
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, kind in register_class.items():
        if kind not in ("loading", "holding"):
            continue
        entry = groups[register_group(name)]
        entry[0] += 1
        entry[1] += kind == "loading"
        entry[2] += activity.get(f"{name}.Q", (0.0, 0.0))[0] / (full_rate / 2)
        entry[3] += register_clock[name]
        entry[4] += power[name][4]
    lines_d = [[group, entry[0], entry[1], f"{100 * entry[2] / entry[0]:.2f}", mw(entry[3]), mw(entry[4] - entry[3]), mw(entry[4])]
               for group, entry in sorted(groups.items(), key=lambda item: -item[1][4])[:GROUPS_SHOWN]]

    # ------------------------------------------------------------ output
    checks = [
        f"sign-off total {mw(total)} mW, report {mw(reported)} mW, clock-pin run as is {mw(rerun)} mW",
        f"kinds add up to {mw(parts)} mW ({100 * (parts - total) / total:+.3f}%)",
        f"clock cells traced {len(clock_cells)}, registers clocked {len(register_domain)} of {len(registers)}, "
        f"clock nets into other pins {len(clock_into_logic)}",
        f"unnamed cells without a unit {sum(1 for name in unnamed if unit[name] is None)}",
    ]
    # The trace is checked against the activity: a traced buffer toggles as
    # its input does, and an untraced cell does not toggle at a clock's rate.
    unlike_input = 0
    for name in clock_cells:
        cell, pins = instances[name]
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            continue
        rates = [activity.get(f"{name}.{pin}", (-1.0,))[0] for pin in pins]
        if len(rates) != 2 or abs(rates[0] - rates[1]) > 0.01 * max(rates):
            unlike_input += 1
    at_clock_rate = []
    for name, (cell, pins) in instances.items():
        if name in clock_cells or name in registers or kind_of_cell(cell) != "cells":
            continue
        for pin in pins:
            toggles = activity.get(f"{name}.{pin}", (0.0,))[0]
            if directions.get(cell, {}).get(pin) == "output" and \
                    any(abs(toggles - rate) < 0.01 * rate for rate in clock_rate.values()):
                at_clock_rate.append(name)
    checks.append(f"traced clock buffers that do not toggle as their input {unlike_input}")
    checks.append(f"untraced cells at a clock's rate {len(at_clock_rate)} {' '.join(sorted(at_clock_rate)[:5])}")

    tables = [
        ("Power by unit", headers_a, lines_a),
        ("Power by kind", ["Kind", "Cells", "Total (mW)", "Share (%)"], lines_b),
        ("Registers by clock class", ["Class", "Registers", "Clock pin (mW)", "Data (mW)", "Total (mW)", "Share (%)"], lines_c),
        ("Register power by unit and clock class", headers_unit, lines_unit),
        ("Clock cells by the registers they reach", ["Reach", "Cells", "Total (mW)", "Share (%)"], lines_sinks),
        ("Free-running register groups", ["Group", "Registers", "Loading", "Q toggles (% of cycles)",
                                          "Clock pin (mW)", "Data (mW)", "Total (mW)"], lines_d),
    ]
    for title, headers, rows in tables:
        print(rst_table(title, headers, rows))
    for line in checks:
        print(f"check: {line}", file=sys.stderr)
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            for title, headers, rows in tables:
                handle.write(f"# {title}\n" + "\t".join(headers) + "\n")
                for row in rows:
                    handle.write("\t".join(str(value) for value in row) + "\n")
                handle.write("\n")


if __name__ == "__main__":
    main()
