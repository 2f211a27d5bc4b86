# ============================================================================
# pad_net_spef.py : SPEF copy with new bond pad net capacitance
# ============================================================================

# A bond pad net is one whose *CONN section holds a bondpad_70x70 pin. Its
# ground capacitances are scaled so that the net holds the given total, and
# its resistances are kept. Exit status 2 when the input lacks a bond pad
# net on a named port, or holds a form of net that is not handled here.

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--cap", type=float, required=True, help="net total in pF")
parser.add_argument("--ports", nargs="+", required=True)
parser.add_argument("--bond-master", default="bondpad_70x70")
arguments = parser.parse_args()


def fail(text):
    print(f"pad_net_spef: {text}", file=sys.stderr)
    sys.exit(2)


with open(arguments.input) as handle:
    lines = handle.read().split("\n")

if not lines[0].startswith("*SPEF"):
    fail(f"{arguments.input} is not a SPEF file")

# ---------------------------------------------------------------- name map
names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    fields = line.split()
    if len(fields) == 2 and fields[0][1:].isdigit() and fields[0].startswith("*"):
        names[fields[0]] = fields[1]

# ---------------------------------------------------------------- nets
# Each net is found by its *D_NET line and ends at its *END line.
edited = {}
index = 0
while index < len(lines):
    if not lines[index].startswith("*D_NET"):
        index += 1
        continue
    start = index
    while not lines[index].startswith("*END"):
        index += 1
        if index == len(lines):
            fail(f"net at line {start + 1} has no *END")
    body = lines[start:index]
    index += 1
    if not any(line.startswith("*I ") and line.split()[-1] == arguments.bond_master for line in body):
        continue

    name = names.get(body[0].split()[1], body[0].split()[1])
    cap_start = body.index("*CAP") + 1
    cap_end = body.index("*RES") if "*RES" in body else len(body)
    entries = body[cap_start:cap_end]
    if any(len(entry.split()) != 3 for entry in entries):
        fail(f"net {name} holds coupling capacitance")
    total = sum(float(entry.split()[2]) for entry in entries)
    if total <= 0.0:
        fail(f"net {name} holds no capacitance")

    scale = arguments.cap / total
    for offset, entry in enumerate(entries):
        number, node, value = entry.split()
        lines[start + cap_start + offset] = f"{number} {node} {float(value) * scale:.6g}"
    lines[start] = f"*D_NET {body[0].split()[1]} {arguments.cap:.6g}"
    edited[name] = total

missing = [port for port in arguments.ports if port not in edited]
if missing:
    fail(f"{arguments.input} has no bond pad net on {' '.join(missing)} ({len(edited)} bond pad nets found)")

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines))

# ---------------------------------------------------------------- summary
print(f"{'net':<14} {'extracted (pF)':>15} {'written (pF)':>13}")
for name in sorted(edited):
    print(f"{name:<14} {edited[name]:>15.4f} {arguments.cap:>13.4f}")
print(f"{len(edited)} bond pad nets written to {arguments.output}")
