#!/usr/bin/env python3
# ==========================================================================
# equiv_gate_swap.py : netlist copy with one gate changed
# ==========================================================================

import re
import sys

# Each cell becomes one with the same pins and another function.
SWAPS = [
    (r"^AND2(x\d+)_", r"OR2\1_"),
    (r"^OR2(x\d+)_", r"AND2\1_"),
    (r"^NAND2(x\w+?)_", r"NOR2\1_"),
    (r"^NOR2(x\w+?)_", r"NAND2\1_"),
    (r"^BUF(x[2348])_", r"INV\1_"),
]

INSTANCE = re.compile(r"^ (\w+) (\\?\S+)\s+\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# ============================================================ instances
instances = []
index = 0
while index < len(lines):
    match = INSTANCE.match(lines[index])
    if not match:
        index += 1
        continue
    start = index
    while not lines[index].rstrip().endswith(");"):
        index += 1
    body = " ".join(lines[start:index + 1])
    pins = {pin: [net.strip() for net in nets.strip("{} ").split(",")]
            for pin, nets in PIN.findall(body[body.index("(") + 1:])}
    instances.append((start, match.group(1), match.group(2), pins))
    index += 1

# ========================================== gates driving a memory pin
# A change there shows at a pin that both designs share, so the check
# answers it without a search through the state.
memory_nets = set()
for _, cell, _, pins in instances:
    if cell.startswith("fakeram"):
        for pin, nets in pins.items():
            if pin not in ("rd_out", "clk"):
                memory_nets.update(nets)

for start, cell, name, pins in instances:
    if pins.get("Y", [None])[0] not in memory_nets:
        continue
    for pattern, replacement in SWAPS:
        changed = re.sub(pattern, replacement, cell)
        if changed != cell:
            lines[start] = lines[start].replace(f" {cell} ", f" {changed} ", 1)
            open(target, "w").write("\n".join(lines))
            print(f"gate_swap: {name} {cell} -> {changed}, driving {pins['Y'][0]}")
            sys.exit(0)

sys.exit(f"gate_swap: no gate of a known kind drives a memory pin in {source}")
