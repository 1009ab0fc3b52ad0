#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spoil.py NETLIST SPOILED_NETLIST EXPECTED_FLOPS")
netlist_path, spoiled_path, expected_path = sys.argv[1:]
text = open(netlist_path).read()

# A pipeline flop of the core domain, which takes a new key bit at every edge, gets its scan
# input as D. The bus reset register, which loads hresetn (held high), gets a constant 0.
FAULTS = (
    ("u_ig.key_s4[59]", "scan"),
    ("ahb_srst_n", "low"),
)

body_start = text.index(";", text.index("module vtu")) + 1
cell_pattern = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
flops = {}
for match in cell_pattern.finditer(text, body_start):
    pins = {pin: net for pin, net in pin_pattern.findall(match.group(3))}
    flops[match.group(2).lstrip("\\")] = (pins, match.start(3), match.end(3))

edits = []
added = []
expected = []
for register, fault in FAULTS:
    names = [name for name in flops if re.fullmatch(re.escape(register) + r"\$_\w+_", name)]
    if len(names) != 1:
        sys.exit(f"spoil.py: {len(names)} flops hold {register}")
    name = names[0]
    pins, start, stop = flops[name]
    if fault == "scan":
        source = pins["SCD"].strip()
    else:
        source = "scan_capture_bad_low"
        added.append(f" sg13g2_tielo scan_capture_bad_tie (.L_LO({source}));")
    pins_text = text[start:stop]
    # an escaped net name keeps its closing space
    net = source + " " if source.startswith("\\") else source
    spoiled, count = re.subn(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".D({net})", pins_text)
    if count != 1:
        sys.exit(f"spoil.py: no D pin found on {name}")
    edits.append((start, stop, spoiled))
    expected.append(name)

end = text.rindex("endmodule")
edits.append((end, end, "\n".join(added) + "\n"))
edits.append((body_start, body_start, "\n wire scan_capture_bad_low;"))
pieces = []
position = 0
for start, stop, replacement in sorted(edits):
    pieces += [text[position:start], replacement]
    position = stop
pieces.append(text[position:])

with open(spoiled_path, "w") as handle:
    handle.write("".join(pieces))
with open(expected_path, "w") as handle:
    handle.write("\n".join(sorted(expected)) + "\n")
print("\n".join(sorted(expected)))
