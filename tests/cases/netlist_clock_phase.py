# ============================================================================
# netlist_clock_phase.py : netlist copy with one flop on the other clock edge
# ============================================================================

# The CLK pin of the flop that holds a one-bit register is taken from the
# input of the inverter that drives it, so the flop is clocked on the other
# edge. Run as: python netlist_clock_phase.py IN.v REGISTER OUT.v

import re
import sys
from pathlib import Path

source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]

text = Path(source).read_text()
statements = text.split(";")

name = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)


def pin(pin_name):
    return re.compile(r"\.%s\(\s*(\\\S+\s|[\w\[\]]+)\s*\)" % pin_name)


def instance_name(statement):
    match = name.match(statement)
    if not match:
        return None, None
    return match.group(1), match.group(2).lstrip("\\")




def holds_register(statement):
    instance = instance_name(statement)[1]
    return instance is not None and (instance == register or instance.startswith(register + "$"))


flops = [index for index, statement in enumerate(statements) if holds_register(statement)]
if len(flops) != 1:
    sys.exit(f"netlist_clock_phase: {len(flops)} flops hold {register}")
instance = instance_name(statements[flops[0]])[1]
flop = statements[flops[0]]
clock = pin("CLK").search(flop)
if not clock:
    sys.exit(f"netlist_clock_phase: {instance} has no CLK pin")
clock_net = clock.group(1).strip()

drivers = []
for statement in statements:
    master, _ = instance_name(statement)
    output = pin("Y").search(statement)
    if master and output and output.group(1).strip() == clock_net:
        drivers.append((master, statement))
if len(drivers) != 1 or not re.match(r"sg13g2_inv_\d+$", drivers[0][0]):
    sys.exit(f"netlist_clock_phase: {clock_net} is not driven by one inverter")
source_net = pin("A").search(drivers[0][1]).group(1).strip()

statements[flops[0]] = flop[:clock.start()] + f".CLK({source_net})" + flop[clock.end():]
Path(target).write_text(";".join(statements))
print(f"{instance}: CLK moved from {clock_net} ({drivers[0][0]} output) to {source_net}")
