#!/usr/bin/env python3
# ==========================================================================
# equiv_netlist.py : netlist copy for the equivalence check
# ==========================================================================

import argparse
import re
import sys

# Fill and tap cells have no Liberty view and no pins.
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+(\S+)\s*\((.*)$")


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-output", action="append", default=[])
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")

# ============================================================ module header
header_start = None
for index, line in enumerate(lines):
    if re.match(rf"^\s*module\s+{re.escape(args.top)}\s*\(", line):
        header_start = index
        break
if header_start is None:
    fail(f"no module {args.top} in {args.source}")

header_end = header_start
while ");" not in lines[header_end]:
    header_end += 1

header = " ".join(lines[header_start:header_end + 1])
opening = header.index("(")
closing = header.rindex(");")
ports = [port.strip() for port in header[opening + 1:closing].split(",")]
for name in args.remove_output:
    if name not in ports:
        fail(f"{args.top} has no port {name}")
    ports.remove(name)
lines[header_start:header_end + 1] = [f"module {args.top} ({', '.join(ports)});"]

# ========================================= removed outputs become wires
for name in args.remove_output:
    pattern = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;")
    found = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)}wire{match.group(2) or ''} {name};"
            found += 1
    if found != 1:
        fail(f"{found} declarations of output {name}")

# ========================================================= physical cells
kept = []
dropped = 0
for line in lines:
    match = PHYSICAL.match(line)
    if match:
        if match.group(3).strip() != ");":
            fail(f"physical cell {match.group(2)} has connections")
        dropped += 1
        continue
    kept.append(line)

with open(args.target, "w") as handle:
    handle.write("\n".join(kept))

print(f"equiv_netlist: {args.top}, {dropped} fill and tap cells dropped, "
      f"outputs removed: {' '.join(args.remove_output) or 'none'}")
