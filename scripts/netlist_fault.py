# ============================================================================
# netlist_fault.py : faulty copies of a netlist or SRAM model
# ============================================================================

# Each fault is written to a copy, and the input is left as it was.

import re
import sys


def fail(message):
    sys.exit("netlist_fault: " + message)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------- instances
def instance_span(netlist, name):
    """Start and end of the instance statement named by its register name."""
    pattern = re.compile(r"^\s*\w+\s+\\" + re.escape(name) + r"\s+\(", re.M)
    found = list(pattern.finditer(netlist))
    if len(found) != 1:
        fail(f"{len(found)} instances named {name}")
    start = found[0].start()
    end = netlist.index(");", start) + 2
    return start, end


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if match is None:
        fail(f"no pin {pin} in {statement.split()[1]}")
    # kept with its trailing blank, which ends an escaped name
    return match.group(1)


def set_pin(netlist, name, pin, net):
    start, end = instance_span(netlist, name)
    statement = netlist[start:end]
    replacement = "." + pin + "(" + net + ")"
    changed = re.sub(r"\." + pin + r"\([^()]*\)", lambda match: replacement, statement, count=1)
    return netlist[:start] + changed + netlist[end:]


# ---------------------------------------------------------------- scan chain
def chain_members(path, chain):
    members = []
    current = None
    for line in read(path).splitlines():
        header = re.match(r"chain (\d+) length (\d+)", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.strip():
            members.append(line.strip().replace("\\", ""))
    if len(members) < 3:
        fail(f"chain {chain} has {len(members)} flops in {path}")
    return members


def break_chain(netlist_path, chains_path, chain, skip, out_path):
    """Reconnect the SI pin of the flop in the middle of a chain to the
    SI net of the flop skip places before it, which shortens the chain by
    skip flops."""
    netlist = read(netlist_path)
    members = chain_members(chains_path, chain)
    middle = len(members) // 2
    if not 0 < skip < middle:
        fail(f"cannot skip {skip} of the {len(members)} flops of chain {chain}")
    before = members[middle - skip]
    target = members[middle]

    start, end = instance_span(netlist, before)
    bypass_net = pin_net(netlist[start:end], "SCD")
    start, end = instance_span(netlist, target)
    old_net = pin_net(netlist[start:end], "SCD")

    netlist = set_pin(netlist, target, "SCD", bypass_net)
    write(out_path, netlist)
    print(f"chain {chain}: SCD of {target} moved from {old_net.strip()} to {bypass_net.strip()}, {skip} flops skipped")


# ---------------------------------------------------------------- register pins
def register_flop(netlist, register):
    """Instance name of the single flop that holds a one-bit register."""
    pattern = re.compile(r"^\s*\w+\s+\\(" + re.escape(register) + r"\$\S*)\s+\(", re.M)
    found = pattern.findall(netlist)
    if len(found) != 1:
        fail(f"{len(found)} flops of register {register}")
    return found[0]


def tie_pin(netlist_path, register, pin, value, out_path):
    """Tie one input pin of a register's flop to a constant."""
    if value not in ("1'b0", "1'b1"):
        fail(f"{value} is not 1'b0 or 1'b1")
    netlist = read(netlist_path)
    flop = register_flop(netlist, register)
    start, end = instance_span(netlist, flop)
    old_net = pin_net(netlist[start:end], pin)
    netlist = set_pin(netlist, flop, pin, value)
    write(out_path, netlist)
    print(f"{flop}: {pin} moved from {old_net.strip()} to {value}")


def drop_reset(netlist_path, register, out_path):
    """Tie the asynchronous reset of one register high."""
    tie_pin(netlist_path, register, "RESET_B", "1'b1", out_path)


# ---------------------------------------------------------------- SRAM cell
# The copy keeps the module name, so it replaces the kit's model in a run.
# One cell of the instance whose path holds .NAME. for +stuck_macro=NAME is
# stuck at +stuck_value at +stuck_address, bit +stuck_bit. Every write to
# that word goes through the stuck mask, so the array itself holds the fault
# and every read of the word returns it.
STUCK_DECLARATIONS = """
// stuck cell
integer stuck_address = -1;
integer stuck_bit     = 0;
integer stuck_value   = 1;

function automatic bit path_holds(string path, string name);
  for (int i = 0; i + name.len() <= path.len(); i++)
    if (path.substr(i, i + name.len() - 1) == name)
      return 1'b1;
  return 1'b0;
endfunction

initial begin
  string name;
  if ($value$plusargs("stuck_macro=%s", name) && path_holds($sformatf("%m"), {".", name, "."})) begin
    if (!$value$plusargs("stuck_address=%d", stuck_address) || !$value$plusargs("stuck_bit=%d", stuck_bit) ||
        !$value$plusargs("stuck_value=%d", stuck_value))
      $error("stuck cell in %m needs +stuck_address, +stuck_bit and +stuck_value");
    else if (stuck_address < 0 || stuck_address >= 2**P_ADDR_WIDTH || stuck_bit < 0 ||
             stuck_bit >= P_DATA_WIDTH || stuck_value < 0 || stuck_value > 1)
      $error("stuck cell in %m: address %0d bit %0d at %0d is outside the %0dx%0d array",
             stuck_address, stuck_bit, stuck_value, 2**P_ADDR_WIDTH, P_DATA_WIDTH);
    else
      $display("stuck cell in %m: address %0d bit %0d at %0d", stuck_address, stuck_bit, stuck_value);
  end
end

function automatic [P_DATA_WIDTH-1:0] stuck(input [P_DATA_WIDTH-1:0] word,
                                            input [P_ADDR_WIDTH-1:0] address);
  stuck = word;
  if (stuck_address >= 0 && address == stuck_address)
    stuck[stuck_bit] = stuck_value[0];
endfunction
"""

WRITE_TERM = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"


def stuck_bit(model_path, out_path):
    model = read(model_path)
    anchor = "reg [P_DATA_WIDTH-1:0]    dr_r;"
    if model.count(anchor) != 1:
        fail(f"no single declaration of dr_r in {model_path}")
    if model.count(WRITE_TERM) != 2:
        fail(f"{model.count(WRITE_TERM)} write terms in {model_path}, 2 expected")
    model = model.replace(anchor, anchor + "\n" + STUCK_DECLARATIONS)
    model = model.replace(WRITE_TERM, "stuck(" + WRITE_TERM + ", ADDR_MUX)")
    write(out_path, model)
    print(f"{out_path}: stuck cell selected by +stuck_macro")


# ---------------------------------------------------------------- main
def main(arguments):
    if len(arguments) == 6 and arguments[0] == "break-chain":
        break_chain(arguments[1], arguments[2], int(arguments[3]), int(arguments[4]), arguments[5])
    elif len(arguments) == 4 and arguments[0] == "drop-reset":
        drop_reset(arguments[1], arguments[2], arguments[3])
    elif len(arguments) == 6 and arguments[0] == "tie-pin":
        tie_pin(arguments[1], arguments[2], arguments[3], arguments[4], arguments[5])
    elif len(arguments) == 3 and arguments[0] == "stuck-bit":
        stuck_bit(arguments[1], arguments[2])
    else:
        fail("usage: break-chain NETLIST CHAINS CHAIN SKIP OUT | drop-reset NETLIST REGISTER OUT | "
             "tie-pin NETLIST REGISTER PIN VALUE OUT | stuck-bit MODEL OUT")


if __name__ == "__main__":
    main(sys.argv[1:])
