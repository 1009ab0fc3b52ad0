#!/usr/bin/env python3
import re
import sys

CHAINS = 16
CLOCKS = {"core_clk", "hclk"}
LINK_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
SRAM_MODEL = "i_SRAM_1P_behavioral_bm_bist"
WIDEST = 256
TB = "scan_capture_tb"
REFERENCE = f"{TB}.reference"


def fail(message):
    print(f"FAIL scan capture setup: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: scan_capture_setup.py NETLIST CHAIN_LIST RTL_TOP OUT_DIR")
netlist_path, list_path, rtl_top_path, out_dir = sys.argv[1:]

# chain list
try:
    lines = open(list_path).read().splitlines()
except OSError as error:
    fail(f"cannot read {list_path} ({error.strerror})")
if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
    fail(f"{list_path} has no header line")
listed = {}
for number, line in enumerate(lines[1:], start=2):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
        fail(f"{list_path} line {number} not understood: {line.strip()}")
    chain, clock, length = int(fields[0]), fields[1], int(fields[2])
    if chain >= CHAINS or chain in listed or clock not in CLOCKS or length == 0:
        fail(f"{list_path} line {number} not allowed: {line.strip()}")
    listed[chain] = (clock, length)
if sorted(listed) != list(range(CHAINS)):
    fail(f"{list_path} does not list chains 0 to {CHAINS - 1}")

# cells of the netlist, with their pin connections
try:
    text = open(netlist_path).read()
except OSError as error:
    fail(f"cannot read {netlist_path} ({error.strerror})")
body_start = text.index(";", text.index("module vtu")) + 1
cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
cells = {}
driver = {}
for match in cell_pattern.finditer(text, body_start):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    cells[match.group(2)] = (match.group(1), pins)
    for pin, net in pins.items():
        if pin in ("Q", "X", "Y"):
            driver[net] = match.group(2)
flops = {name for name, (cell, _) in cells.items() if cell.startswith("sg13g2_sdf")}
macros = sorted(name for name, (cell, _) in cells.items() if cell.startswith("RM_"))
if not flops:
    fail(f"no scan flop in {netlist_path}")


# flop (or None at the scan input) that reaches the net through buffers, inverters and delay
# cells, with the number of inverters passed
def source_flop(net, chain):
    inverters = 0
    while net != f"scan_in[{chain}]":
        name = driver.get(net)
        if name is None:
            fail(f"net {net} of chain {chain} has no driver")
        cell, pins = cells[name]
        if name in flops:
            return name, inverters
        if not LINK_CELLS.match(cell):
            fail(f"{name} ({cell}) on a link of chain {chain}")
        inverters += cell.startswith("sg13g2_inv")
        net = pins["A"]
    return None, inverters


# each chain from scan_in to scan_out, with the inversion from scan_in to each flop (load)
# and from each flop to scan_out (unload)
chains = []
seen = set()
for chain in range(CHAINS):
    members = []
    flop, out_inverters = source_flop(f"scan_out[{chain}]", chain)
    while flop is not None:
        if flop in seen:
            fail(f"{flop} met twice while tracing chain {chain}")
        seen.add(flop)
        previous, inverters = source_flop(cells[flop][1]["SCD"], chain)
        members.append((flop, inverters))
        flop = previous
    members.reverse()
    if len(members) != listed[chain][1]:
        fail(f"chain {chain} traced with {len(members)} flops, the list gives {listed[chain][1]}")
    load = []
    parity = 0
    for flop, inverters in members:
        parity ^= inverters & 1
        load.append(parity)
    unload = []
    parity = out_inverters & 1
    for index in range(len(members) - 1, -1, -1):
        unload.append(parity)
        parity ^= members[index][1] & 1
    unload.reverse()
    chains.append([(flop, load[index], unload[index]) for index, (flop, _) in enumerate(members)])
if seen != flops:
    fail(f"{len(flops - seen)} scan flops are on no chain")

# netlist flop names keep the RTL register, with the bit index and a suffix for the cell kind
register_pattern = re.compile(r"^\\?(.+?)(?:\[(\d+)\])?\$_\w+_$")
registers = {}
for chain, members in enumerate(chains):
    for position, (flop, _, _) in enumerate(members):
        match = register_pattern.match(flop)
        if not match:
            fail(f"flop {flop} does not name an RTL register")
        base, index = match.group(1), match.group(2)
        bits = registers.setdefault(base, {})
        key = -1 if index is None else int(index)
        if key in bits:
            fail(f"register {base} bit {key} held by two flops")
        bits[key] = (chain, position)
for base, bits in registers.items():
    if -1 in bits and len(bits) > 1:
        fail(f"register {base} is both a scalar and a vector")
    if -1 not in bits and sorted(bits) != list(range(min(bits), max(bits) + 1)):
        fail(f"register {base} has gaps in its bits")
    if len(bits) >= WIDEST:
        fail(f"register {base} is wider than {WIDEST - 1} bits")


def bit_name(match):
    return match.group(1) if match.group(2) is None else f"{match.group(1)}[{match.group(2)}]"


def display_name(flop):
    return flop.lstrip("\\")


def netlist_path_of(name):
    return f"\\{name.lstrip(chr(92))} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


# reference copy of the RTL top, renamed so that it sits beside the netlist's vtu
rtl_text = open(rtl_top_path).read()
renamed, count = re.subn(r"^module\s+vtu\b", "module vtu_reference", rtl_text, flags=re.M)
if count != 1:
    fail(f"no module vtu in {rtl_top_path}")
with open(f"{out_dir}/vtu_reference.sv", "w") as handle:
    handle.write(f"// generated by scripts/scan_capture_setup.py from {rtl_top_path}\n" + renamed)

lengths = [len(members) for members in chains]
clocks = ", ".join(f'"{listed[chain][0]}"' for chain in range(CHAINS))
out = [f"// generated by scripts/scan_capture_setup.py from {netlist_path} and {list_path}"]
out.append("`timescale 1ns / 1ps")
out.append("package scan_capture_pkg;")
out.append(f"  localparam int CHAINS = {CHAINS};")
out.append(f"  localparam int MAX_LENGTH = {max(lengths)};")
out.append(f"  localparam int FLOPS = {sum(lengths)};")
out.append(f"  localparam int SRAMS = {len(macros)};")
out.append(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
out.append(f"  localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};")
out.append("endpackage")
out.append("")

# The map reaches the testbench's state and expected arrays and both copies of the design by
# their full hierarchical names.
out.append("module scan_capture_map;")
out.append("")
out.append("  import scan_capture_pkg::*;")
out.append("")
out.append("  string flop_name [CHAINS][MAX_LENGTH];")
out.append("  string register_bit [CHAINS][MAX_LENGTH];")
out.append("  bit load_invert [CHAINS][MAX_LENGTH];")
out.append("  bit unload_invert [CHAINS][MAX_LENGTH];")
out.append("")
out.append("  function automatic void setup_chains();")
for chain, members in enumerate(chains):
    for position, (flop, load, unload) in enumerate(members):
        out.append(f'    flop_name[{chain}][{position}] = "{display_name(flop)}";')
        out.append(f'    register_bit[{chain}][{position}] = "{register_pattern.sub(bit_name, flop)}";')
        if load:
            out.append(f"    load_invert[{chain}][{position}] = 1;")
        if unload:
            out.append(f"    unload_invert[{chain}][{position}] = 1;")
out.append("  endfunction")
out.append("")


def bit_list(base, array):
    bits = registers[base]
    return ", ".join(f"{TB}.{array}[{c}][{p}]" for _, (c, p) in sorted(bits.items(), reverse=True))


# A register may keep fewer flops than the RTL declares, where synthesis dropped bits that
# nothing reads. Those bits are deposited as X, so that any use of them shows as an unknown
# reference value. The netlist's bits must start at the declared low bit.
out.append("  function automatic int check_reference_widths();")
out.append("    int wrong = 0;")
for base in sorted(registers):
    bits = registers[base]
    count = len(bits)
    low = max(min(bits), 0)
    size = f"$bits({REFERENCE}.{base})"
    out.append(f"    if ({size} < {count} || {size} > {count} && {low} != 0) begin")
    out.append(f'      $display("FAIL reference register {base}: %0d bits, the netlist has {count} from bit {low}",')
    out.append(f"               {size});")
    out.append("      wrong++;")
    out.append(f"    end else if ({size} > {count}) begin")
    out.append(f'      $display("note reference register {base}: bits {count} to %0d have no flop and stay unknown",')
    out.append(f"               {size} - 1);")
    out.append("    end")
out.append("    return wrong;")
out.append("  endfunction")
out.append("")

# loaded state into the reference registers
out.append("  task automatic deposit_reference();")
for base in sorted(registers):
    padding = f"{{{WIDEST - len(registers[base])}{{1'bx}}}}, "
    target = f"{REFERENCE}.{base}"
    out.append(f"    force {target} = type({target})'({{{padding}{bit_list(base, 'state')}}});")
for base in sorted(registers):
    out.append(f"    release {REFERENCE}.{base};")
out.append("  endtask")
out.append("")

# reference registers after the capture edge
out.append("  function automatic void sample_reference();")
for base in sorted(registers):
    out.append(f"    {{{bit_list(base, 'expected')}}} = {REFERENCE}.{base};")
out.append("  endfunction")
out.append("")

# SRAM read registers and arrays, the same in both copies
sram_paths = []
for macro in macros:
    name = macro.lstrip(chr(92))
    sram_paths.append((name, f"{TB}.dut.{netlist_path_of(macro)}.{SRAM_MODEL}", f"{REFERENCE}.{name}.{SRAM_MODEL}"))
out.append("  task automatic deposit_srams(input int seed);")
for index, (name, dut_path, rtl_path) in enumerate(sram_paths):
    for path in (dut_path, rtl_path):
        out.append(f"    force {path}.dr_r = {TB}.sram_read[{index}];")
        out.append(f"    release {path}.dr_r;")
    out.append("    for (int address = 0; address < 512; address++) begin")
    for path in (dut_path, rtl_path):
        out.append(f"      {path}.memory[address] = {TB}.sram_word(seed, {index}, address);")
    out.append("    end")
out.append("  endtask")
out.append("")

# SRAM read registers and arrays after the capture edge: address, enables and write data of
# each SRAM are seen here rather than through the chains
out.append("  function automatic int compare_srams(int number);")
out.append("    int wrong = 0;")
for name, dut_path, rtl_path in sram_paths:
    out.append(f"    if ($isunknown({dut_path}.dr_r) || {dut_path}.dr_r !== {rtl_path}.dr_r) begin")
    out.append(f'      $display("FAIL sram {name}: read data %h, reference %h in pattern %0d",')
    out.append(f"               {dut_path}.dr_r, {rtl_path}.dr_r, number);")
    out.append("      wrong++;")
    out.append("    end")
    out.append("    for (int address = 0; address < 512; address++) begin")
    out.append(f"      if ($isunknown({dut_path}.memory[address])")
    out.append(f"          || {dut_path}.memory[address] !== {rtl_path}.memory[address]) begin")
    out.append(f'        $display("FAIL sram {name}: word %0d %h, reference %h in pattern %0d", address,')
    out.append(f"                 {dut_path}.memory[address], {rtl_path}.memory[address], number);")
    out.append("        wrong++;")
    out.append("      end")
    out.append("    end")
out.append("    return wrong;")
out.append("  endfunction")
out.append("")
out.append("endmodule")

with open(f"{out_dir}/scan_capture_map.sv", "w") as handle:
    handle.write("\n".join(out) + "\n")
inverted = sum(load for members in chains for _, load, _ in members)
print(f"scan capture setup: {CHAINS} chains, {sum(lengths)} flops in {len(registers)} RTL registers, "
      f"{len(macros)} SRAMs, {inverted} flops loaded through an odd number of inverters")
