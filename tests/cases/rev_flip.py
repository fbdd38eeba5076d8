#!/usr/bin/env python3
# ==========================================================================
# rev_flip.py : top netlist with one revision bit moved in metal
# ==========================================================================
import re
import sys

if len(sys.argv) != 4:
    sys.exit("rev_flip: arguments are the netlist, the copy and the bit")
source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

# ================================================================== pair
cells = {}
for side, master, pin in (("high", "TIEHIx1", "H"), ("low", "TIELOx1", "L")):
    name = re.escape(f"\\rev_bit[{bit}].u_pair.u_{side}")
    pattern = re.compile(rf"^ *{master}_ASAP7_75t_R +{name} +\( *\.{pin}\( *(\S+?) *\) *\) *;", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"rev_flip: {len(found)} {master} cells named rev_bit[{bit}].u_pair.u_{side}, one expected")
    cells[side] = found[0]


def connections(net):
    return len(re.findall(rf"\( *{re.escape(net)} *\)", text))


# The bit's net leaves the tie-low cell for at least one load. The tie-high
# output must drive nothing, or the move would join two nets.
high_net = cells["high"].group(1)
low_net = cells["low"].group(1)
if connections(low_net) < 2:
    sys.exit(f"rev_flip: bit {bit} is not on its tie-low cell (net {low_net} has no load)")
if connections(high_net) != 1:
    sys.exit(f"rev_flip: the tie-high output of bit {bit} (net {high_net}) is connected elsewhere")

# ================================================================= move
edits = []
for side, net in (("high", low_net), ("low", high_net)):
    match = cells[side]
    edits.append((match.start(1), match.end(1), net))
for start, end, net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]
open(target, "w").write(text)
print(f"rev_flip: bit {bit} moved from the tie-low to the tie-high cell, net {low_net}")
