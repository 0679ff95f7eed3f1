#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit models RVT cells only, so every LVT and SLVT cell wraps its RVT twin.  Flop outputs are delayed by 1 ps
# because with zero-delay cells a flop whose clock passes fewer buffers would hand its new value to the next flop
# in the same time step.
FLOP_DELAY_PS = 1

netlist_path, kit_dir, out_path = sys.argv[1:4]

# cells used by the netlist
cell_pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s", re.M)
used = set(match.group(1) for match in cell_pattern.finditer(Path(netlist_path).read_text()))

# kit modules with their ports
module_pattern = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.M | re.S)
kit_text = []
ports = {}
for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")):
    text = path.read_text()
    for match in module_pattern.finditer(text):
        name = match.group(1)
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
            for port in names.split(","):
                directions[port.strip()] = direction
        ports[name] = [(port.strip(), directions[port.strip()]) for port in match.group(2).split(",")]
    kit_text.append(text)

# sequential cells keep the kit's function under another name
library = "\n".join(kit_text)
flops = set()
for name in ports:
    if re.match(r"(DFF|SDF)", name):
        flops.add(name)
        library = re.sub(rf"^module\s+{name}\s*\(", f"module {name}_kit (", library, flags=re.M)

lines = [library, "`timescale 1ps/1ps"]
for cell in sorted(used):
    base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if base not in ports:
        sys.exit(f"netlist_cells: no kit model for {cell}")
    if cell == base and base not in flops:
        continue
    cell_ports = ports[base]
    lines.append(f"module {cell} ({', '.join(port for port, _ in cell_ports)});")
    for port, direction in cell_ports:
        lines.append(f"  {direction} {port};")
    if base in flops:
        outputs = [port for port, direction in cell_ports if direction == "output"]
        for port in outputs:
            lines.append(f"  wire {port}_now;")
            lines.append(f"  assign #{FLOP_DELAY_PS} {port} = {port}_now;")
        connections = [f".{port}({port}_now)" if port in outputs else f".{port}({port})" for port, _ in cell_ports]
        lines.append(f"  {base}_kit u_cell ({', '.join(connections)});")
    else:
        connections = [f".{port}({port})" for port, _ in cell_ports]
        lines.append(f"  {base} u_cell ({', '.join(connections)});")
    lines.append("endmodule")

Path(out_path).write_text("\n".join(lines) + "\n")
print(f"netlist_cells: {len(used)} cell types in {netlist_path}")
