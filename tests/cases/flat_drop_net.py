#!/usr/bin/env python3
# ==========================================================================
# flat_drop_net.py : tile SPEF with one loaded net left out
# ==========================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first net inside the tile with a cell driver and at least one load.
block = re.compile(r"^\*D_NET (\S+) [^\n]*\n\*CONN\n(.*?)^\*END\n", re.M | re.S)
for match in block.finditer(text):
    connections = [line.split() for line in match.group(2).splitlines() if line.startswith("*I ")]
    if any(item[2] == "O" for item in connections) and any(item[2] == "I" for item in connections):
        break
else:
    sys.exit(f"flat_drop_net: no loaded net in {source}")

names = {match.group(1): match.group(2) for match in re.finditer(r"^(\*\d+) (\S+)$", text, re.M)}
open(target, "w").write(text[:match.start()] + text[match.end():])
print(f"flat_drop_net: net {names.get(match.group(1), match.group(1))} left out of {target}")
