#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
CHAIN_SPREAD = 0.10
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

netlist_path, include_path = sys.argv[1:3]
text = Path(netlist_path).read_text()


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


# instances and continuous assignments
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)

cells = {}
pins = {}
driver = {}
for match in instance_pattern.finditer(text):
    cell, name = match.group(1), net_name(match.group(2))
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    cells[name] = cell
    pins[name] = {}
    for pin, net in pin_pattern.findall(match.group(3)):
        net = net_name(net)
        pins[name][pin] = net
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)

alias = {}
for target, source in assign_pattern.findall(text):
    alias[net_name(target)] = net_name(source)


def kind(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cells[name])


def source_of(net):
    seen = 0
    while net in alias and net not in driver:
        net = alias[net]
        seen += 1
        if seen > 100:
            sys.exit(f"scan_trace: assignment loop at {net}")
    return net


# clock port behind a clock pin, through buffers, inverters and clock gates
def clock_root(net):
    for _ in range(64):
        net = source_of(net)
        if net in ("clk_core", "aclk"):
            return net
        if net not in driver:
            return "?"
        inst, _ = driver[net]
        if re.match(r"(BUF|HB|INV|CKINV)", kind(inst)):
            net = pins[inst]["A"]
        elif kind(inst).startswith("ICG"):
            net = pins[inst]["CLK"]
        else:
            return "?"
    return "?"


errors = []
chains = []
orders = []
owner = {}
for chain in range(CHAIN_COUNT):
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inversions = 0
    for _ in range(len(cells) + 1):
        net = source_of(net)
        if net == f"scan_in[{chain}]":
            break
        if net.startswith("scan_in["):
            errors.append(f"chain {chain} starts at {net}")
            break
        if net not in driver:
            errors.append(f"chain {chain}: net {net} after {len(flops)} flops has no cell driver")
            break
        inst, _ = driver[net]
        cell = kind(inst)
        if cell.startswith("SDFH"):
            if inst in owner:
                errors.append(f"chain {chain}: flop {inst} is already on chain {owner[inst]}")
                break
            owner[inst] = chain
            flops.append(inst)
            inversions ^= 1
            net = pins[inst]["SI"]
        elif cell.startswith("DLL"):
            latches.append((len(flops), inst))
            net = pins[inst]["D"]
        elif re.match(r"(BUF|HB)", cell):
            net = pins[inst]["A"]
        elif re.match(r"(INV|CKINV)", cell):
            inversions ^= 1
            net = pins[inst]["A"]
        else:
            errors.append(f"chain {chain}: {cells[inst]} {inst} lies on the path from scan_out")
            break
    else:
        errors.append(f"chain {chain} loops without reaching a scan_in")
    flops.reverse()
    orders.append(flops)
    domains = [clock_root(pins[flop]["CLK"]) for flop in flops]
    changes = sum(1 for a, b in zip(domains, domains[1:]) if a != b)
    if "?" in domains:
        errors.append(f"chain {chain}: a flop is clocked from neither clk_core nor aclk")
    if changes > 1:
        errors.append(f"chain {chain} changes clock {changes} times")
    if changes != len(latches):
        errors.append(f"chain {chain}: {changes} clock changes and {len(latches)} lockup latches")
    ends = (domains[0], domains[-1]) if domains else ("-", "-")
    chains.append((len(flops), inversions, len(latches), *ends))

# every scan flop on exactly one chain
all_flops = [name for name in cells if kind(name).startswith("SDFH")]
missing = [name for name in all_flops if name not in owner]
if missing:
    errors.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")

# chain lengths within 10% of each other
longest = max(length for length, *_ in chains)
shortest = min(length for length, *_ in chains)
if longest - shortest > CHAIN_SPREAD * shortest:
    errors.append(f"chains of {shortest} to {longest} flops differ by more than {CHAIN_SPREAD:.0%}")

print(f"scan_trace: {len(all_flops)} scan flops in {netlist_path}")
print("chain  length  inverts  latches  first    last")
for chain, (length, inversions, latches, first, last) in enumerate(chains):
    print(f"{chain:5d}  {length:6d}  {inversions:7d}  {latches:7d}  {first:7s}  {last}")

# shift order, for finding the flop behind a failed bit
with open(Path(include_path).with_suffix(".txt"), "w") as listing:
    for chain, flops in enumerate(orders):
        for position, flop in enumerate(flops):
            listing.write(f"{chain} {position} {cells[flop]} {flop}\n")

for error in errors:
    print(f"scan_trace: error: {error}")
if errors:
    sys.exit(1)

lengths = ", ".join(str(length) for length, *_ in chains)
inverts = ", ".join(f"1'b{inversions}" for _, inversions, *_ in chains)
Path(include_path).write_text(
    f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n"
    f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
    f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n"
    f"localparam int LONGEST_CHAIN = {longest};\n")

