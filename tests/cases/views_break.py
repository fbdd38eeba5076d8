#!/usr/bin/env python3
# ==========================================================================
# views_break.py : broken copy of the hand-off views
# ==========================================================================

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
corners = ("SS", "TT", "FF")

for level in ("ann_tile", "ann_engine"):
    os.makedirs(os.path.join(target, level), exist_ok=True)
    names = ["%s.lef" % level, "%s.v" % level] + ["%s_%s.lib" % (level, corner) for corner in corners]
    if level == "ann_tile":
        names.append("ann_tile.gds")
    for name in names:
        path = os.path.join(target, level, name)
        if os.path.lexists(path):
            os.remove(path)
        os.symlink(os.path.abspath(os.path.join(source, level, name)), path)


def rewrite(level, name, change):
    path = os.path.join(target, level, name)
    with open(os.path.join(source, level, name)) as original:
        text = original.read()
    broken = change(text)
    if broken == text:
        sys.exit("views_break: nothing changed in " + path)
    os.remove(path)
    with open(path, "w") as copy:
        copy.write(broken)


# two neighbours of the input stream's data exchanged on the south edge
def exchange(text):
    text = re.sub(r"\b(PIN|END) s_axis_tdata\[7\]", r"\1 s_axis_tdata[@]", text)
    text = re.sub(r"\b(PIN|END) s_axis_tdata\[8\]", r"\1 s_axis_tdata[7]", text)
    return re.sub(r"\b(PIN|END) s_axis_tdata\[@\]", r"\1 s_axis_tdata[8]", text)


rewrite("ann_engine", "ann_engine.lef", exchange)

# an output of the tile declared an input at one corner
rewrite("ann_tile", "ann_tile_TT.lib",
        lambda text: re.sub(r'(pin\("leaf_ready"\) \{\s*direction : )output', r"\1input", text))

# a tile pin moved to another layer in the abstract
rewrite("ann_tile", "ann_tile.lef",
        lambda text: re.sub(r"(PIN result_valid\n(?:(?!END result_valid).*\n)*?\s*LAYER )M4", r"\1M5", text))

# the register port's acknowledge launched by the core clock at one corner
def relaunch(text):
    start = text.index('pin("reg_ack") {')
    end = re.compile(r"\n    (pin|bus)\(").search(text, start + 1).start()
    return text[:start] + text[start:end].replace('related_pin : "reg_clk"', 'related_pin : "clk"') + text[end:]


rewrite("ann_engine", "ann_engine_FF.lib", relaunch)
