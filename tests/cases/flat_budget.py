#!/usr/bin/env python3
# ==========================================================================
# flat_budget.py : tile budgets with a leaf link window too narrow
# ==========================================================================
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The new table comes first, so it binds the leaf link's inputs. The flat
# run gives the leaf data more than 200 ps at SS and less than 100 ps at FF.
narrow = """[[timing.port]]
name      = ["leaf_valid", "leaf_data"]
modes     = ["func"]
input_ns  = [0.100, 0.200]

"""
first = text.find("[[timing.port]]")
if first < 0:
    sys.exit(f"flat_budget: no port budgets in {source}")
open(target, "w").write(text[:first] + narrow + text[first:])
print(f"flat_budget: leaf link inputs held to 100 to 200 ps in {target}")
