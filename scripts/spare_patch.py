#!/usr/bin/env python3
# ============================================================================
# spare_patch.py : netlist patch mapped onto spare cells
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import functional_patch as comparison  # noqa: E402

PatchError = comparison.PatchError


class ReachError(PatchError):
    def __init__(self, master, message, gate=None):
        super().__init__(message)
        self.master = master
        self.gate = gate

# Spare types by master, as the base's spare clusters name them.
SPARE_TYPES = {
    "sg13g2_sdfrbpq_1": "flop",
    "sg13g2_slgcp_1":   "gate",
    "sg13g2_inv_1":     "inv",
    "sg13g2_nand2_1":   "nand2",
    "sg13g2_nor2_1":    "nor2",
    "sg13g2_a21oi_1":   "a21oi",
    "sg13g2_o21ai_1":   "o21ai",
    "sg13g2_a22oi_1":   "a22oi",
    "sg13g2_and2_1":    "and2",
    "sg13g2_xor2_1":    "xor2",
    "sg13g2_xnor2_1":   "xnor2",
    "sg13g2_mux2_1":    "mux2",
    "sg13g2_buf_2":     "buf",
}
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
ANTENNA_MASTER = "sg13g2_antennanp"


def check_file(path):
    if not os.path.isfile(path):
        raise PatchError(f"cannot run: no file {path}")


# ---------------------------------------------------------------- comparison
# The routed netlist of the base is compared with the netlist of the
# changed RTL by the functional ECO's random simulation. Delay cells of
# hold repair are buffers here, not latches.
def is_boundary(master, name):
    if master.startswith("sg13g2_dlygate"):
        return False
    return BOUNDARY(master, name)


BOUNDARY = comparison.is_boundary
comparison.is_boundary = is_boundary
ALL = comparison.ALL
WIDTH = comparison.WIDTH
EVEN_WORD = comparison.boundary_word


# Half of the words are drawn evenly, as in the functional ECO. A quarter
# are mostly 0 and a quarter mostly 1, one bit in eight otherwise, so that
# wide AND and OR terms such as idle flags and state decodes also take
# both values. A way whose asks miss a rare case is still refused by the
# proof, but fewer ways are found in vain.
def boundary_word(key):
    draws = [EVEN_WORD(f"{key} {index}") for index in range(4)]
    half, quarter = WIDTH // 2, WIDTH // 4
    low = draws[1] & draws[2] & draws[3]
    high = draws[1] | draws[2] | draws[3]
    even = draws[0] & ((1 << half) - 1)
    sparse = low & (((1 << quarter) - 1) << half)
    dense = high & (((1 << quarter) - 1) << (half + quarter))
    return even | sparse | dense


comparison.boundary_word = boundary_word


# A register of the changed RTL that the base lacks is mapped onto a spare
# flop (sg13g2_sdfrbpq_1), which has the same function with scan and reset.
REGISTER = re.compile(r"sg13g2_s?dfrbpq_\d+$")


def is_spare_name(name):
    return re.match(r"spare_c\d+_r\d+_", name) is not None


class Netlists:
    def __init__(self, routed, new, directions, functions):
        self.routed, self.new = routed, new
        self.directions = directions
        self.functions = functions
        self.routed_words = comparison.Simulation(routed, directions, functions)
        self.new_words = comparison.Simulation(new, directions, functions)
        self.compiled = {}
        self.new_registers = {}

    # Routed nets by their words, for reuse, built once.
    def routed_by_word(self):
        if not hasattr(self, "by_word"):
            self.by_word = {}
            for net, (name, pin) in sorted(self.routed.driver.items()):
                master = self.routed.cells[name][0]
                if is_spare_name(name) or master == ANTENNA_MASTER:
                    continue
                word = self.routed_words.net(net)
                if comparison.informative(word):
                    self.by_word.setdefault(word, []).append((name, pin, net))
        return self.by_word

    def outputs(self, netlist, name):
        master, pins = netlist.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master][pin] == "OUTPUT"]

    def inputs(self, netlist, name):
        master, pins = netlist.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.directions[master][pin] != "OUTPUT"]

    # Input pins of boundary cells whose words differ, and registers that
    # only one netlist holds.
    def changed_pins(self):
        changed = []
        for name, (master, pins) in sorted(self.new.cells.items()):
            if not is_boundary(master, name):
                continue
            if name not in self.routed.cells:
                if not REGISTER.match(master):
                    raise PatchError(f"{name} ({master}) is new, and only a register with an "
                                     "asynchronous reset can take a spare flop")
                self.new_registers[name] = master
                changed.append((name, "D"))
                continue
            routed_pins = self.routed.cells[name][1]
            for pin, net in self.inputs(self.new, name):
                old = routed_pins.get(pin)
                old_word = self.routed_words.net(old) if old else 0
                if old_word != self.new_words.net(net):
                    changed.append((name, pin))
        for name, (master, pins) in self.routed.cells.items():
            if is_boundary(master, name) and not is_spare_name(name) and name not in self.new.cells \
                    and master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad"):
                raise PatchError(f"{name} is in the base layout only; removing registers is not handled")
        return changed

    # Combinational gates of the routed netlist between a net and the
    # boundary pins that it reaches, in an order that evaluates each after
    # its inputs.
    def fanout(self, net):
        gates, sinks, seen = [], [], set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.routed.loads.get(current, []):
                master = self.routed.cells[name][0]
                if is_boundary(master, name):
                    sinks.append((name, pin))
                elif name not in seen:
                    seen.add(name)
                    gates.append(name)
                    stack.extend(out for _, out in self.outputs(self.routed, name))
        order, placed = [], set()
        produced = {out for name in gates for _, out in self.outputs(self.routed, name)}
        pending = list(gates)
        while pending:
            rest = []
            for name in pending:
                if all(n not in produced or n in placed or n == net for _, n in self.inputs(self.routed, name)):
                    order.append(name)
                    placed.update(out for _, out in self.outputs(self.routed, name))
                else:
                    rest.append(name)
            if len(rest) == len(pending):
                raise PatchError(f"combinational loop in the fanout of {net}")
            pending = rest
        return order, sinks

    def evaluate(self, name, values):
        master, pins = self.routed.cells[name]
        results = {}
        inputs = dict(self.inputs(self.routed, name))
        for pin, net in self.outputs(self.routed, name):
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = comparison.compile_function(self.functions[master][pin], inputs)
            words = {p: values.get(n, self.routed_words.net(n)) if n else 0 for p, n in inputs.items()}
            words["ALL"] = ALL
            results[net] = eval(self.compiled[key], {}, words) & ALL
        return results

    # The sinks' words with the net held at 0 and at 1.
    def forced(self, net, order, sinks):
        results = []
        for value in (0, ALL):
            values = {net: value}
            for name in order:
                values.update(self.evaluate(name, values))
            results.append({(name, pin): values.get(self.routed.cells[name][1][pin],
                                                    self.routed_words.net(self.routed.cells[name][1][pin]))
                            for name, pin in sinks})
        return results

    def target(self, name, pin):
        net = self.new.cells[name][1].get(pin)
        return self.new_words.net(net) if net else 0

    # Combinational nets of the new netlist behind the given boundary pins.
    def new_fanin(self, pins):
        nets, stack = set(), [self.new.cells[name][1].get(pin) for name, pin in pins]
        while stack:
            net = stack.pop()
            if net is None or net in nets or net not in self.new.driver:
                continue
            cell = self.new.driver[net][0]
            master = self.new.cells[cell][0]
            if is_boundary(master, cell) or comparison.is_tie(master):
                continue
            nets.add(net)
            stack.extend(n for _, n in self.inputs(self.new, cell) if n)
        return sorted(nets)

    # Combinational nets behind the given boundary pins, up to the
    # boundary, with the pins that each reaches.
    def fanin(self, pins):
        nets = {}
        for name, pin in pins:
            start = self.routed.cells[name][1].get(pin)
            stack = [start] if start else []
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                nets.setdefault(net, set()).add((name, pin))
                driver = self.routed.driver.get(net)
                if driver is None:
                    continue
                cell, _ = driver
                master = self.routed.cells[cell][0]
                if is_boundary(master, cell) or comparison.is_tie(master) or is_spare_name(cell):
                    continue
                stack.extend(n for _, n in self.inputs(self.routed, cell) if n)
        return nets


# ---------------------------------------------------------------- rectification
# A net of the routed netlist that, driven by a new function, gives every
# changed pin behind it its new words and leaves every other pin that it
# reaches as it was. Each random pattern asks it for 0, for 1, or for
# either. The new function is a net of the new netlist that agrees with
# those asks, or its complement.
class Rectification:
    def __init__(self, netlists):
        self.netlists = netlists

    def candidate(self, net, changed):
        order, sinks = self.netlists.fanout(net)
        if not set(changed) <= set(sinks):
            return None
        low, high = self.netlists.forced(net, order, sinks)
        fits_low, fits_high = ALL, ALL
        for sink in sinks:
            target = self.netlists.target(*sink)
            fits_low &= ~(low[sink] ^ target) & ALL
            fits_high &= ~(high[sink] ^ target) & ALL
        if fits_low | fits_high != ALL:
            return None
        must_high = fits_high & ~fits_low & ALL
        must_low = fits_low & ~fits_high & ALL
        return must_low, must_high, len(sinks)

    def implementations(self, must_low, must_high):
        found = []
        care = must_low | must_high
        for net in self.netlists.new.driver:
            word = self.netlists.new_words.net(net)
            if word & care == must_high:
                found.append((net, False))
            elif ~word & care & ALL == must_high:
                found.append((net, True))
        return found

    # Two-input joins of a new net and a routed net that agree with the
    # asks, for a change whose new terms no single net of the new netlist
    # carries apart from logic that the base already has.
    def pairs(self, must_low, must_high, new_nets, routed_nets):
        def polarities(words):
            for name, word in words:
                yield name, False, word
                yield name, True, ~word & ALL
        news = [(net, self.netlists.new_words.net(net)) for net in new_nets]
        routeds = [(net, self.netlists.routed_words.net(net)) for net in routed_nets]
        found = []
        wide = [(n, i, w) for n, i, w in polarities(news) if w & must_high == must_high]
        for r, j, v in polarities(routeds):
            if v & must_high != must_high:
                continue
            for n, i, w in wide:
                if w & v & must_low == 0:
                    found.append((n, i, "&", r, j))
        narrow = [(n, i, w) for n, i, w in polarities(news) if w & must_low == 0]
        for r, j, v in polarities(routeds):
            if v & must_low:
                continue
            for n, i, w in narrow:
                if (w | v) & must_high == must_high:
                    found.append((n, i, "|", r, j))
        return found


# ---------------------------------------------------------------- proof
# The routed cones behind the changed pins and every other pin that a
# mended net reaches, with the patch in place, against the new netlist's
# cones, both from the boundary. Synthesis reduces the miter to a constant
# 0 where the two sides are equal for every input.
class Miter:
    def __init__(self, netlists):
        self.netlists = netlists
        self.inputs = {}
        self.lines = []
        self.names = {}

    def boundary(self, key):
        return self.inputs.setdefault(key, f"b{len(self.inputs)}")

    def expression(self, netlist, tag, net, substitute):
        key = (tag, net)
        if key in self.names:
            return self.names[key]
        if net in substitute:
            return substitute[net]
        driver = netlist.driver.get(net)
        if driver is None:
            name = self.boundary(f"port {net}") if net in netlist.ports else "1'b0"
            self.names[key] = name
            return name
        cell, pin = driver
        master, pins = netlist.cells[cell]
        if is_boundary(master, cell):
            name = self.boundary(f"cell {cell} {pin}")
        elif comparison.is_tie(master):
            name = "1'b1" if master == "sg13g2_tiehi" else "1'b0"
        else:
            name = f"{tag}{len(self.names)}"
            self.names[key] = name
            signals = {}
            for input_pin, input_net in self.netlists.inputs(netlist, cell):
                signals[input_pin] = self.expression(netlist, tag, input_net, substitute) if input_net else "1'b0"
            function = self.netlists.functions[master][pin]
            self.lines.append(f"  wire {name} = {verilog_expression(function, signals)};")
        self.names[key] = name
        return name

    def write(self, path, pairs):
        with open(path, "w") as out:
            ports = list(self.inputs.values()) + ["diff"]
            out.write(f"module spare_miter ({', '.join(ports)});\n")
            for name in self.inputs.values():
                out.write(f"  input {name};\n")
            out.write("  output diff;\n")
            out.write("\n".join(self.lines) + "\n")
            terms = " | ".join(f"({left} ^ {right})" for left, right in pairs) or "1'b0"
            out.write(f"  assign diff = {terms};\nendmodule\n")


proofs = {"count": 0}


def prove(netlists, points, pins, reuse, prover, work, also_checked=()):
    proofs["count"] += 1
    miter = Miter(netlists)
    forbidden = set()
    for point in points:
        forbidden |= fanout_nets(netlists, point[0])
    cone = Cone(netlists, forbidden, reuse)
    substitute = {}
    checked = set(pins) | set(also_checked)
    for net, implementation, inverted, reached, form in points:
        value = implement(cone, implementation)
        substitute[net] = (net, value, inverted, form)
        checked |= set(netlists.fanout(net)[1])
    values = {pin: cone.signal(netlists.new.cells[pin[0]][1][pin[1]]) for pin in pins}

    # Cone signals get names of their own, and its inputs are the routed
    # nets that it reads.
    rename = lambda text: re.sub(r"\b([ino]\d+)\b", r"p_\1", text)
    for reference, name in cone.inputs.items():
        kind, cell, pin = reference.split()
        if kind == "reg":
            miter.lines.append(f"  wire p_{name} = {miter.boundary(f'cell {cell} {pin}')};")
            continue
        net = netlists.routed.cells[cell][1][pin]
        miter.lines.append(f"  wire p_{name} = {miter.expression(netlists.routed, 'r', net, {})};")
    for name in sorted(set(cone.wires.values()), key=lambda word: int(word[1:])):
        miter.lines.append(f"  wire p_{name};")
    miter.lines += [rename(line) for line in cone.lines]
    operators = {"or": "|", "and": "&", "xor": "^"}
    patched = {}
    for net, (_, value, inverted, form) in substitute.items():
        new_value = f"{'~' if inverted else ''}{rename(value)}"
        if form:
            old = miter.expression(netlists.routed, "r", net, {})
            new_value = f"{old} {operators[form]} {new_value}"
        patched[net] = f"x{len(patched)}"
        miter.lines.append(f"  wire {patched[net]} = {new_value};")
    pairs = []
    for cell, pin in sorted(checked):
        target = netlists.new.cells[cell][1].get(pin)
        right = miter.expression(netlists.new, "n", target, {}) if target else "1'b0"
        if (cell, pin) in values:
            left = rename(values[(cell, pin)])
        else:
            net = netlists.routed.cells[cell][1].get(pin)
            left = miter.expression(netlists.routed, "s", net, patched) if net else "1'b0"
        pairs.append((left, right))
    path = os.path.join(work, f"miter_{proofs['count']}.v")
    result = os.path.join(work, f"miter_{proofs['count']}_built.v")
    miter.write(path, pairs)
    status = subprocess.run(f"{prover} {shlex.quote(path)} {shlex.quote(result)}", shell=True,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    if status != 0 or not os.path.isfile(result):
        return False
    return output_is_zero(result)


def output_is_zero(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    if re.search(r"assign\s+diff\s*=\s*1'b0\s*;", text):
        return True
    drivers = {}
    for master, body in re.findall(r"(sg13g2_\w+)\s+\S+\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body))
        output = pins.get("X") or pins.get("Y") or pins.get("L_LO") or pins.get("L_HI")
        drivers[output] = (master, pins)
    net = "diff"
    for _ in range(64):
        master, pins = drivers.get(net, (None, {}))
        if master == "sg13g2_tielo":
            return True
        if master is None or not master.startswith("sg13g2_buf"):
            return False
        net = pins.get("A")
    return False


# ---------------------------------------------------------------- patch cone
# Gates of the new netlist copied behind a net, as expressions. A net whose
# words a routed net carries, or carries inverted, is read from the layout,
# unless that routed net lies behind a net that the patch drives anew.
class Cone:
    def __init__(self, netlists, forbidden, reuse=True):
        self.netlists = netlists
        self.forbidden = forbidden
        self.reuse = reuse
        self.by_word = netlists.routed_by_word()
        self.inputs = {}
        self.wires = {}
        self.lines = []
        self.copied = {}

    def reusable(self, word):
        if not self.reuse:
            return None
        for name, pin, net in self.by_word.get(word, []):
            if net not in self.forbidden:
                return f"drv {name} {pin}"
        return None

    def input(self, reference):
        return self.inputs.setdefault(reference, f"i{len(self.inputs)}")

    def signal(self, net):
        netlists = self.netlists
        if net in self.copied:
            return self.copied[net]
        driver = netlists.new.driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        master = netlists.new.cells[name][0]
        if name in netlists.new_registers:
            result = self.input(f"reg {name} {pin}")
        elif is_boundary(master, name):
            routed_pin = netlists.routed.cells[name][1].get(pin)
            if routed_pin is None or routed_pin in self.forbidden:
                raise PatchError(f"{name} pin {pin} has no usable net in the routed netlist")
            result = self.input(f"drv {name} {pin}")
        elif comparison.is_tie(master):
            result = "1'b1" if master == "sg13g2_tiehi" else "1'b0"
        else:
            word = netlists.new_words.net(net)
            reference = self.reusable(word)
            inverted = self.reusable(~word & ALL) if reference is None else None
            if reference:
                result = self.input(reference)
            elif inverted:
                result = f"n{len(self.wires)}"
                self.wires[net] = result
                self.lines.append(f"  assign {result} = ~{self.input(inverted)};")
            else:
                result = self.copy(name, net)
        self.copied[net] = result
        return result

    def copy(self, name, net):
        master, pins = self.netlists.new.cells[name]
        wire = self.wires.setdefault(net, f"n{len(self.wires)}")
        self.copied[net] = wire
        names = {pin: self.signal(input_net) for pin, input_net in self.netlists.inputs(self.netlists.new, name)}
        for pin, output in self.netlists.outputs(self.netlists.new, name):
            function = self.netlists.functions.get(master, {}).get(pin)
            if function is None:
                raise PatchError(f"no function of {master} pin {pin}")
            target = self.wires.setdefault(output, f"n{len(self.wires)}")
            self.copied[output] = target
            self.lines.append(f"  assign {target} = {verilog_expression(function, names)};  // {name} {master}")
        return wire

    def gate_count(self):
        return sum(1 for line in self.lines if "//" in line)


# The Verilog of a way's new function: a net of the new netlist, or that
# net joined with a routed net.
def implement(cone, implementation):
    if isinstance(implementation, str):
        return cone.signal(implementation)
    net, inverted, operator, routed, routed_inverted = implementation
    name, pin = cone.netlists.routed.driver[routed]
    other = cone.input(f"drv {name} {pin}")
    return f"({'~' if inverted else ''}{cone.signal(net)} {operator} {'~' if routed_inverted else ''}{other})"


def verilog_expression(function, signals):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"[A-Za-z_]\w*", lambda word: signals[word.group(0)], text)


def fanout_nets(netlists, net):
    order, sinks = netlists.fanout(net)
    nets = {net}
    for name in order:
        nets.update(out for _, out in netlists.outputs(netlists.routed, name))
    return nets


# Changed pins fall into groups whose cones share no net, and each group
# is mended at one net where that copies fewer gates than mending its
# pins one by one.
def plan_cone(netlists, report, prover, work, prove_limit=12):
    changed = netlists.changed_pins()
    if not changed:
        raise PatchError("the two netlists have the same registers and cones")

    # The D pin of a new register is copied from the new netlist onto the
    # spare flop that takes the register, and proved as any other pin.
    register_pins = [(name, pin) for name, pin in changed if name in netlists.new_registers]
    sinks = []
    if register_pins:
        reuse = prove(netlists, [], register_pins, True, prover, work)
        if not reuse and not prove(netlists, [], register_pins, False, prover, work):
            raise PatchError(f"the inputs of {' '.join(name for name, pin in register_pins)} are not proved")
        sinks.extend((name, pin, reuse) for name, pin in register_pins)
        report.append(f"{len(register_pins)} new registers: D copied pin by pin"
                      + ("" if reuse else ", without reused nets"))
    changed_in_base = [pin for pin in changed if pin not in register_pins]
    fanin = netlists.fanin(changed_in_base)
    groups = []
    for pin in changed_in_base:
        members = {pin}
        for net, pins in fanin.items():
            if pin in pins:
                members |= pins
        merged = [group for group in groups if group & members]
        for group in merged:
            groups.remove(group)
            members |= group
        groups.append(members)

    rectify = Rectification(netlists)
    points = []
    for group in sorted(groups, key=lambda members: sorted(members)):
        pins = sorted(group)
        options, tried = mend_options(netlists, rectify, fanin, pins)

        # The random words choose; a proof decides. The cheapest way that
        # is proved is taken, and the pins are copied one by one where none
        # is, from the boundary without reused nets at the last.
        chosen = None
        for cost, net, implementation, inverted, reached, form in sorted(options, key=lambda item: item[:2])[:prove_limit]:
            point = (net, implementation, inverted, reached, form)
            if prove(netlists, [point], [], True, prover, work):
                chosen = ("net", cost, [point])
                break

        # Pins whose cones share only logic that the change leaves alone,
        # such as a bus decode, can each be mended at a net of their own.
        # The cheapest way of each pin is proved together with the others,
        # and where that fails, without each pin's way in turn, since a pin
        # behind two mended nets needs no way of its own. Every pin of the
        # group is checked in each proof, mended or not.
        if chosen is None and len(pins) > 1:
            own = {}
            for pin in pins:
                pin_options, pin_tried = mend_options(netlists, rectify, fanin, [pin])
                tried += pin_tried
                if pin_options:
                    cost, net, implementation, inverted, reached, form = min(pin_options, key=lambda item: item[:2])
                    own[pin] = (cost, (net, implementation, inverted, reached, form))
            trials = [sorted(own)] + [[other for other in sorted(own) if other != pin] for pin in sorted(own)]
            for trial in trials:
                trial_points = list({own[pin][1][0]: own[pin][1] for pin in trial}.values())
                if trial_points and prove(netlists, trial_points, [], True, prover, work, pins):
                    chosen = ("net", sum(own[pin][0] for pin in trial), trial_points)
                    break

        fallback = Cone(netlists, set())
        for name, pin in pins:
            fallback.signal(netlists.new.cells[name][1][pin])
        if chosen is None or fallback.gate_count() < chosen[1]:
            if prove(netlists, [], pins, True, prover, work):
                chosen = ("pins", fallback.gate_count(), True)
            elif chosen is None:
                chosen = ("pins", None, False)
        if chosen[0] == "pins":
            sinks.extend((name, pin, chosen[2]) for name, pin in pins)
            way = "pin by pin" + ("" if chosen[2] else ", without reused nets")
        else:
            points.extend(chosen[2])
            way = ", ".join(f"{'behind' if form else 'at'} net {net}" + (f" ({form})" if form else "")
                            for net, implementation, inverted, reached, form in chosen[2])
        report.append(f"group of {len(pins)} changed pins: {tried} nets tried, {len(options)} ways found, "
                      f"{proofs['count']} proofs run, mended {way}")
    return changed, points, sinks


# Ways to mend a group of changed pins at one net that every pin reads:
# the net itself or a gate behind it, each with its cost in gates.
def mend_options(netlists, rectify, fanin, pins):
    options = []
    new_nets = netlists.new_fanin(pins)
    candidates = [net for net, reached in fanin.items() if set(pins) <= reached
                  and net in netlists.routed.driver]
    tried = 0
    for net in sorted(candidates):
        name, pin = netlists.routed.driver[net]
        master = netlists.routed.cells[name][0]
        if is_boundary(master, name) or comparison.is_tie(master) or is_spare_name(name):
            continue
        asks = rectify.candidate(net, pins)
        tried += 1
        if asks is None:
            continue
        must_low, must_high, reached = asks
        forbidden = fanout_nets(netlists, net)
        forms = [(None, must_low, must_high)]
        forms += insertion_asks(netlists.routed_words.net(net), must_low, must_high)
        routed_nets = [other for other in fanin if other not in forbidden and other in netlists.routed.driver
                       and not is_spare_name(netlists.routed.driver[other][0])]
        for form, low, high in forms:
            ways = [(implementation, inverted, 0) for implementation, inverted
                    in rectify.implementations(low, high)[:50]]
            ways += [(pair, False, 1) for pair in rectify.pairs(low, high, new_nets, routed_nets)[:200]]
            for implementation, inverted, joins in ways:
                cone = Cone(netlists, forbidden)
                try:
                    implement(cone, implementation)
                except PatchError:
                    continue
                cost = cone.gate_count() + joins + (1 if inverted else 0) + (1 if form else 0)
                options.append((cost, net, implementation, inverted, reached, form))
    return options, tried


# A net can also keep its driver and take one gate behind it, which joins
# the old words with a new net: OR where the change only adds ones, AND
# where it only takes ones away, XOR anywhere. The asks on the new net
# follow from those on the mended one.
def insertion_asks(word, must_low, must_high):
    asks = []
    if must_low & word == 0:
        asks.append(("or", must_low, must_high & ~word & ALL))
    if must_high & ~word & ALL == 0:
        asks.append(("and", must_low & word, must_high))
    asks.append(("xor", (must_low & ~word | must_high & word) & ALL, (must_low & word | must_high & ~word) & ALL))
    return asks


def write_cone(netlists, changed, points, sinks, path, data_path):
    forbidden = set()
    for net, implementation, inverted, reached, form in points:
        forbidden |= fanout_nets(netlists, net)
    cone = Cone(netlists, forbidden, all(reuse for name, pin, reuse in sinks))
    outputs, sink_list, redrives = [], [], []
    operators = {"or": "|", "and": "&", "xor": "^"}
    for net, implementation, inverted, reached, form in points:
        name, pin = netlists.routed.driver[net]
        port = f"o{len(outputs)}"
        value = f"{'~' if inverted else ''}{implement(cone, implementation)}"
        if form is None:
            outputs.append((port, f"drv {name} {pin}"))
            cone.lines.append(f"  assign {port} = {value};")
            redrives.append([name, pin, port, reached])
            continue
        old = cone.input(f"drv {name} {pin}")
        outputs.append((port, f"loads of {name} {pin}"))
        cone.lines.append(f"  assign {port} = {old} {operators[form]} {value};")
        for load, load_pin in netlists.routed.loads.get(net, []):
            sink_list.append([load, load_pin, "port", port])
    by_signal = {}
    for name, pin, reuse in sinks:
        value = cone.signal(netlists.new.cells[name][1][pin])
        if value.startswith("i"):
            reference = next(ref for ref, word in cone.inputs.items() if word == value)
            sink_list.append([name, pin, "ref", reference])
            continue
        if value not in by_signal:
            port = f"o{len(outputs)}"
            by_signal[value] = port
            outputs.append((port, f"sink {name} {pin}"))
            cone.lines.append(f"  assign {port} = {value};")
        sink_list.append([name, pin, "port", by_signal[value]])

    registers = {}
    for name, master in sorted(netlists.new_registers.items()):
        registers[name] = new_register(netlists, name, master, forbidden)

    inputs = sorted(cone.inputs.items(), key=lambda item: int(item[1][1:]))
    ports = [name for _, name in inputs] + [port for port, _ in outputs]
    with open(path, "w") as out:
        out.write("// Generated by scripts/spare_patch.py: the gates of the netlist patch as\n")
        out.write("// expressions, for synthesis onto the spare types.\n")
        out.write(f"module spare_cone ({', '.join(ports)});\n")
        for reference, name in inputs:
            out.write(f"  input  {name};  // {reference}\n")
        for port, reference in outputs:
            out.write(f"  output {port};  // {reference}\n")
        for name in sorted(set(cone.wires.values()), key=lambda word: int(word[1:])):
            out.write(f"  wire   {name};\n")
        out.write("\n".join(cone.lines) + "\n")
        out.write("endmodule\n")

    data = {"inputs": {name: reference for reference, name in cone.inputs.items()},
            "outputs": dict(outputs), "sinks": sink_list, "redrives": redrives,
            "gates": cone.gate_count(), "changed": [list(pin) for pin in changed], "registers": registers}
    with open(data_path, "w") as out:
        json.dump(data, out, indent=1)
    return data


# A new register's clock and reset, as the cells that drive them in the new
# netlist, which the base has under the same names, and the start nets and
# registers that its D reads, by which its spare flop is chosen.
def new_register(netlists, name, master, forbidden):
    pins = netlists.new.cells[name][1]
    roots = {}
    for pin in ("CLK", "RESET_B"):
        driver = netlists.new.driver.get(pins.get(pin))
        if driver is None or driver[0] not in netlists.routed.cells:
            raise PatchError(f"the {pin} net of new register {name} has no driver that the base holds")
        roots[pin] = f"drv {driver[0]} {driver[1]}"
    sources = Cone(netlists, forbidden)
    sources.signal(pins["D"])
    return {"master": master, "clock": roots["CLK"], "reset": roots["RESET_B"],
            "sources": sorted(reference for reference in sources.inputs if not reference.startswith("reg "))}


# ---------------------------------------------------------------- mapped cone
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_mapped(path, directions):
    check_file(path)
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells, assigns = [], {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "wire"):
            continue
        if words[0] == "assign":
            target, value = (part.strip() for part in statement.split(None, 1)[1].split("=", 1))
            assigns[target] = value
            continue
        match = CELL.match(statement)
        if not match:
            raise PatchError(f"{path}: cannot read statement '{' '.join(words)[:80]}'")
        master, name, body = match.groups()
        if SPARE_TYPES.get(master) in (None, "flop", "gate"):
            raise PatchError(f"{path}: {master} is no combinational spare type")
        pins = dict(PIN.findall(body))
        for pin in pins:
            if pin not in directions[master]:
                raise PatchError(f"{path}: {master} has no pin {pin}")
        cells.append({"name": name, "master": master, "pins": pins})
    if "endmodule" not in text:
        raise PatchError(f"{path}: the module has no end")
    return cells, assigns


# ---------------------------------------------------------------- layout
def read_def_cells(path, sizes):
    check_file(path)
    text = open(path).read()
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end], re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = (master, int(x) / unit + width / 2, int(y) / unit + height / 2)
    if not cells:
        raise PatchError(f"{path}: no placed components")
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        check_file(path)
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                               open(path).read(), re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_spares(path):
    check_file(path)
    spares = {}
    with open(path) as handle:
        header = handle.readline().lstrip("#").split()
        if header[:4] != ["name", "master", "x_um", "y_um"]:
            raise PatchError(f"{path}: header is not 'name master x_um y_um'")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 4:
                raise PatchError(f"{path}:{number}: unparsed line")
            spares[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return spares


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ---------------------------------------------------------------- wire lengths
# No signal wire crosses a macro on the layers of a change, so a wire
# between two places runs round every macro between them. Lengths are
# taken on a grid with the macros blocked, from each spare's place, and
# are never shorter than x plus y.
class RouteMap:
    STEP = 10.0

    def __init__(self, die, blocks):
        self.columns = int(die[0] / self.STEP) + 1
        self.rows = int(die[1] / self.STEP) + 1
        self.blocked = bytearray(self.columns * self.rows)
        for x0, y0, x1, y1 in blocks:
            for column in range(max(0, int(x0 / self.STEP)), min(self.columns, int(x1 / self.STEP) + 1)):
                for row in range(max(0, int(y0 / self.STEP)), min(self.rows, int(y1 / self.STEP) + 1)):
                    x, y = (column + 0.5) * self.STEP, (row + 0.5) * self.STEP
                    if x0 < x < x1 and y0 < y < y1:
                        self.blocked[row * self.columns + column] = 1
        self.maps = {}

    def cell(self, point):
        column = min(self.columns - 1, max(0, int(point[0] / self.STEP)))
        row = min(self.rows - 1, max(0, int(point[1] / self.STEP)))
        for reach in range(5):
            for dc in range(-reach, reach + 1):
                for dr in range(-reach, reach + 1):
                    c, r = column + dc, row + dr
                    if 0 <= c < self.columns and 0 <= r < self.rows and not self.blocked[r * self.columns + c]:
                        return r * self.columns + c
        return row * self.columns + column

    def steps_from(self, start):
        if start in self.maps:
            return self.maps[start]
        steps = [-1] * len(self.blocked)
        steps[start] = 0
        frontier = [start]
        columns = self.columns
        while frontier:
            following = []
            for index in frontier:
                column = index % columns
                for other in (index - columns, index + columns, index - 1 if column else -1,
                              index + 1 if column + 1 < columns else -1):
                    if 0 <= other < len(steps) and steps[other] < 0 and not self.blocked[other]:
                        steps[other] = steps[index] + 1
                        following.append(other)
            frontier = following
        self.maps[start] = steps
        return steps

    def length(self, a, b):
        steps = self.steps_from(self.cell(a))[self.cell(b)]
        direct = manhattan(a, b)
        return direct if steps < 0 else max(direct, steps * self.STEP)


ROUTES = {"map": None}


def distance(a, b):
    if ROUTES["map"] is None:
        return manhattan(a, b)
    return ROUTES["map"].length(a, b)


def read_def_blocks(path, sizes):
    text = open(path).read()
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    blocks = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master.startswith("sg13g2_") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((int(x) / unit, int(y) / unit, int(x) / unit + width, int(y) / unit + height))
    return (int(die.group(3)) / unit, int(die.group(4)) / unit), blocks


def register_output(routed, reference):
    kind, name, pin = (reference.split() + ["", ""])[:3]
    if kind != "drv" or name not in routed.cells:
        return False
    master = routed.cells[name][0]
    return pin == "Q" and (master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"))


# ---------------------------------------------------------------- assignment
class Assignment:
    def __init__(self, routed, directions, cells, spares, reach):
        self.routed = routed
        self.directions = directions
        self.places = cells
        self.reach = reach
        self.free = {}
        self.ties = {}
        for name, (master, x, y) in sorted(spares.items()):
            if master == TIE_MASTER:
                net = routed.cells.get(name, (None, {}))[1].get(TIE_PIN)
                loads = len(routed.loads.get(net, [])) if net else 0
                self.ties[name] = {"net": net, "room": TIE_FANOUT - loads, "at": (x, y)}
                continue
            if name not in routed.cells:
                raise PatchError(f"spare {name} is not in the routed netlist")
            pins = routed.cells[name][1]
            if any(directions[master][pin] == "OUTPUT" for pin in pins):
                continue
            self.free.setdefault(master, []).append((name, (x, y)))
        self.used = {}

    def position(self, name):
        if name not in self.places:
            raise PatchError(f"instance {name} is not placed in the start layout")
        return self.places[name][1:]

    def reference_position(self, reference):
        kind, name = reference.split()[:2]
        return self.position(name) if kind == "drv" else None

    def nearest_free(self, master, point):
        best = None
        for name, at in self.free.get(master, []):
            if name in self.used:
                continue
            if best is None or distance(at, point) < best[0]:
                best = (distance(at, point), name, at)
        return best

    # The free spare of a type, or of a type that can stand in for it, with
    # the least wire to the given points, each wire at most twice the reach.
    def best_spare(self, master, points):
        for kind in (master,) + SUBSTITUTES.get(master, ()):
            best = None
            for name, at in self.free.get(kind, []):
                if name in self.used:
                    continue
                wires = [distance(at, point) for point in points]
                if max(wires) > 2 * self.reach:
                    continue
                total = sum(wires) / len(wires)
                if best is None or total < best[0]:
                    best = (total, name, at)
            if best:
                return best, (None if kind == master else kind)
        return None

    # Each mapped gate goes to the free spare of its type with the least
    # wire to the pins that it connects to, where no wire is longer than
    # twice the reach, since the reach bounds what a gate at the edge of it
    # adds to each net. Gates with the shortest wires go first, and the
    # places of the others are taken again after each choice. A gate with
    # other places (alternates) takes them where its own have no spare.
    def place(self, gates, fixed_points, alternates=None):
        alternates = alternates or {}
        estimate = {gate["name"]: None for gate in gates}
        for _ in range(20):
            for gate in gates:
                points = [estimate[other] for other in gate["neighbours"] if estimate.get(other)]
                points += fixed_points[gate["name"]]
                if points:
                    estimate[gate["name"]] = (sum(p[0] for p in points) / len(points),
                                              sum(p[1] for p in points) / len(points))
        chosen = {}
        while len(chosen) < len(gates):
            options = []
            for gate in gates:
                if gate["name"] in chosen:
                    continue
                found = None
                for own in [fixed_points[gate["name"]]] + ([alternates[gate["name"]]] if gate["name"] in alternates else []):
                    points = [chosen[other][1] if other in chosen else estimate[other]
                              for other in gate["neighbours"] if other in chosen or estimate.get(other)]
                    points += own
                    if not points:
                        raise PatchError(f"mapped gate {gate['name']} connects to nothing placed")
                    anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                    found = self.best_spare(gate["master"], points)
                    if found:
                        break
                if found is None:
                    kind = SPARE_TYPES.get(gate["master"], gate["master"])
                    raise ReachError(gate["master"], f"no free spare of type {kind} ({gate['master']}) within "
                                     f"{2 * self.reach:g} um of every pin of mapped gate {gate['name']} near "
                                     f"({anchor[0]:.1f}, {anchor[1]:.1f})", gate["name"])
                best, substitute = found
                options.append((best[0], gate["name"], best[1], best[2], anchor, substitute, own))
            options.sort(key=lambda option: option[:2])
            span, gate_name, spare, at, anchor, substitute, own = options[0]
            chosen[gate_name] = (spare, at, span, anchor)
            fixed_points[gate_name] = own
            self.used[spare] = gate_name
            if substitute:
                gate = next(gate for gate in gates if gate["name"] == gate_name)
                source, target = gate["pins"]["A"], gate["pins"]["Y"]
                gate["master"] = substitute
                gate["pins"].clear()
                gate["pins"].update({"A": source, "B": source, "Y": target})
        return self.tighten(gates, fixed_points, chosen)

    # The nearest spare of each gate in turn can leave a gate's neighbours
    # in other clusters. Gates then move to free spares of their type, or
    # swap with gates of the same type, wherever that shortens the wire to
    # everything that they connect to and every gate stays within reach.
    def tighten(self, gates, fixed_points, chosen):
        by_name = {gate["name"]: gate for gate in gates}

        def wire(name, at):
            gate = by_name[name]
            return sum(distance(at, chosen[other][1]) for other in gate["neighbours"]) + \
                sum(distance(at, point) for point in fixed_points[name])

        def anchor(name):
            gate = by_name[name]
            points = [chosen[other][1] for other in gate["neighbours"]] + fixed_points[name]
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        def in_reach(names):
            return all(max(distance(chosen[name][1], point) for point in points_of(name)) <= 2 * self.reach
                       for name in names)

        def points_of(name):
            return [chosen[other][1] for other in by_name[name]["neighbours"]] + fixed_points[name]

        for _ in range(20):
            moved = False
            for gate in gates:
                name = gate["name"]
                group = {name} | gate["neighbours"]
                for spare, at in self.free.get(gate["master"], []):
                    partner = self.used.get(spare)
                    if partner == name:
                        continue
                    touched = group | (by_name[partner]["neighbours"] | {partner} if partner else set())
                    before = sum(wire(other, chosen[other][1]) for other in touched)
                    old = chosen[name]
                    chosen[name] = (spare, at, old[2], old[3])
                    if partner:
                        chosen[partner] = (old[0], old[1], chosen[partner][2], chosen[partner][3])
                    after = sum(wire(other, chosen[other][1]) for other in touched)
                    if after < before - 1.0 and in_reach(touched):
                        self.used[spare] = name
                        if partner:
                            self.used[old[0]] = partner
                        else:
                            del self.used[old[0]]
                        moved = True
                        continue
                    if partner:
                        chosen[partner] = (spare, at, chosen[partner][2], chosen[partner][3])
                    chosen[name] = old
            if not moved:
                break
        return {name: (spare, at, max(distance(at, point) for point in points_of(name)), anchor(name))
                for name, (spare, at, _, _) in chosen.items()}

    # Inputs go to the nearest spare ties with room, one tie for as many
    # of them as it can take.
    def take_ties(self, point, count, owner):
        taken = []
        while len(taken) < count:
            best = None
            for name, tie in sorted(self.ties.items()):
                if tie["net"] is None or tie["room"] < 1:
                    continue
                span = distance(tie["at"], point)
                if best is None or span < best[0]:
                    best = (span, name)
            if best is None or best[0] > self.reach:
                raise PatchError(f"no spare tie with room within {self.reach:g} um of "
                                 f"({point[0]:.1f}, {point[1]:.1f}) for {owner}")
            share = min(self.ties[best[1]]["room"], count - len(taken))
            self.ties[best[1]]["room"] -= share
            taken += [best[1]] * share
        return taken


# ---------------------------------------------------------------- mapping
# Synthesis maps the cone onto the free spare types, each priced by how
# few of it lie within reach of the cone, so that it takes the types that
# the clusters there hold most of. A type that still runs short is priced
# higher and the cone mapped again, until the spares fit or a type that
# the mapper cannot do without runs short, which fails the stage.
ESSENTIAL = ("sg13g2_inv_1", "sg13g2_buf_2")

# An inverter with no spare inverter in reach takes a spare NAND2 or NOR2
# with both inputs on its input net.
SUBSTITUTES = {"sg13g2_inv_1": ("sg13g2_nand2_1", "sg13g2_nor2_1")}


def weighted_liberty(source, target, prices):
    text = open(source).read()
    for master, price in prices.items():
        text, count = re.subn(rf"(cell \(\"?{master}\"?\) \{{\s*area : )[0-9.]+", rf"\g<1>{price:.4f}", text)
        if count != 1:
            raise PatchError(f"{source}: no area of {master}")
    with open(target, "w") as out:
        out.write(text)


def map_and_plan(args):
    directions = comparison.read_pin_directions(args.lef)
    data = json.load(open(args.cone_data))
    routed = comparison.Netlist(args.routed, directions)
    places = read_def_cells(args.start_def, read_sizes(args.lef))
    spares = read_spares(args.spares)
    context = (directions, data, routed, places, spares)
    os.makedirs(args.work, exist_ok=True)

    die, blocks = read_def_blocks(args.start_def, read_sizes(args.lef))
    ROUTES["map"] = RouteMap(die, blocks)

    probe = Assignment(routed, directions, places, spares, args.reach)
    new_registers = data.get("registers", {})
    points = [probe.position(reference.split()[1]) for reference in data["inputs"].values()
              if reference.startswith("drv ") and not register_output(routed, reference)]
    points += [probe.position(name) for name, pin, kind, value in data["sinks"] if name not in new_registers]
    for name, pin, port, reached in data["redrives"]:
        points += [probe.position(load) for load, _ in routed.loads.get(routed.cells[name][1][pin], [])]
    if not points:
        raise PatchError("the cone connects to nothing placed")
    parts = split_cone(args.cone)

    # Each part of the cone is priced by the spares in reach of its own
    # place. A type that runs short costs four times as much in that part
    # at the next mapping, a few times at most.
    priced = []
    for index, part in enumerate(parts):
        part_points = part_places(probe, routed, data, part)
        if not part_points:
            part_points = points
        anchor = (sum(p[0] for p in part_points) / len(part_points), sum(p[1] for p in part_points) / len(part_points))
        counts = {master: sum(1 for name, at in free if distance(at, anchor) <= args.reach)
                  for master, free in probe.free.items() if SPARE_TYPES.get(master) not in ("flop", "gate")}
        priced.append({"anchor": anchor, "counts": counts, "penalty": {}, "mapped": None,
                       "path": os.path.join(args.work, f"part_{index}.v"), "attempt": 0})
        with open(priced[-1]["path"], "w") as out:
            out.write(part["text"])

    def map_part(index):
        part = priced[index]
        part["attempt"] += 1
        counts = part["counts"]
        masters = sorted(master for master, count in counts.items() if count > 0)
        for master in ESSENTIAL:
            if master not in masters:
                anchor = part["anchor"]
                raise PatchError(f"no free spare of type {SPARE_TYPES[master]} ({master}) within {args.reach:g} um "
                                 f"of ({anchor[0]:.1f}, {anchor[1]:.1f}), which every mapping needs")
        liberty = os.path.join(args.work, f"spares_{index}_{part['attempt']}.lib")
        weighted_liberty(args.liberty, liberty, {master: 10.0 * part["penalty"].get(master, 1.0) / counts[master]
                                                 for master in masters})
        mapped = os.path.join(args.work, f"part_{index}_mapped_{part['attempt']}.v")
        command = f"{args.mapper} {shlex.quote(part['path'])} {shlex.quote(mapped)} {shlex.quote(liberty)} " \
                  + " ".join(masters)
        if subprocess.run(command, shell=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode:
            raise PatchError(f"part {index} of the cone cannot be mapped onto {' '.join(masters)}")
        part["mapped"] = mapped

    for index in range(len(priced)):
        map_part(index)
    limit = 8 * len(priced)
    for attempt in range(limit + 1):
        merged = os.path.join(args.work, "cone_mapped.v")
        merge_parts([part["mapped"] for part in priced], merged)
        try:
            result = build_plan(args, merged, context)
        except ReachError as error:
            index = int(re.match(r"p(\d+)_", error.gate).group(1)) if error.gate else None
            if error.master in ESSENTIAL or index is None or attempt == limit:
                raise
            print(f"spare_patch: {error}; mapping part {index} again with it priced higher")
            penalty = priced[index]["penalty"]
            penalty[error.master] = penalty.get(error.master, 1.0) * 4.0
            map_part(index)
            continue
        with open(args.mapped, "w") as out:
            out.write(open(merged).read())
        return result
    raise PatchError("no mapping of the cone fits the spares in reach")


# The cone's assignments fall into parts that share no signal but the
# cone's inputs, one for each group of outputs.
def split_cone(path):
    check_file(path)
    text = open(path).read()
    header = re.search(r"module spare_cone \((.*?)\);", text, re.S)
    if header is None or "endmodule" not in text:
        raise PatchError(f"{path}: no whole module spare_cone")
    comments = dict(re.findall(r"^\s*(?:input|output)\s+(\w+);\s*//(.*)$", text, re.M))
    inputs = re.findall(r"^\s*input\s+(\w+);", text, re.M)
    assigns = re.findall(r"^(\s*assign\s+(\w+)\s*=\s*([^;]*);.*)$", text, re.M)
    group = {}

    def root(name):
        group.setdefault(name, name)
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    for line, target, value in assigns:
        for word in re.findall(r"\b[ino]\d+\b", value):
            if word not in inputs:
                group[root(word)] = root(target)
        root(target)
    parts = {}
    for line, target, value in assigns:
        parts.setdefault(root(target), []).append((line, target, value))
    result = []
    for lines in parts.values():
        targets = {target for line, target, value in lines}
        used = sorted({word for line, target, value in lines for word in re.findall(r"\bi\d+\b", value)},
                      key=lambda word: int(word[1:]))
        outputs = sorted((target for target in targets if target.startswith("o")), key=lambda word: int(word[1:]))
        wires = sorted((target for target in targets if target.startswith("n")), key=lambda word: int(word[1:]))
        body = [f"module spare_cone ({', '.join(used + outputs)});"]
        body += [f"  input  {name};  //{comments.get(name, '')}" for name in used]
        body += [f"  output {name};  //{comments.get(name, '')}" for name in outputs]
        body += [f"  wire   {name};" for name in wires]
        body += [line for line, target, value in lines]
        body.append("endmodule")
        result.append({"inputs": used, "outputs": outputs, "text": "\n".join(body) + "\n"})
    result.sort(key=lambda part: int(part["outputs"][0][1:]) if part["outputs"] else 0)
    return result


# Places that a part connects to: its combinational start nets and its sinks.
def part_places(probe, routed, data, part):
    points = []
    for name in part["inputs"]:
        reference = data["inputs"][name]
        if reference.startswith("drv ") and not register_output(routed, reference):
            points.append(probe.position(reference.split()[1]))
    for name, pin, kind, value in data["sinks"]:
        if kind == "port" and value in part["outputs"]:
            register = data.get("registers", {}).get(name)
            if register is None:
                points.append(probe.position(name))
            else:
                late = [ref for ref in register["sources"] if not register_output(routed, ref)]
                points += [probe.position(ref.split()[1]) for ref in late or register["sources"]]
    for name, pin, port, reached in data["redrives"]:
        if port in part["outputs"]:
            points += [probe.position(load) for load, _ in routed.loads.get(routed.cells[name][1][pin], [])]
    return points


# The mapped parts as one module, each part's cells and wires under a
# prefix of its own.
def merge_parts(paths, target):
    ports, bodies = [], []
    for index, path in enumerate(paths):
        check_file(path)
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        header = re.search(r"module\s+\w+\s*\((.*?)\);(.*)endmodule", text, re.S)
        if header is None:
            raise PatchError(f"{path}: no whole module")
        ports += [word.strip() for word in header.group(1).split(",") if word.strip()]
        body = re.sub(r"(?<![\w\\])(_\d+_)(?!\w)", rf"p{index}\1", header.group(2))
        body = re.sub(r"\\(\S+)", lambda match: f"p{index}_" + re.sub(r"\W", "_", match.group(1)), body)
        bodies.append(body)
    unique = list(dict.fromkeys(ports))
    with open(target, "w") as out:
        out.write(f"module spare_cone({', '.join(unique)});\n")
        declared = set()
        for body in bodies:
            for statement in body.split(";"):
                words = statement.split()
                if words and words[0] in ("input", "output"):
                    names = [name.strip() for name in " ".join(words[1:]).split(",")]
                    fresh = [name for name in names if name not in declared]
                    declared.update(fresh)
                    if fresh:
                        out.write(f"  {words[0]} {', '.join(fresh)};\n")
                elif statement.strip():
                    out.write(statement.strip() + ";\n")
        out.write("endmodule\n")


# ---------------------------------------------------------------- new registers
FLOP_MASTER = "sg13g2_sdfrbpq_1"
GATE_MASTER = "sg13g2_slgcp_1"
INVERTER_MASTER = "sg13g2_inv_1"
DELAY_MASTER = "sg13g2_dlygate4sd1_1"
BUFFER_MASTER = "sg13g2_buf_2"
FANOUT_LIMIT = 8


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def output_net(routed, directions, name):
    master, pins = routed.cells[name]
    return next((net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"), None)


# The nets of a buffer tree below a root net whose loads are all pins of
# the given names on cells that are no buffers, with an even count of
# inverters above them, and with room for one more load.
def tree_leaves(routed, directions, root, pin_names):
    leaves, stack, seen = [], [(root, False)], set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = routed.loads.get(net, [])
        ends = 0
        for name, pin in loads:
            master = routed.cells[name][0]
            if is_buffer(master):
                stack.append((output_net(routed, directions, name), inverted ^ master.startswith("sg13g2_inv")))
            elif pin in pin_names:
                ends += 1
        if loads and ends == len(loads) and not inverted and len(loads) < FANOUT_LIMIT:
            leaves.append(net)
    return leaves


def unescape(name):
    return name.replace("\\", "")


def read_chains(path):
    check_file(path)
    chains, lengths = {}, {}
    with open(path) as handle:
        index = None
        for number, line in enumerate(handle, 1):
            match = re.match(r"^chain (\d+) length (\d+)", line)
            if match:
                index = int(match.group(1))
                chains[index], lengths[index] = [], int(match.group(2))
            elif line.strip() and index is not None and line[0].isspace():
                chains[index].append(unescape(line.strip()))
            elif line.strip():
                raise PatchError(f"{path}:{number}: unparsed line")
    for index, members in chains.items():
        if len(members) != lengths[index]:
            raise PatchError(f"{path}: chain {index} lists {len(members)} flops, not {lengths[index]}")
    if not chains:
        raise PatchError(f"{path}: no chains")
    return chains


def write_chains(path, chains):
    with open(path, "w") as out:
        for index in sorted(chains):
            out.write(f"chain {index} length {len(chains[index])}\n")
            for name in chains[index]:
                out.write("  " + re.sub(r"([\[\]])", r"\\\1", name) + "\n")


# Spare flops, clock gates, resets and scan links of the new registers.
class Registers:
    def __init__(self, args, data, routed, directions, spares, plan):
        self.args, self.data, self.routed, self.directions = args, data, routed, directions
        self.spares, self.plan = spares, plan
        self.flops = {}
        self.clusters = {}
        self.chains = read_chains(args.chains) if data.get("registers") else {}

    def cluster_of(self, spare):
        return re.match(r"(spare_c\d+_r\d+)_", spare).group(1)

    # A cluster's gate is free while its GATE is tied, and its CLK hangs on
    # the clk tree from the base. It serves a register on that clock, with
    # an enable from a spare inverter, or a register behind one of the
    # design's own clock gates on that clock, with the enable of that gate,
    # which then gates the spare flops the same way. Returns the source of
    # the enable, or None where the cluster cannot serve the register.
    def cluster_enable(self, cluster, clock):
        gate = f"{cluster}_gate0"
        if gate not in self.routed.cells or self.routed.cells[gate][0] != GATE_MASTER:
            return None
        enable = self.routed.cells[gate][1].get("GATE")
        driver = self.routed.driver.get(enable)
        if driver is None or not comparison.is_tie(self.routed.cells[driver[0]][0]):
            return None
        root, inverted, _ = self.clock_root(gate)
        if inverted:
            return None
        if routed_net(self.routed, clock) == root:
            return "inverter"
        kind, source, pin = clock.split()
        if self.routed.cells[source][0] != GATE_MASTER or pin != "GCLK" or source.startswith("spare_"):
            return None
        source_root, source_inverted, source_gated = self.clock_root(source)
        if source_root != root or source_inverted or source_gated:
            return None
        source_enable = self.routed.driver.get(self.routed.cells[source][1].get("GATE"))
        if source_enable is None:
            return None
        return f"drv {source_enable[0]} {source_enable[1]}"

    # Each register takes a free flop of a cluster that the change already
    # clocks, where one lies in reach, so that the cluster's gate and
    # enable serve both of its flops; otherwise the nearest free flop whose
    # cluster gate is free. Its place is the mean of the combinational nets
    # that its D reads, which are late, or of its registers where it reads
    # no other net.
    def choose_flops(self):
        for name, register in sorted(self.data["registers"].items()):
            late = [reference for reference in register["sources"] if not register_output(self.routed, reference)]
            points = [self.plan.position(reference.split()[1]) for reference in late or register["sources"]]
            if not points:
                raise PatchError(f"new register {name} reads nothing placed")
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            options = []
            for spare, at in self.plan.free.get(FLOP_MASTER, []):
                if spare in self.plan.used:
                    continue
                cluster = self.cluster_of(spare)
                span = distance(at, anchor)
                if span > self.args.reach:
                    continue
                if cluster in self.clusters:
                    if self.clusters[cluster]["clock"] != register["clock"]:
                        continue
                    options.append((0, span, spare, at))
                elif self.cluster_enable(cluster, register["clock"]) is not None:
                    options.append((1, span, spare, at))
            if not options:
                free = self.plan.free.get(FLOP_MASTER, [])
                if free and not any(self.cluster_enable(self.cluster_of(spare), register["clock"])
                                    for spare, at in free):
                    raise PatchError(f"no spare cluster can take the clock {register['clock']} of new "
                                     f"register {name}: a cluster serves clk and registers behind one "
                                     f"clock gate on clk")
                raise PatchError(f"no free spare flop within {self.args.reach:g} um of "
                                 f"({anchor[0]:.1f}, {anchor[1]:.1f}) for new register {name}")
            opened, span, spare, at = min(options)
            self.plan.used[spare] = name
            cluster = self.cluster_of(spare)
            if cluster not in self.clusters:
                self.clusters[cluster] = {"clock": register["clock"], "flops": [],
                                          "enable_source": self.cluster_enable(cluster, register["clock"])}
            self.clusters[cluster]["flops"].append(spare)
            self.flops[name] = {"spare": spare, "at": at, "anchor": anchor, "span": span,
                                "q": f"net {self.args.prefix}_{spare}_q", "register": register}

    # The cluster's gate keeps the leaf of the clk tree that the base gave
    # it and takes only its enable, so no clock net changes.
    def clock_gates(self):
        gates = []
        for cluster, opened in sorted(self.clusters.items()):
            gate = f"{cluster}_gate0"
            at = self.spares[gate][1:]
            leaf = self.routed.cells[gate][1].get("CLK")
            driver = self.routed.driver[leaf]
            enable = f"net {self.args.prefix}_{gate}_enable"
            if opened["enable_source"] != "inverter":
                enable = opened["enable_source"]
            opened.update(gate=gate, at=at, leaf=leaf, enable=enable,
                          span=distance(at, self.plan.position(driver[0])))
            gates.append((gate, {"GATE": opened["enable"]}))
        return gates

    # RESET_B takes the nearest net of the register's reset tree that has
    # room for one more load.
    def resets(self):
        for name, flop in sorted(self.flops.items()):
            root = routed_net(self.routed, flop["register"]["reset"])
            leaves = tree_leaves(self.routed, self.directions, root, ("RESET_B",))
            if not leaves:
                raise PatchError(f"no net of the reset tree of {root} with room for {flop['spare']}")
            net = min(leaves, key=lambda net: (distance(flop["at"], self.plan.position(self.routed.driver[net][0])), net))
            driver = self.routed.driver[net]
            flop["reset"] = f"drv {driver[0]} {driver[1]}"
            flop["reset_net"] = net

    # The clock root of a register: its CLK net traced up through buffers
    # and clock gates, with the parity of the inverters on the way, and
    # whether a clock gate lies on it.
    def clock_root(self, name):
        net = self.routed.cells[name][1].get("CLK")
        inverted, gated = False, False
        for _ in range(64):
            driver = self.routed.driver.get(net)
            if driver is None:
                return net, inverted, gated
            master, pins = self.routed.cells[driver[0]]
            if is_buffer(master):
                inverted ^= master.startswith("sg13g2_inv")
                net = next(n for p, n in pins.items() if self.directions[master][p] != "OUTPUT")
            elif master == GATE_MASTER or re.match(r"sg13g2_s?lgcp", master):
                gated = True
                net = pins.get("CLK")
            else:
                return net, inverted, gated
        return net, inverted, gated

    # A flop joins a chain between two rising-edge flops of its clock that
    # follow each other, the second not the last of its chain, with every
    # chain kept within 5% of the others. Of those in reach the pair with
    # the least wire is taken. Both shift paths pass a delay cell of the
    # spare flop, so their hold does not rest on the pair's clock arrivals.
    def scan_links(self):
        for name, flop in sorted(self.flops.items()):
            root = self.clock_root(f"{self.cluster_of(flop['spare'])}_gate0")[0]
            lengths = {index: len(members) for index, members in self.chains.items()}
            options = []
            for index, members in self.chains.items():
                grown = [length + (1 if chain == index else 0) for chain, length in lengths.items()]
                if (max(grown) - min(grown)) > 0.05 * min(grown):
                    continue
                for position in range(len(members) - 2):
                    first, second = members[position], members[position + 1]
                    if first not in self.routed.cells or second not in self.routed.cells:
                        continue
                    if self.routed.cells[second][1].get("SCD") != self.routed.cells[first][1].get("Q"):
                        continue
                    span = distance(flop["at"], self.plan.position(first)) + \
                        distance(flop["at"], self.plan.position(second))
                    if span > 2 * self.args.reach:
                        continue
                    first_root, first_inverted, _ = self.clock_root(first)
                    second_root, second_inverted, _ = self.clock_root(second)
                    if first_root != root or second_root != root or first_inverted or second_inverted:
                        continue
                    options.append((span, index, position, first, second))
            if not options:
                raise PatchError(f"no scan link in reach of {flop['spare']} for new register {name}")
            span, index, position, first, second = min(options)
            self.chains[index].insert(position + 1, flop["spare"])
            flop.update(chain=index, before=first, after=second, scan_span=span)

    def chain_lengths(self):
        return {index: len(members) for index, members in self.chains.items()}


# The delay cells of a spare flop's scan input and output: flop n of a
# cluster has delay cells 2n and 2n+1.
def scan_delays(spare):
    cluster, index = re.match(r"(spare_c\d+_r\d+)_flop(\d+)$", spare).groups()
    return f"{cluster}_delay{2 * int(index)}", f"{cluster}_delay{2 * int(index) + 1}"


def build_plan(args, mapped_path, context):
    directions, data, routed, places, spares = context
    data = json.loads(json.dumps(data))
    mapped, assigns = read_mapped(mapped_path, directions)
    plan = Assignment(routed, directions, places, spares, args.reach)

    # New registers take spare flops first, so that their D cones are
    # placed at them, and the cone reads each register from its flop.
    registers = Registers(args, data, routed, directions, spares, plan)
    register_gates = []
    if data.get("registers"):
        registers.choose_flops()
        register_gates = registers.clock_gates()
        registers.resets()
        registers.scan_links()
        for signal, reference in list(data["inputs"].items()):
            if reference.startswith("reg "):
                data["inputs"][signal] = registers.flops[reference.split()[1]]["q"]
        for sink in data["sinks"]:
            if sink[0] in registers.flops:
                sink[0] = registers.flops[sink[0]]["spare"]
            if sink[2] == "ref" and sink[3].startswith("reg "):
                sink[3] = registers.flops[sink[3].split()[1]]["q"]

    # Signals that the mapped netlist joins by assignments share one net:
    # a start net where an input is among them, else the net of a driver
    # that the patch drives anew, else a new net.
    group = {}

    def root(signal):
        group.setdefault(signal, signal)
        while group[signal] != signal:
            group[signal] = group[group[signal]]
            signal = group[signal]
        return signal

    for target, value in assigns.items():
        group[root(target.strip())] = root(value.strip())
    members = {}
    for signal in list(group):
        members.setdefault(root(signal), []).append(signal)

    redrive_ports = {port: f"drv {name} {pin}" for name, pin, port, reached in data["redrives"]}
    new_nets = {}
    net_of_group = {}
    buffers = []
    for head, signals in members.items():
        constants = [signal for signal in signals if signal in ("1'b0", "1'b1")]
        inputs = [signal for signal in signals if signal in data["inputs"]]
        redrives = sorted((signal for signal in signals if signal in redrive_ports), key=lambda word: int(word[1:]))
        if constants:
            net_of_group[head] = "tie lo" if constants[0] == "1'b0" else "tie hi"
        elif inputs:
            net_of_group[head] = data["inputs"][inputs[0]]
        elif redrives:
            net_of_group[head] = redrive_ports[redrives.pop(0)]
        # A net driven anew that equals another signal takes a spare buffer.
        for port in redrives:
            buffers.append((head, redrive_ports[port]))

    def reference(signal):
        signal = signal.strip()
        head = root(signal) if signal in group else signal
        if head in net_of_group:
            return net_of_group[head]
        if signal in data["inputs"]:
            return data["inputs"][signal]
        if signal in redrive_ports:
            return redrive_ports[signal]
        if signal in ("1'b0", "1'b1"):
            return "tie lo" if signal == "1'b0" else "tie hi"
        return new_nets.setdefault(head, f"net {args.prefix}_net_{len(new_nets)}")

    gates = []
    drivers = {}

    def add_gate(name, master, pins, keep_tied=False):
        gate = {"name": name, "master": master, "pins": pins, "neighbours": set(), "keep_tied": keep_tied}
        gates.append(gate)
        for pin, ref in pins.items():
            if directions[master][pin] == "OUTPUT":
                drivers[ref] = name
        return gate

    for cell in mapped:
        add_gate(cell["name"], cell["master"], {pin: reference(signal) for pin, signal in cell["pins"].items()})

    # A constant 0 is a spare buffer, and a constant 1 a spare inverter,
    # that keeps its input on its tie.
    def driven(ref, owner):
        if ref == "tie lo":
            net = new_nets.setdefault(f"zero {owner}", f"net {args.prefix}_net_{len(new_nets)}")
            add_gate(f"zero_{len(gates)}", "sg13g2_buf_2", {"X": net}, keep_tied=True)
            return net
        if ref == "tie hi":
            net = new_nets.setdefault(f"one {owner}", f"net {args.prefix}_net_{len(new_nets)}")
            add_gate(f"one_{len(gates)}", "sg13g2_inv_1", {"Y": net}, keep_tied=True)
            return net
        return ref

    for head, target in buffers:
        source = reference(head)
        if source in ("tie lo", "tie hi"):
            gate = add_gate(f"const_{len(gates)}", "sg13g2_buf_2" if source == "tie lo" else "sg13g2_inv_1",
                            {"X" if source == "tie lo" else "Y": target}, keep_tied=True)
        else:
            add_gate(f"copy_{len(gates)}", "sg13g2_buf_2", {"A": source, "X": target})
    for port, target in redrive_ports.items():
        if reference(port) in ("tie lo", "tie hi"):
            source = reference(port)
            add_gate(f"const_{len(gates)}", "sg13g2_buf_2" if source == "tie lo" else "sg13g2_inv_1",
                     {"X" if source == "tie lo" else "Y": target}, keep_tied=True)
    for gate in gates:
        for pin, ref in gate["pins"].items():
            if ref == "tie hi":
                raise PatchError(f"mapped gate {gate['name']} reads a constant 1")

    sink_references = {}
    for name, pin, kind, value in data["sinks"]:
        ref = reference(value) if kind == "port" else value
        if ref == "tie hi":
            ref = driven(ref, name)
        sink_references[(name, pin)] = ref

    for gate in gates:
        for pin, ref in gate["pins"].items():
            other = drivers.get(ref)
            if other and other != gate["name"]:
                gate["neighbours"].add(other)
                next(g for g in gates if g["name"] == other)["neighbours"].add(gate["name"])

    # A register's output is ready early in the cycle, so a long wire from
    # it costs little, while the combinational nets and the sinks of the
    # cone are late. Gates are placed by the latter alone, so that the
    # cone gathers at the logic that it ends in.
    fixed_points = {gate["name"]: [] for gate in gates}
    for (name, pin), ref in sink_references.items():
        if ref in drivers:
            fixed_points[drivers[ref]].append(plan.position(name))
    for ref, gate_name in drivers.items():
        if ref.startswith("drv"):
            net = routed_net(routed, ref)
            for load, load_pin in routed.loads.get(net, []):
                fixed_points[gate_name].append(plan.position(load))

    # A start net is tapped where its wire already comes nearest to the
    # ends of the cone that the gate feeds, at its driver or at one of its
    # loads, since the router runs its new branch from there. A gate that
    # reads no combinational start net is placed by the registers that it
    # reads, so that its output, a new net that can take spare buffers,
    # carries the early signal over the distance, and the spares at the
    # cone's end are kept for the late logic there. A gate that reads only
    # other gates is placed by those and the cone's ends.
    ends = cone_ends(gates, drivers, fixed_points)
    alternates = {}
    for gate in gates:
        target = ends.get(gate["name"])
        inputs = [ref for pin, ref in gate["pins"].items()
                  if directions[gate["master"]][pin] != "OUTPUT" and ref.startswith("drv ")]
        late = [ref for ref in inputs if not register_output(routed, ref)]
        if target and inputs and not late:
            alternates[gate["name"]] = list(fixed_points[gate["name"]]) + [target]
        for ref in late or inputs:
            places = [plan.reference_position(ref)]
            if target:
                places += [plan.position(load) for load, _ in routed.loads.get(routed_net(routed, ref), [])
                           if load in plan.places]
                places.sort(key=lambda point: manhattan(point, target))
            fixed_points[gate["name"]].append(places[0])
        if target and not inputs and not fixed_points[gate["name"]]:
            fixed_points[gate["name"]].append(target)
    chosen = plan.place(gates, fixed_points, alternates)

    # The flops, their clock gates and the inverters that enable them, and
    # the scan links: the new flop's SCD on the first flop's Q, and the
    # second flop's SCD on the new flop's Q.
    # Each spare flop's shift paths pass its own two delay cells: the first
    # from the chain's first flop to its SCD, the second from its Q to the
    # SCD of the chain's second flop.
    fixed_cells = []
    for name, flop in sorted(registers.flops.items()):
        scan_in, scan_out = scan_delays(flop["spare"])
        scan_in_net = f"net {args.prefix}_{flop['spare']}_scan_in"
        scan_out_net = f"net {args.prefix}_{flop['spare']}_scan_out"
        pins = {"Q": flop["q"], "RESET_B": flop["reset"], "SCD": scan_in_net}
        fixed_cells.append((flop["spare"], FLOP_MASTER, pins, {"name": name}, flop["span"]))
        fixed_cells.append((scan_in, DELAY_MASTER, {"A": f"drv {flop['before']} Q", "X": scan_in_net},
                            {"name": f"scan input of {name}"}, flop["scan_span"]))
        fixed_cells.append((scan_out, DELAY_MASTER, {"A": flop["q"], "X": scan_out_net},
                            {"name": f"scan output of {name}"}, flop["scan_span"]))
        sink_references[(flop["after"], "SCD")] = scan_out_net
    for gate, pins in register_gates:
        opened = registers.clusters[registers.cluster_of(gate)]
        fixed_cells.append((gate, GATE_MASTER, pins, {"name": f"clock gate of {gate}"}, opened["span"]))
        if opened["enable_source"] != "inverter":
            opened["inverter"] = "the enable of the register's own clock gate"
            continue
        best = plan.nearest_free(INVERTER_MASTER, opened["at"])
        if best is None or best[0] > args.reach:
            raise PatchError(f"no free spare of type inv ({INVERTER_MASTER}) within {args.reach:g} um of "
                             f"{gate} for its enable")
        plan.used[best[1]] = f"enable of {gate}"
        opened["inverter"] = best[1]
        fixed_cells.append((best[1], INVERTER_MASTER, {"Y": opened["enable"]},
                            {"name": f"enable of {gate}", "keep_tied": True}, best[0]))

    holders = [(chosen[gate["name"]][1], gate["master"], gate["pins"]) for gate in gates]
    holders += [(spares[spare][1:], master, pins) for spare, master, pins, gate, span in fixed_cells]
    buffers, net_lengths = buffer_long_nets(plan, holders, sink_references, args, directions)
    fixed_cells += buffers

    # Pins of the chosen spares, and the tie room that they leave.
    connections = []
    for gate in gates + fixed_cells:
        if isinstance(gate, tuple):
            spare, master, pins, gate, span = gate
        else:
            spare, at, span, anchor = chosen[gate["name"]]
            master = gate["master"]
            pins = gate["pins"]
        spare_pins = routed.cells[spare][1]
        for pin in spare_pins:
            if directions[master][pin] != "OUTPUT" and not gate.get("keep_tied") and pins.get(pin) != "tie lo":
                net = spare_pins[pin]
                tie = next((name for name, tie in plan.ties.items() if tie["net"] == net), None)
                if tie is not None:
                    plan.ties[tie]["room"] += 1
        connections.append((spare, master, pins, gate, span))

    # Logic that the patch leaves dead: cells whose outputs load nothing
    # once the changed pins have left their nets. Spare inputs and sinks
    # that take a start net count as loads first.
    loads = {net: set(items) for net, items in routed.loads.items()}
    for spare, master, pins, gate, span in connections:
        for pin, ref in pins.items():
            if ref.startswith("drv") and directions[master][pin] != "OUTPUT":
                net = routed_net(routed, ref)
                loads.setdefault(net, set()).add((spare, pin))
    released = []
    for (name, pin), ref in sink_references.items():
        old = routed.cells.get(name, (None, {}))[1].get(pin)
        if old is not None:
            loads.get(old, set()).discard((name, pin))
            released.append(old)
        if ref.startswith("drv"):
            loads.setdefault(routed_net(routed, ref), set()).add((name, pin))
    dead = []
    dead_names = set()
    pending = list(released)

    def bury(driver, master, driver_pins):
        dead_names.add(driver)
        inputs = sorted(p for p in driver_pins if directions[master][p] != "OUTPUT")
        dead.append((driver, master, inputs))
        for input_pin in inputs:
            input_net = driver_pins[input_pin]
            loads.get(input_net, set()).discard((driver, input_pin))
            pending.append(input_net)

    # The old driver of a net that the patch drives anew leaves it.
    for name, pin, port, reached in data["redrives"]:
        master, driver_pins = routed.cells[name]
        bury(name, master, driver_pins)
    while pending:
        net = pending.pop()
        if loads.get(net) or net in routed.ports or net not in routed.driver:
            continue
        driver, pin = routed.driver[net]
        master, driver_pins = routed.cells[driver]
        if driver in dead_names or is_boundary(master, driver) or comparison.is_tie(master):
            continue
        if driver in spares:
            continue
        outputs = [n for p, n in driver_pins.items() if directions[master][p] == "OUTPUT"]
        if any(loads.get(n) or n in routed.ports for n in outputs):
            continue
        bury(driver, master, driver_pins)

    for (name, pin), ref in sorted(sink_references.items()):
        if ref == "tie lo":
            sink_references[(name, pin)] = f"tie {plan.take_ties(plan.position(name), 1, f'{name} pin {pin}')[0]}"
    dead_ties = []
    for driver, master, inputs in sorted(dead):
        ties = plan.take_ties(plan.position(driver), len(inputs), f"dead cell {driver}")
        dead_ties.append((driver, master, inputs, ties))

    write_plan(args.plan, connections, sink_references, dead_ties, plan, routed, args)
    write_report(args.report, data, gates, chosen, connections, sink_references, dead_ties, plan, args)
    write_register_report(args.report, registers, net_lengths, buffers, args)
    write_chains(args.chains_out, registers.chains if registers.chains else read_chains(args.chains))
    return connections, dead_ties


# The mean place of the sinks that each gate reaches through the cone.
def cone_ends(gates, drivers, fixed_points):
    readers = {}
    for gate in gates:
        for pin, ref in gate["pins"].items():
            if drivers.get(ref) not in (None, gate["name"]):
                readers.setdefault(drivers[ref], set()).add(gate["name"])
    ends = {}

    def reach(name, seen):
        points = list(fixed_points[name])
        for reader in readers.get(name, ()):
            if reader not in seen:
                seen.add(reader)
                points += reach(reader, seen)
        return points

    for gate in gates:
        points = reach(gate["name"], {gate["name"]})
        if points:
            ends[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return ends


# A new net longer than the stated length takes spare buffers on its way,
# each within that length of the driver before it, and each taking the
# loads that lie nearer to it than to that driver.
def buffer_long_nets(plan, holders, sinks, args, directions):
    drivers, loads = {}, {}
    for at, master, pins in holders:
        for pin, ref in pins.items():
            if not ref.startswith("net "):
                continue
            if directions[master][pin] == "OUTPUT":
                drivers[ref] = at
            else:
                loads.setdefault(ref, []).append((at, pins, pin))
    for (name, pin), ref in sinks.items():
        if ref.startswith("net "):
            loads.setdefault(ref, []).append((plan.position(name), sinks, (name, pin)))
    buffers, lengths = [], {}
    pending = [(ref, drivers[ref], loads.get(ref, [])) for ref in sorted(drivers)]
    while pending:
        ref, source, members = pending.pop(0)
        longest = max((distance(source, at) for at, holder, key in members), default=0.0)
        lengths[ref] = longest
        while longest > args.buffer_length:
            target = max(members, key=lambda member: distance(source, member[0]))[0]
            direct = distance(source, target)
            best = None
            for spare, at in plan.free.get(BUFFER_MASTER, []):
                if spare in plan.used:
                    continue
                progress = distance(source, at)
                if progress > args.buffer_length or progress < 2 * RouteMap.STEP:
                    continue
                if progress + distance(at, target) > direct + 4 * RouteMap.STEP:
                    continue
                if best is None or progress > best[0]:
                    best = (progress, spare, at)
            if best is None:
                raise PatchError(f"new net {ref.split()[1]} runs {longest:.0f} um, and no free spare buffer lies "
                                 f"on its way within {args.buffer_length:g} um of its driver")
            progress, spare, at = best
            plan.used[spare] = f"buffer of {ref}"
            branch = f"net {ref.split()[1]}_b{len(buffers)}"
            moved = [member for member in members
                     if member[1] is not None and distance(at, member[0]) < distance(source, member[0])]
            for member_at, holder, key in moved:
                holder[key] = branch
            buffers.append((spare, BUFFER_MASTER, {"A": ref, "X": branch}, {"name": f"buffer of {ref}"}, progress))
            pending.append((branch, at, moved))
            members = [member for member in members if member not in moved] + [(at, None, None)]
            longest = max(distance(source, member[0]) for member in members)
            lengths[ref] = longest
    return buffers, lengths


def write_register_report(path, registers, lengths, buffers, args):
    with open(path, "a") as out:
        out.write("\n")
        for name, flop in sorted(registers.flops.items()):
            opened = registers.clusters[registers.cluster_of(flop["spare"])]
            out.write(f"register {name}\n")
            out.write(f"  flop     {flop['spare']} at ({flop['at'][0]:.1f}, {flop['at'][1]:.1f}), "
                      f"{flop['span']:.1f} um from its sources at ({flop['anchor'][0]:.1f}, {flop['anchor'][1]:.1f})\n")
            out.write(f"  clock    {opened['gate']} on leaf net {opened['leaf']} ({opened['span']:.1f} um), "
                      f"enabled by {opened['inverter']}\n")
            out.write(f"  reset    net {flop['reset_net']}\n")
            out.write(f"  scan     chain {flop['chain']} between {flop['before']} and {flop['after']}\n")
        if registers.flops:
            lengths_text = " ".join(f"{index}:{length}" for index, length in sorted(registers.chain_lengths().items()))
            out.write(f"chain lengths        {lengths_text}\n")
        out.write(f"buffer length (um)   {args.buffer_length:g}\n")
        for ref, length in sorted(lengths.items()):
            out.write(f"new net  {ref.split()[1]:40s} {length:7.1f} um\n")
        for spare, master, pins, info, progress in buffers:
            out.write(f"buffer   {spare} on {pins['A'].split()[1]}, {progress:.1f} um from its driver\n")


def routed_net(routed, reference):
    kind, name, pin = reference.split()
    cell = routed.cells.get(name)
    if cell is None or pin not in cell[1]:
        raise PatchError(f"{name} pin {pin} has no net in the routed netlist")
    return cell[1][pin]


def write_plan(path, connections, sinks, dead_ties, plan, routed, args):
    with open(path, "w") as out:
        out.write("# Generated by scripts/spare_patch.py from\n")
        for source in (args.cone_data, args.mapped, args.routed, args.start_def, args.spares):
            out.write(f"#   {source}\n")
        out.write("# Do not edit: run make again.\n\n")
        out.write("set spare_cells {\n")
        for spare, master, pins, gate, span in connections:
            text = " ".join(f"{pin} {{{ref}}}" for pin, ref in sorted(pins.items()))
            out.write(f"  {{{spare} {master} {{{text}}}}}\n")
        out.write("}\n\nset spare_sinks {\n")
        for (name, pin), ref in sorted(sinks.items()):
            out.write(f"  {{{{{name}}} {pin} {{{ref}}}}}\n")
        out.write("}\n\nset spare_dead {\n")
        for driver, master, inputs, ties in dead_ties:
            pins = " ".join(f"{pin} {tie}" for pin, tie in zip(inputs, ties))
            out.write(f"  {{{{{driver}}} {master} {{{pins}}}}}\n")
        out.write("}\n")


def write_report(path, data, gates, chosen, connections, sinks, dead_ties, plan, args):
    counts = {}
    for spare, master, pins, gate, span in connections:
        counts[master] = counts.get(master, 0) + 1
    spans = [span for spare, master, pins, gate, span in connections]
    with open(path, "w") as out:
        out.write(f"compared gates       {data['gates']}\n")
        out.write(f"mapped gates         {len(connections)}\n")
        out.write(f"nets driven anew     {len(data['redrives'])}\n")
        out.write(f"pins moved           {len(sinks)}\n")
        out.write(f"changed pins         {len(data['changed'])}\n")
        out.write(f"dead cells tied      {len(dead_ties)}\n")
        out.write(f"reach (um)           {args.reach:g}\n")
        out.write(f"longest wire (um)    {max(spans) if spans else 0:.1f}\n\n")
        for master, count in sorted(counts.items()):
            out.write(f"  {SPARE_TYPES.get(master, master):6s} {master:18s} {count}\n")
        out.write("\n")
        out.write(f"{'spare':24s} {'mapped gate':48s} {'longest wire (um)':>17s}\n")
        for spare, master, pins, gate, span in connections:
            out.write(f"{spare:24s} {gate['name']:48s} {span:17.1f}\n")
        out.write("\n")
        for name, pin, port, reached in data["redrives"]:
            out.write(f"anew     net of {name} {pin}, reaching {reached} boundary pins\n")
        for (name, pin), ref in sorted(sinks.items()):
            out.write(f"moved    {name} {pin} <- {ref}\n")
        for driver, master, inputs, ties in dead_ties:
            out.write(f"dead     {driver} {master} tied to {' '.join(sorted(set(ties)))}\n")


# ---------------------------------------------------------------- commands
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cone = commands.add_parser("cone", help="compare the netlists and write the patch cone")
    cone.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    cone.add_argument("--routed", required=True, help="netlist of the base layout")
    cone.add_argument("--lef", nargs="+", required=True)
    cone.add_argument("--liberty", nargs="+", required=True)
    cone.add_argument("--cone", required=True, help="Verilog of the cone to write")
    cone.add_argument("--data", required=True, help="ports and sinks of the cone to write")
    cone.add_argument("--prover", required=True, help="command that builds a miter with proof: MITER.v OUT.v")
    cone.add_argument("--work", required=True, help="folder for the miters")

    assign = commands.add_parser("assign", help="place the mapped cone on spares")
    assign.add_argument("--cone-data", required=True)
    assign.add_argument("--cone", required=True, help="Verilog of the cone")
    assign.add_argument("--mapper", required=True, help="command that maps: CONE.v OUT.v LIBERTY MASTERS..")
    assign.add_argument("--liberty", required=True, help="Liberty whose areas are priced for the mapping")
    assign.add_argument("--work", required=True, help="folder for the mappings tried")
    assign.add_argument("--mapped", required=True, help="the cone mapped onto spare types, to write")
    assign.add_argument("--routed", required=True)
    assign.add_argument("--start-def", required=True)
    assign.add_argument("--spares", required=True, help="spare list of the base layout")
    assign.add_argument("--lef", nargs="+", required=True)
    assign.add_argument("--reach", type=float, required=True, help="um, along the wire round the macros")
    assign.add_argument("--buffer-length", type=float, required=True,
                        help="um, longest new net without a spare buffer")
    assign.add_argument("--chains", required=True, help="scan chain list of the base")
    assign.add_argument("--chains-out", required=True, help="scan chain list of the change, to write")
    assign.add_argument("--prefix", default="eco_spare")
    assign.add_argument("--plan", required=True)
    assign.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if args.command == "cone":
            for path in [args.new, args.routed] + args.lef + args.liberty:
                check_file(path)
            directions = comparison.read_pin_directions(args.lef)
            new = comparison.Netlist(args.new, directions)
            routed = comparison.Netlist(args.routed, directions)
            functions = comparison.read_functions(args.liberty)
            netlists = Netlists(routed, new, directions, functions)
            notes = []
            os.makedirs(args.work, exist_ok=True)
            changed, points, sinks = plan_cone(netlists, notes, args.prover, args.work)
            data = write_cone(netlists, changed, points, sinks, args.cone, args.data)
            for note in notes:
                print(f"spare_patch: {note}")
            print(f"spare_patch: {len(changed)} changed pins, {len(points)} nets mended, "
                  f"{len(sinks)} pins mended one by one, {data['gates']} gates copied, "
                  f"{len(data['inputs'])} start nets read")
        else:
            map_and_plan(args)
            print(open(args.report).read(), end="")
    except PatchError as error:
        print(f"spare_patch: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
