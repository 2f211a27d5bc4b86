#!/usr/bin/env python3
# ============================================================================
# functional_patch.py : netlist patch between two synthesized netlists
# ============================================================================

import argparse
import hashlib
import re
import sys


class PatchError(Exception):
    pass


# ---------------------------------------------------------------- LEF pins
def read_pin_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise PatchError(f"cannot read {path}: {error}")
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = directions.setdefault(macro, {})
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                found = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = found.group(1) if found else "INPUT"
    if not directions:
        raise PatchError("no macros in the LEF files")
    return directions


# ---------------------------------------------------------------- netlist
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = set()
        try:
            text = open(path).read()
        except OSError as error:
            raise PatchError(f"cannot read {path}: {error}")
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_ports(statement)
                continue
            if words[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement + ";")
            if not match:
                raise PatchError(f"{path}: cannot read statement '{' '.join(words)[:80]}'")
            master, name, connections = match.groups()
            if "assign" in master or "1'b" in connections:
                raise PatchError(f"{path}: assignments and constants are not handled ({clean(name)})")
            if master not in directions:
                raise PatchError(f"{path}: no LEF view of {master}")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif clean(net):
                    pins[pin] = clean(net)
            if len(re.findall(r"\.\w+\(", connections)) != len(CONNECTION.findall(connections)):
                raise PatchError(f"{path}: cannot read the pins of {clean(name)}")
            self.cells[clean(name)] = (master, pins)
        if not self.cells:
            raise PatchError(f"{path}: no cells")

        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise PatchError(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def read_ports(self, statement):
        text = statement.split(None, 1)[1]
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = [clean(word) for word in (width.group(3) if width else text).split(",")]
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)


# ---------------------------------------------------------------- cell kinds
def is_boundary(master, name):
    # Registers, clock gates, pads, macros and cells placed by the RTL
    # itself keep their names in every netlist, so cones stop at them.
    if re.match(r"sg13g2_(s?df|dl|s?lgcp)", master):
        return True
    if not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
        return True
    return name.endswith(".u_cell")


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def family(master):
    return re.sub(r"_\d+$", "", master)


# ---------------------------------------------------------------- cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise PatchError(f"cannot read {path}: {error}")
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', cell):
                functions.setdefault(name, {})[pin] = function
    if not functions:
        raise PatchError("no cell functions in the Liberty files")
    return functions


def compile_function(text, pins):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for word in set(re.findall(r"[A-Za-z_]\w*", expression)):
        if word not in pins:
            raise PatchError(f"function '{text}' reads {word}, which is no input pin")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "ALL", expression)
    return compile(expression.strip(), text, "eval")


# ---------------------------------------------------------------- simulation
# Random words on every boundary output, drawn from the boundary's name, so
# that both netlists see the same values, and the combinational logic
# evaluated bit-parallel. Equal words on a net stand for equal logic.
WIDTH = 8192
ALL = (1 << WIDTH) - 1


def boundary_word(key):
    return int.from_bytes(hashlib.shake_128(key.encode()).digest(WIDTH // 8), "little")


class Simulation:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.words = {}
        self.compiled = {}

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.words[current] = boundary_word(f"port {current}") if current in self.netlist.ports else 0
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if is_boundary(master, name):
                self.words[current] = boundary_word(f"cell {name} {pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.words]
            if missing:
                if len(stack) > 200000:
                    raise PatchError(f"{self.netlist.path}: combinational loop at {current}")
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise PatchError(f"no function of {master} pin {pin}")
                self.compiled[key] = compile_function(function, inputs)
            values = {p: self.words[n] for p, n in inputs.items()}
            values["ALL"] = ALL
            self.words[current] = eval(self.compiled[key], {}, values) & ALL
            stack.pop()
        return self.words[net]


def informative(word):
    # Words that are nearly constant match too many unrelated nets.
    ones = bin(word).count("1")
    return WIDTH // 50 < ones < WIDTH - WIDTH // 50


# ---------------------------------------------------------------- patch
class Patch:
    def __init__(self, old, new, routed, directions, functions):
        self.old, self.new, self.routed = old, new, routed
        self.directions = directions
        self.old_words = Simulation(old, directions, functions)
        self.new_words = Simulation(new, directions, functions)
        self.cells = []
        self.cell_names = {}
        self.net_refs = {}
        self.sinks = []
        self.reused = 0
        self.net_count = 0
        self.old_by_word = {}
        for net in old.driver:
            word = self.old_words.net(net)
            if informative(word):
                self.old_by_word.setdefault(word, []).append(net)

    def input_pins(self, name):
        master, pins = self.new.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if self.directions[master][pin] != "OUTPUT"]

    # A reusable old net carries the same words and is driven by a gate that
    # the routed netlist still holds under its name, in the same family, on
    # the same output pin.
    def reusable(self, net):
        for candidate in self.old_by_word.get(self.new_words.net(net), []):
            name, pin = self.old.driver[candidate]
            master = self.old.cells[name][0]
            routed = self.routed.cells.get(name)
            if routed and family(routed[0]) == family(master) and pin in routed[1]:
                return f"drv {name} {pin}"
        return None

    def ref(self, net, sink_is_clock=False):
        if net in self.net_refs:
            return self.net_refs[net]
        driver = self.new.driver.get(net)
        if driver is None:
            if net in self.new.ports:
                raise PatchError(f"core logic on port {net} without its pad")
            raise PatchError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        master = self.new.cells[name][0]
        if is_boundary(master, name):
            if name in self.old.cells:
                reference = f"{'clock' if sink_is_clock else 'drv'} {name} {pin}"
            else:
                reference = f"new {name} {pin}"
        elif is_tie(master):
            reference = "tie " + ("hi" if master == "sg13g2_tiehi" else "lo")
        else:
            reference = None if sink_is_clock else self.reusable(net)
            if reference:
                self.reused += 1
            else:
                reference = self.copy_gate(name, pin)
        if not reference.startswith("tie"):
            self.net_refs[net] = reference
        return reference

    def copy_gate(self, name, out_pin):
        if name not in self.cell_names:
            copy = f"eco_cell_{len(self.cells)}"
            self.cell_names[name] = copy
            master, pins = self.new.cells[name]
            entry = {"name": copy, "master": master, "source": name, "pins": {}}
            self.cells.append(entry)
            for pin, net in pins.items():
                if self.directions[master][pin] == "OUTPUT":
                    self.net_count += 1
                    entry["pins"][pin] = f"net eco_net_{self.net_count}"
                    self.net_refs[net] = entry["pins"][pin]
            for pin, net in self.input_pins(name):
                entry["pins"][pin] = self.ref(net)
        copy = self.cell_names[name]
        entry = next(cell for cell in self.cells if cell["name"] == copy)
        return entry["pins"][out_pin]

    def build(self):
        changed = []
        for name, (master, pins) in sorted(self.new.cells.items()):
            if not is_boundary(master, name):
                continue
            if name not in self.old.cells:
                old_master = None
            else:
                old_master, old_pins = self.old.cells[name]
                if family(old_master) != family(master):
                    raise PatchError(f"{name} changed from {old_master} to {master}")
            for pin, net in self.input_pins(name):
                if old_master is not None:
                    old_net = old_pins.get(pin)
                    if old_net is not None and self.old_words.net(old_net) == self.new_words.net(net):
                        continue
                changed.append((name, pin, net, old_master is None))
        for name in self.old.cells:
            master = self.old.cells[name][0]
            if is_boundary(master, name) and name not in self.new.cells:
                raise PatchError(f"{name} is in the start netlist only; removing registers is not handled")

        self.new_registers = sorted({name for name, pin, net, new in changed if new})
        for name, pin, net, new in changed:
            is_clock = pin == "CLK" and re.match(r"sg13g2_s?df", self.new.cells[name][0])
            self.sinks.append((name, pin, self.ref(net, bool(is_clock)), new))
        return changed

    # ------------------------------------------------------------ output
    def write_tcl(self, path, sources):
        with open(path, "w") as out:
            out.write("# Generated by scripts/functional_patch.py from\n")
            for source in sources:
                out.write(f"#   {source}\n")
            out.write("# Do not edit: run make again.\n\n")
            out.write("set patch_registers {\n")
            for name in self.new_registers:
                out.write(f"  {{{name}}} {self.new.cells[name][0]}\n")
            out.write("}\n\nset patch_cells {\n")
            for cell in self.cells:
                pins = " ".join(f"{pin} {{{ref}}}" for pin, ref in sorted(cell["pins"].items()))
                out.write(f"  {{{cell['name']} {cell['master']} {{{cell['source']}}} {{{pins}}}}}\n")
            out.write("}\n\nset patch_sinks {\n")
            for name, pin, ref, new in self.sinks:
                out.write(f"  {{{{{name}}} {pin} {{{ref}}} {int(new)}}}\n")
            out.write("}\n")

    def write_report(self, path, changed):
        masters = {}
        for cell in self.cells:
            masters[cell["master"]] = masters.get(cell["master"], 0) + 1
        existing = sorted({name for name, pin, net, new in changed if not new})
        with open(path, "w") as out:
            out.write(f"new registers        {len(self.new_registers)}\n")
            out.write(f"changed registers    {len(existing)}\n")
            out.write(f"changed pins         {len(changed)}\n")
            out.write(f"gates copied         {len(self.cells)}\n")
            out.write(f"old nets reused      {self.reused}\n\n")
            for master, count in sorted(masters.items()):
                out.write(f"  {master:20s} {count}\n")
            out.write("\n")
            for name in self.new_registers:
                out.write(f"new      {name}\n")
            for name in existing:
                pins = [pin for n, pin, net, new in changed if n == name]
                out.write(f"changed  {name} {' '.join(pins)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        directions = read_pin_directions(args.lef)
        old = Netlist(args.start, directions)
        new = Netlist(args.new, directions)
        routed = Netlist(args.routed, directions)
        functions = read_functions(args.liberty)
        patch = Patch(old, new, routed, directions, functions)
        changed = patch.build()
        if not changed:
            raise PatchError("the two netlists have the same registers and cones")
        patch.write_tcl(args.tcl, [args.start, args.new, args.routed])
        patch.write_report(args.report, changed)
    except PatchError as error:
        print(f"functional_patch: {error}", file=sys.stderr)
        return 1
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
