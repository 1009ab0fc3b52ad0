#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spoil.py NETLIST SPOILED_NETLIST EXPECTED_LINES")
netlist_path, spoiled_path, expected_path = sys.argv[1:]
text = open(netlist_path).read()

# cells of the module body, with their pin connections
body_start = text.index(";", text.index("module vtu")) + 1
cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
cells = {}
driver = {}
for match in cell_pattern.finditer(text, body_start):
    pins = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in pin_pattern.findall(match.group(3))}
    cells[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        if pin in ("Q", "X", "Y"):
            driver[net] = match.group(2)


# flop whose output reaches the net through buffers, inverters and delay cells, or None at a port
def source_flop(net):
    while not net.startswith("scan_in["):
        name = driver[net]
        cell, pins = cells[name][:2]
        if cell.startswith("sg13g2_sdf"):
            return name
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            sys.exit(f"spoil.py: {name} ({cell}) on a chain path")
        net = pins["A"]
    return None


def chain_flops(chain):
    flops = []
    flop = source_flop(f"scan_out[{chain}]")
    while flop is not None:
        flops.append(flop)
        flop = source_flop(cells[flop][1]["SCD"])
    return flops[::-1]


def reconnect(flop, pin, net):
    pins_text = text[cells[flop][2]:cells[flop][3]]
    pattern = rf"\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)"
    spoiled, count = re.subn(pattern, lambda _: f".{pin}({net})", pins_text)
    if count != 1:
        sys.exit(f"spoil.py: no pin {pin} found on {flop}")
    edits.append((cells[flop][2], cells[flop][3], spoiled))


# a fault in each of five chains
edits = []
wires = []
added = []
expected = []
for chain, fault in ((3, "skip"), (6, "clock"), (9, "invert"), (12, "open"), (15, "stuck")):
    flops = chain_flops(chain)
    length = len(flops)
    middle = length // 2
    flop = flops[middle]
    net = f"scan_shift_bad_{chain}"
    if fault == "skip":
        reconnect(flop, "SCD", cells[flops[middle - 1]][1]["SCD"])
        expected.append(f"FAIL chain {chain}: pattern out after {length - 1} edges, list gives {length}")
        continue
    if fault == "clock":
        for member in flops:
            reconnect(member, "CLK", "hclk")
        expected.append(f"FAIL chain {chain}: scan_out[{chain}] changes while hclk pulses alone")
        continue
    wires.append(net)
    reconnect(flop, "SCD", net)
    if fault == "invert":
        added.append(f" sg13g2_inv_1 {net}_inv (.A({cells[flop][1]['SCD']}), .Y({net}));")
        expected.append(f"FAIL chain {chain}: pattern out inverted after {length} edges")
    elif fault == "open":
        expected.append(f"FAIL chain {chain}: X at scan_out[{chain}] after edge {length}")
    else:
        added.append(f" sg13g2_tielo {net}_tie (.L_LO({net}));")
        expected.append(f"FAIL chain {chain}: stuck at 0 after edge {length}")

end = text.rindex("endmodule")
edits.append((end, end, "\n".join(added) + "\n"))
edits.append((body_start, body_start, "\n" + "\n".join(f" wire {net};" for net in wires)))
pieces = []
position = 0
for start, stop, replacement in sorted(edits):
    pieces += [text[position:start], replacement]
    position = stop
pieces.append(text[position:])

with open(spoiled_path, "w") as handle:
    handle.write("".join(pieces))
with open(expected_path, "w") as handle:
    handle.write("\n".join(expected) + "\n")
print("\n".join(expected))
