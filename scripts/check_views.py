#!/usr/bin/env python3
# ==========================================================================
# check_views.py : hand-off views against netlist, outline and GDS
# ==========================================================================

import argparse
import re
import sys

LEVELS = ("ann_tile", "ann_engine")

# Clocks of each port's arcs, first match. The register port and chain 19
# are on reg_clk, and scan_en reaches both clocks' flops.
PORT_CLOCKS = {
    "ann_engine": [(r"^reg_|^scan_(in|out)\[19\]$", {"reg_clk"}),
                   (r"^scan_en$", {"clk", "reg_clk"}),
                   (r"", {"clk"})],
    "ann_tile": [(r"", {"clk"})],
}

misses = []
notes = []


def miss(text):
    misses.append(text)
    print("MISS  " + text)


def note(text):
    notes.append(text)
    print("note  " + text)


# ================================================================ netlist
def netlist_ports(path, module):
    """Port bits of one module of a Verilog netlist, {bit: direction}."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = declaration.match(line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in (name.strip() for name in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports["%s[%d]" % (name, bit)] = direction
    if not inside:
        raise ValueError("no module %s in %s" % (module, path))
    if not ports:
        raise ValueError("no ports of %s in %s" % (module, path))
    return ports


# ================================================================ Liberty
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_parse(path):
    with open(path) as liberty:
        tokens = liberty_tokens(liberty.read())
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attributes[token] = value
            position = end
        elif following == "(":
            end = tokens.index(")", position)
            args = [part.strip('"') for part in tokens[position + 2:end] if part != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            raise ValueError("%s: unread token %r" % (path, token))
    if len(stack) != 1:
        raise ValueError("%s: unbalanced braces" % path)
    return root


def liberty_cell(path, level):
    """{bit: (direction, is_clock, [(type, related pin)])} of the level's cell."""
    root = liberty_parse(path)
    libraries = root.first("library")
    if len(libraries) != 1:
        raise ValueError("%s: %d library groups" % (path, len(libraries)))
    library = libraries[0]
    widths = {}
    for bus_type in library.first("type"):
        widths[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
    cells = library.first("cell")
    if [cell.args[0] for cell in cells] != [level]:
        raise ValueError("%s: cells %s, wanted %s" % (path, [cell.args[0] for cell in cells], level))

    pins = {}

    def take(pin, direction, arcs):
        timing = [(group.attributes.get("timing_type", "combinational"), group.attributes.get("related_pin", ""))
                  for group in pin.first("timing")]
        pins[pin.args[0]] = (pin.attributes.get("direction", direction),
                             pin.attributes.get("clock") == "true", arcs + timing)

    for group in cells[0].groups:
        if group.kind == "pin":
            take(group, "", [])
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in widths:
                raise ValueError("%s: bus %s has no type" % (path, group.args[0]))
            high, low = widths[bus_type]
            step = 1 if low <= high else -1
            bits = ["%s[%d]" % (group.args[0], bit) for bit in range(low, high + step, step)]
            bus_arcs = [(timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin", ""))
                        for timing in group.first("timing")]
            listed = {pin.args[0]: pin for pin in group.first("pin")}
            for bit in bits:
                if bit in listed:
                    take(listed[bit], group.attributes.get("direction", ""), bus_arcs)
                else:
                    pins[bit] = (group.attributes.get("direction", ""), False, list(bus_arcs))
    return pins


def check_liberty(level, corner, path, ports):
    label = "%s %s Liberty" % (level, corner)
    pins = liberty_cell(path, level)
    for bit in sorted(set(ports) - set(pins)):
        miss("%s: netlist port %s has no pin" % (label, bit))
    for bit in sorted(set(pins) - set(ports)):
        miss("%s: pin %s is no netlist port" % (label, bit))
    clocks = {name for name, (direction, is_clock, arcs) in pins.items() if is_clock}
    for name in sorted(set(pins) & set(ports)):
        direction, is_clock, arcs = pins[name]
        if direction != ports[name]:
            miss("%s: pin %s is %s, netlist %s" % (label, name, direction, ports[name]))
        for kind, related in arcs:
            if kind in ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"):
                if not is_clock:
                    miss("%s: %s arc on %s, which is no clock" % (label, kind, name))
                continue
            if related not in ports or ports[related] != "input":
                miss("%s: %s arc of %s relates to %s, no netlist input" % (label, kind, name, related))
            elif kind in ("setup_rising", "hold_rising", "rising_edge", "setup_falling", "hold_falling",
                          "falling_edge") and related not in clocks:
                miss("%s: %s arc of %s relates to %s, no clock" % (label, kind, name, related))
        kinds = {(kind, related) for kind, related in arcs}
        related_clocks = {related for kind, related in kinds if related in clocks and related != name}
        wanted = next(wanted for pattern, wanted in PORT_CLOCKS[level] if re.search(pattern, name))
        if not is_clock and related_clocks and related_clocks != wanted:
            miss("%s: %s has arcs to %s, wanted %s" % (label, name, " ".join(sorted(related_clocks)),
                                                       " ".join(sorted(wanted))))
        if direction == "output" and not any(kind in ("rising_edge", "falling_edge", "combinational")
                                             for kind, related in kinds):
            miss("%s: output %s has no arc" % (label, name))
        if direction == "input" and not is_clock:
            for kind, related in kinds:
                pair = {"setup_rising": "hold_rising", "hold_rising": "setup_rising"}.get(kind)
                if pair and (pair, related) not in kinds:
                    miss("%s: input %s has %s to %s without %s" % (label, name, kind, related, pair))
            if not kinds:
                note("%s: input %s has no arc" % (label, name))
    return {name: (direction, is_clock, sorted(set(arcs))) for name, (direction, is_clock, arcs) in pins.items()}


# ==================================================================== LEF
def lef_macro(path, level):
    """SIZE, {pin: (direction, use, [(layer, x0, y0, x1, y1)])} and the OBS layers."""
    size = None
    pins = {}
    obstruction_layers = set()
    section = None
    pin = None
    layer = None
    found = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                found = words[1] == level
                section = "macro" if found else None
            if not found:
                continue
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = ["", "", []]
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and len(words) > 1 and words[1] == pin and section == "pin":
                section = "macro"
            elif key == "END" and len(words) > 1 and words[1] == level:
                break
            elif key == "DIRECTION" and section == "pin":
                pins[pin][0] = words[1].lower()
            elif key == "USE" and section == "pin":
                pins[pin][1] = words[1].upper()
            elif key == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstruction_layers.add(layer)
            elif key == "RECT" and section == "pin":
                pins[pin][2].append((layer,) + tuple(float(word) for word in words[1:5]))
    if size is None:
        raise ValueError("no MACRO %s with a SIZE in %s" % (level, path))
    return size, pins, obstruction_layers


def check_lef(level, path, ports, outline):
    label = "%s LEF" % level
    size, pins, obstruction_layers = lef_macro(path, level)
    if abs(size[0] - outline[0]) > 0.0005 or abs(size[1] - outline[1]) > 0.0005:
        miss("%s: size %.3f x %.3f um, frozen outline %.3f x %.3f um" % (label, size[0], size[1], *outline))
    if not obstruction_layers:
        miss("%s: no obstructions" % label)
    signals = {name: value for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    for bit in sorted(set(ports) - set(signals)):
        miss("%s: netlist port %s has no pin" % (label, bit))
    for bit in sorted(set(signals) - set(ports)):
        miss("%s: pin %s is no netlist port" % (label, bit))
    for name in sorted(set(signals) & set(ports)):
        if signals[name][0] != ports[name]:
            miss("%s: pin %s is %s, netlist %s" % (label, name, signals[name][0], ports[name]))
        if not signals[name][2]:
            miss("%s: pin %s has no shape" % (label, name))
    for use in ("POWER", "GROUND"):
        if not any(value[1] == use for value in pins.values()):
            miss("%s: no %s pin" % (label, use.lower()))
    return size, pins


# ========================================================= specification
def spec_outlines(text):
    """{level: (width, height)} from the outline table."""
    outlines = {}
    for level, width, height in re.findall(r"^(\w+)\s+([0-9.]+) x ([0-9.]+)\s+[0-9,.]+\s*$", text, re.M):
        name = {"engine": "ann_engine", "tile": "ann_tile"}.get(level)
        if name:
            outlines[name] = (float(width), float(height))
    for level in LEVELS:
        if level not in outlines:
            raise ValueError("specification: no outline of %s" % level)
    return outlines


def spec_south_edge(text):
    """Layer, pitch and the port groups of the south edge, west to east."""
    found = re.search(r"The south edge carries its pins on (M\d+) at a pitch of ([0-9.]+) um", text)
    if not found:
        raise ValueError("specification: no sentence on the south edge's layer and pitch")
    rest = text[found.end():]
    table = re.search(r"^=+\s+=+\s*\n\s*order\s+pins\s*\n=+\s+=+\s*\n(.*?)\n=+\s+=+\s*$", rest, re.M | re.S)
    if not table:
        raise ValueError("specification: no pin order table after the south edge's sentence")
    groups = []
    for line in table.group(1).splitlines():
        order = re.match(r"^(\d+)\s+(.*)$", line)
        if order:
            groups.append(re.findall(r"``([\w\[\]]+)``", order.group(2)))
        elif line.strip() and groups:
            groups[-1] += re.findall(r"``([\w\[\]]+)``", line)
        elif line.strip():
            raise ValueError("specification: unread line in the pin order table: %r" % line)
    if not groups:
        raise ValueError("specification: empty pin order table")
    return found.group(1), float(found.group(2)), groups


def bit_key(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def check_south_edge(pins, ports, layer, pitch, groups):
    label = "ann_engine LEF"
    wanted = []
    for group in groups:
        for port in group:
            bits = sorted((bit for bit in ports if bit_key(bit)[0] == port), key=lambda bit: bit_key(bit)[1])
            if not bits:
                miss("%s: specified south edge port %s is no netlist port" % (label, port))
            wanted += bits
    south = []
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        if min(shape[2] for shape in shapes) <= 0.0005:
            south.append((min(shape[1] for shape in shapes), name, {shape[0] for shape in shapes}))
    south.sort()
    placed = [name for x, name, layers in south]
    for index, (name, want) in enumerate(zip(placed, wanted)):
        if name != want:
            miss("%s: south edge pin %d is %s, wanted %s" % (label, index + 1, name, want))
            break
    if len(placed) != len(wanted):
        miss("%s: %d pins on the south edge, %d specified" % (label, len(placed), len(wanted)))
    for x, name, layers in south:
        if layers != {layer}:
            miss("%s: south edge pin %s on %s, specified %s" % (label, name, " ".join(sorted(layers)), layer))
    for (x0, name0, layers0), (x1, name1, layers1) in zip(south, south[1:]):
        if abs(x1 - x0 - pitch) > 0.0005:
            miss("%s: pins %s and %s %.3f um apart, pitch %.3f um" % (label, name0, name1, x1 - x0, pitch))
    if south:
        print("ann_engine LEF: %d south edge pins from x %.3f to %.3f um on %s" %
              (len(south), south[0][0], south[-1][0], layer))


# ==================================================================== GDS
def layer_map(path):
    """{(layer, datatype): name} from the kit's LEF/DEF layer map."""
    with open(path) as technology:
        text = technology.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise ValueError("no LEF/DEF layer map in %s" % path)
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1)):
        names[(int(layer), int(datatype))] = name
    return names


def check_gds(level, path, size, pins, names):
    import klayout.db

    label = "%s LEF and GDS" % level
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.cell(level)
    if top is None:
        miss("%s: no cell %s in the GDS" % (label, level))
        return
    scale = layout.dbu
    labels = {}
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if name == "DIEAREA":
            boxes = [shape.bbox() for shape in top.shapes(index).each()]
            if len(boxes) == 1:
                outline = boxes[0]
        elif name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append(
                        (name[:-len(".LABEL")], shape.text_pos.x * scale, shape.text_pos.y * scale))
    if outline is None:
        miss("%s: no single die area shape in the GDS" % label)
    else:
        box = (outline.left * scale, outline.bottom * scale, outline.right * scale, outline.top * scale)
        if max(abs(box[0]), abs(box[1]), abs(box[2] - size[0]), abs(box[3] - size[1])) > 0.0005:
            miss("%s: GDS die area %.3f %.3f %.3f %.3f um, LEF size %.3f x %.3f um" % (label, *box, *size))
    for name in sorted(set(pins) - set(labels)):
        miss("%s: pin %s has no label in the GDS" % (label, name))
    for name in sorted(set(labels) - set(pins)):
        miss("%s: GDS label %s is no LEF pin" % (label, name))
    for name in sorted(set(pins) & set(labels)):
        shapes = pins[name][2]
        lef_layers = {shape[0] for shape in shapes}
        for layer, x, y in labels[name]:
            if layer not in lef_layers:
                miss("%s: pin %s on %s in LEF, %s in GDS" % (label, name, " ".join(sorted(lef_layers)), layer))
                continue
            if not any(shape[0] == layer and shape[1] - 0.0005 <= x <= shape[3] + 0.0005 and
                       shape[2] - 0.0005 <= y <= shape[4] + 0.0005 for shape in shapes):
                miss("%s: pin %s label at %.3f %.3f um outside its LEF shapes on %s" % (label, name, x, y, layer))
    print("%s: die area and %d pins compared, %d labels" %
          (label, len(set(pins) & set(labels)), sum(len(value) for value in labels.values())))


# =================================================================== main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    options = parser.parse_args()

    with open(options.spec) as spec:
        text = spec.read()
    outlines = spec_outlines(text)
    corners = options.corners.split()

    lef_pins = {}
    lef_sizes = {}
    for level in LEVELS:
        folder = "%s/%s" % (options.views, level)
        ports = netlist_ports("%s/%s.v" % (folder, level), level)
        print("%s netlist: %d port bits" % (level, len(ports)))
        views = {}
        for corner in corners:
            views[corner] = check_liberty(level, corner, "%s/%s_%s.lib" % (folder, level, corner), ports)
            print("%s %s Liberty: %d pins, %d arcs" %
                  (level, corner, len(views[corner]), sum(len(value[2]) for value in views[corner].values())))
        for corner in corners[1:]:
            for name in sorted(set(views[corner]) | set(views[corners[0]])):
                if views[corner].get(name) and views[corners[0]].get(name) and \
                        views[corner][name][2] != views[corners[0]][name][2]:
                    miss("%s Liberty: pin %s has other arcs at %s than at %s" % (level, name, corner, corners[0]))
        lef_sizes[level], lef_pins[level] = check_lef(level, "%s/%s.lef" % (folder, level), ports, outlines[level])
        print("%s LEF: %d pins, size %.3f x %.3f um" % (level, len(lef_pins[level]), *lef_sizes[level]))
        if level == "ann_engine":
            layer, pitch, groups = spec_south_edge(text)
            check_south_edge(lef_pins[level], ports, layer, pitch, groups)

    check_gds("ann_tile", "%s/ann_tile/ann_tile.gds" % options.views, lef_sizes["ann_tile"], lef_pins["ann_tile"],
              layer_map(options.layer_map))

    verdict = "FAIL" if misses else "PASS"
    print("check_views: %d misses, %d notes, %s" % (len(misses), len(notes), verdict))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, ImportError) as error:
        print("MISS  check_views could not run: %s" % error)
        print("check_views: FAIL")
        sys.exit(1)
