#!/usr/bin/env python3
# ==========================================================================
# scan_bad_chain.py : netlist with one scan chain broken
# ==========================================================================
import re
import sys

source, target, mode = sys.argv[1:4]
text = open(source).read()

# ============================================================ scan flops
instance = re.compile(r"^ (SDFHx\d+_ASAP7_75t_[A-Z]+) +(\S+) +\((.*?)\);$", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = []
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    flops.append((match.group(2), pins, match.start(3), match.end(3)))
by_si = {pins["SI"]: name for name, pins, _, _ in flops}
by_name = {name: (pins, start, end) for name, pins, start, end in flops}

# ================================================================ follow
# Start from a flop a few hundred into the file whose QN drives the next
# flop's SI directly, and walk five stages down the chain.
run = None
for name, _, _, _ in flops[300:]:
    chain = [name]
    while len(chain) < 6 and by_name[chain[-1]][0]["QN"] in by_si:
        chain.append(by_si[by_name[chain[-1]][0]["QN"]])
    if len(chain) == 6:
        run = chain
        break
if run is None:
    sys.exit("scan_bad_chain: no run of six directly linked flops")


def replace_si(text, name, net):
    _, start, end = by_name[name]
    body = re.sub(r"\.SI\([^()]*\)", ".SI(" + net + ")", text[start:end])
    return body, start, end


# Exchanging the SI nets of the first and last flop of the run shortens the
# chain by five and leaves those five flops in a loop of their own.
edits = []
if mode == "swap":
    head, tail = run[0], run[5]
    edits.append(replace_si(text, head, by_name[tail][0]["SI"]))
    edits.append(replace_si(text, tail, by_name[head][0]["SI"]))
    print(f"scan_bad_chain: SI of {head} and {tail} exchanged")
elif mode == "cut":
    edits.append(replace_si(text, run[0], ""))
    print(f"scan_bad_chain: SI of {run[0]} left open")
else:
    sys.exit(f"scan_bad_chain: unknown mode {mode}")

for body, start, end in sorted(edits, key=lambda edit: -edit[1]):
    text = text[:start] + body + text[end:]
open(target, "w").write(text)
