#!/usr/bin/env python3
# ==========================================================================
# flat_clock_load.py : tile SPEF with a load on its clock port
# ==========================================================================
import re
import sys

source, target, added_pf = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()

# The clock port's net may go by a number from the name map.
names = {match.group(2): match.group(1) for match in re.finditer(r"^(\*\d+) (\S+)$", text, re.M)}
net = names.get("clk", "clk")
head = re.search(r"^\*D_NET " + re.escape(net) + r" ([0-9.eE+-]+)$", text, re.M)
if not head:
    sys.exit(f"flat_clock_load: no net clk in {source}")

# The load goes on the first node of the net's *CAP list, and into the
# net's total.
cap = re.compile(r"^\*CAP\n(\d+) (\S+) ([0-9.eE+-]+)$", re.M)
first = cap.search(text, head.end())
if not first or text.find("*END", head.end()) < first.start():
    sys.exit(f"flat_clock_load: no capacitance on clk in {source}")
total = float(head.group(1)) + added_pf
node = float(first.group(3)) + added_pf
text = (text[:head.start(1)] + f"{total:g}" + text[head.end(1):first.start(3)]
        + f"{node:g}" + text[first.end(3):])
open(target, "w").write(text)
print(f"flat_clock_load: {added_pf:g} pF on {first.group(2)} of net clk in {target}")
