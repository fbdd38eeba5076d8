#!/usr/bin/env python3
# ==========================================================================
# spare_cover.py : spare cluster cover and revision field of a layout
# ==========================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

TOP_LEVEL = "ann_engine"
RADIUS_UM = 20
LISTED = 20
REVISION_BITS = 8

ROLES = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2",
         "dff0", "dff1", "tiehi", "tielo")
ROLE_FUNCTION = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2",
                 "aoi21": "AOI21", "oai21": "OAI21", "xor2": "XOR2",
                 "dff0": "DFFHQN", "dff1": "DFFHQN",
                 "tiehi": "TIEHI", "tielo": "TIELO"}
FUNCTION_NEED = Counter(ROLE_FUNCTION.values())
SPARE_VTS = ("R", "L")

SPARE_NAME = re.compile(r"^spare_(\d+)_(%s)$" % "|".join(ROLES))
SPARE_MASTER = re.compile(r"^(INV|BUF|NAND2|NOR2|AOI21|OAI21|XOR2|DFFHQN|TIEHI|TIELO)"
                          r"x([0-9a-z]+)_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+\s*(?:(UNPLACED)\b|(?:PLACED|FIXED|COVER)"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
INDEX = re.compile(r"\[\d+\]")

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
BLOCK_CLASSES = ("BLOCK", "RING", "PAD", "COVER")
TURNED = ("E", "W", "FE", "FW")
NORTH_ROW = ("N", "FN")

# Revision pairs, by cell: master and output pin
REVISION_CELLS = {"high": ("TIEHIx1_ASAP7_75t_R", "H"),
                  "low": ("TIELOx1_ASAP7_75t_R", "L")}


class Unreadable(Exception):
    pass


# ================================================================== LEF
def read_lefs(paths, problems):
    """Size (um) and kind of every macro: block, physical or cell."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            problems.append(f"cannot read LEF {path} ({error.strerror})")
            continue
        name = None
        size = None
        kind = None
        skipping = False
        found = 0
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if skipping:
                    skipping = not (keyword == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if keyword == "PROPERTYDEFINITIONS":
                    skipping = True
                elif keyword == "MACRO" and len(words) >= 2:
                    name, size, kind = words[1], None, None
                elif name is None:
                    continue
                elif keyword == "CLASS" and kind is None:
                    kind = macro_kind(name, words[1:])
                elif keyword == "SIZE" and size is None and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif keyword == "END" and words[1:2] == [name]:
                    if size is None:
                        problems.append(f"LEF {path}: macro {name} has no SIZE")
                    else:
                        masters[name] = (size[0], size[1], kind or macro_kind(name, []))
                        found += 1
                    name = None
        if found == 0:
            problems.append(f"LEF {path} defines no macro")
    return masters


def macro_kind(name, words):
    words = [word for word in words if word != ";"]
    if words and words[0] in BLOCK_CLASSES:
        return "block"
    if words and words[0] == "ENDCAP":
        return "physical"
    if words[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]) or words[1:2] == ["ENDCAP"]:
        return "physical"
    if name.startswith(PHYSICAL_PREFIXES):
        return "physical"
    return "cell"


# ================================================================== DEF
class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "width", "height")

    def __init__(self, name, master, x, y, orient, width, height):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.width = width
        self.height = height

    def centre2(self):
        """Centre in doubled DEF units, so that it stays an integer."""
        return 2 * self.x + self.width, 2 * self.y + self.height


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.declared = None
        self.parsed = 0
        self.cells = []
        self.spares = []
        self.blocks = 0
        self.physical = 0
        self.unparsed = []
        self.unknown = Counter()
        self.unplaced = []
        self.nets_text = None


def read_def(path, masters, want_nets):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path} ({error.strerror})")

    with handle:
        # header
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                xs = [int(point[0]) for point in points]
                ys = [int(point[1]) for point in points]
                if xs:
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                layout.declared = int(words[1]) if len(words) >= 2 and words[1].isdigit() else None
                break
        else:
            raise Unreadable(f"DEF {path} has no COMPONENTS section")
        if layout.units is None:
            raise Unreadable(f"DEF {path} has no UNITS DISTANCE MICRONS line")

        # components
        units = layout.units
        closed = False
        pending = None
        for line in handle:
            text = line.strip()
            if pending is None:
                if text.startswith("- ") and text.endswith(";"):
                    add_component(layout, text, masters, units)
                    continue
                if text == "END COMPONENTS":
                    closed = True
                    break
                if not text or text.startswith("#"):
                    continue
                if not text.startswith("- "):
                    note_unparsed(layout, text)
                    continue
                pending = text
            else:
                pending += " " + text
            if pending.endswith(";"):
                add_component(layout, pending, masters, units)
                pending = None
        if not closed:
            raise Unreadable(f"COMPONENTS section of {path} is not closed")

        # nets, read whole and searched only for the revision cells
        if want_nets:
            rest = handle.read()
            start = re.search(r"^\s*NETS\s+\d+\s*;", rest, re.M)
            end = rest.find("END NETS", start.end()) if start else -1
            if start and end >= 0:
                layout.nets_text = rest[start.end():end]
    return layout


def note_unparsed(layout, text):
    layout.unparsed.append(text[:120])


def add_component(layout, text, masters, units):
    layout.parsed += 1
    words = text.split(None, 3)
    if len(words) < 3 or words[0] != "-":
        note_unparsed(layout, text)
        return
    name = words[1].replace("\\", "")
    master = words[2]
    placed = PLACEMENT.search(text)
    if placed is None or not text.endswith(";"):
        note_unparsed(layout, text)
        return
    entry = masters.get(master)
    if entry is None:
        layout.unknown[master] += 1
        return
    width, height, kind = entry
    if kind == "physical":
        layout.physical += 1
        return
    if kind == "block":
        layout.blocks += 1
        return
    if placed.group(1):
        layout.unplaced.append(name)
        return
    orient = placed.group(4)
    width = round(width * units)
    height = round(height * units)
    if orient in TURNED:
        width, height = height, width
    cell = Component(name, master, int(placed.group(2)), int(placed.group(3)), orient, width, height)
    if name.startswith("spare_"):
        layout.spares.append(cell)
    else:
        layout.cells.append(cell)


# ============================================================ clusters
class Cluster:
    def __init__(self, number):
        self.number = number
        self.members = {}
        self.complete = False
        self.missing = []
        self.box = None
        self.centroid = None


def build_clusters(spares):
    """Group spares by cluster number and judge each by its masters."""
    clusters = {}
    misnamed = []
    mismatched = []
    slvt = []
    for cell in spares:
        named = SPARE_NAME.match(cell.name)
        function = SPARE_MASTER.match(cell.master)
        if function and function.group(3) == "SL":
            slvt.append(cell)
        if named is None:
            misnamed.append((cell, "name does not parse"))
            continue
        number, role = named.group(1), named.group(2)
        if function is None or function.group(1) != ROLE_FUNCTION[role] or \
                (role.startswith("tie") and function.group(2) != "1"):
            mismatched.append((cell, role))
        cluster = clusters.setdefault(number, Cluster(number))
        if role in cluster.members:
            misnamed.append((cell, "name repeated"))
            continue
        cluster.members[role] = cell

    for cluster in clusters.values():
        have = Counter()
        for cell in cluster.members.values():
            function = SPARE_MASTER.match(cell.master)
            if function is None or function.group(3) not in SPARE_VTS:
                continue
            if function.group(1) in ("TIEHI", "TIELO") and function.group(2) != "1":
                continue
            have[function.group(1)] += 1
        short = FUNCTION_NEED - have
        cluster.missing = sorted(short.elements())
        cluster.complete = not short and len(cluster.members) == len(ROLES)
        if cluster.complete:
            centres = [cell.centre2() for cell in cluster.members.values()]
            sums = [x + y for x, y in centres]
            differences = [x - y for x, y in centres]
            cluster.box = (min(sums), max(sums), min(differences), max(differences))
            cluster.centroid = (sum(x for x, _ in centres) / len(centres),
                                sum(y for _, y in centres) / len(centres))
    return clusters, misnamed, mismatched, slvt


def reach(box, u, v):
    """Manhattan distance from a point to the farthest member of a cluster.

    With u = x + y and v = x - y, |dx| + |dy| = max(|du|, |dv|), so the
    farthest member is found from the cluster's extremes in u and v."""
    umin, umax, vmin, vmax = box
    distance = u - umin
    if umax - u > distance:
        distance = umax - u
    if v - vmin > distance:
        distance = v - vmin
    if vmax - v > distance:
        distance = vmax - v
    return distance


# =============================================================== cover
def cover(cells, clusters, step):
    """Cover distance (doubled DEF units) of every cell, math.inf if none."""
    complete = [cluster for cluster in clusters if cluster.complete]
    distances = [math.inf] * len(cells)
    if not complete:
        return distances

    grid = defaultdict(list)
    for cluster in complete:
        key = (int(cluster.centroid[0] // step), int(cluster.centroid[1] // step))
        grid[key].append(cluster)
    xs = [key[0] for key in grid]
    ys = [key[1] for key in grid]

    buckets = defaultdict(list)
    for index, cell in enumerate(cells):
        x, y = cell.centre2()
        buckets[(x // step, y // step)].append(index)

    for (column, row), members in buckets.items():
        left, bottom = column * step, row * step
        right, top = left + step, bottom + step
        corners = [(x + y, x - y) for x in (left, right) for y in (bottom, top)]
        last_ring = max(abs(column - min(xs)), abs(column - max(xs)),
                        abs(row - min(ys)), abs(row - max(ys)))

        # Rings of cluster buckets outward, until no farther cluster can
        # be nearer than the best bound over the bucket's corners.
        seen = []
        bound = math.inf
        ring = 0
        while ring <= last_ring:
            for key in ring_keys(column, row, ring):
                for cluster in grid.get(key, ()):
                    seen.append(cluster)
                    farthest = max(reach(cluster.box, u, v) for u, v in corners)
                    if farthest < bound:
                        bound = farthest
            if ring * step >= bound:
                break
            ring += 1

        candidates = []
        for cluster in seen:
            cx, cy = cluster.centroid
            gap = max(left - cx, 0, cx - right) + max(bottom - cy, 0, cy - top)
            if gap <= bound:
                candidates.append(cluster.box)
        for index in members:
            x, y = cells[index].centre2()
            u, v = x + y, x - y
            best = math.inf
            for box in candidates:
                distance = reach(box, u, v)
                if distance < best:
                    best = distance
            distances[index] = best
    return distances


def ring_keys(column, row, ring):
    if ring == 0:
        yield (column, row)
        return
    for offset in range(-ring, ring + 1):
        yield (column + offset, row - ring)
        yield (column + offset, row + ring)
    for offset in range(-ring + 1, ring):
        yield (column - ring, row + offset)
        yield (column + ring, row + offset)


def unit_of(name, level):
    path = name.split(".")
    if len(path) < 2:
        return "(top level)"
    depth = 2 if level == TOP_LEVEL and path[0] in ("u_front", "u_back") and len(path) > 2 else 1
    return INDEX.sub("", ".".join(path[:depth]))


# ============================================================ revision
def read_revision(layout, problems):
    """Pairs by bit, and the loads on each revision cell's output."""
    pairs = {}
    by_name = {cell.name: cell for cell in layout.cells if cell.name.startswith("rev_bit[")}
    outputs = {}
    for bit in range(REVISION_BITS):
        pair = {}
        for side, (master, pin) in REVISION_CELLS.items():
            name = f"rev_bit[{bit}].u_pair.u_{side}"
            cell = by_name.get(name)
            if cell is None:
                problems.append(f"revision bit {bit}: no {side} cell")
            elif cell.master != master:
                problems.append(f"revision bit {bit}: {side} cell is {cell.master}, not {master}")
                cell = None
            pair[side] = cell
            outputs[(name, pin)] = name
        pairs[bit] = pair

    # Loads per revision output: every other connection on its net,
    # instance pins and ports alike.
    loads = defaultdict(int)
    if layout.nets_text is None:
        problems.append("no complete NETS section for the revision field")
    text = layout.nets_text or ""
    position = text.find("rev_bit")
    while position >= 0:
        start = text.rfind(";", 0, position) + 1
        end = text.find(";", position)
        if end < 0:
            end = len(text)
        head = re.split(r"\s\+\s", text[start:end], maxsplit=1)[0]
        connections = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
        for connection in connections:
            if connection in outputs:
                loads[outputs[connection]] += len(connections) - 1
        position = text.find("rev_bit", end)
    return pairs, loads


def judge_revision(pairs, loads, expected, problems):
    rows = []
    value = 0
    for bit in range(REVISION_BITS):
        high, low = pairs[bit]["high"], pairs[bit]["low"]
        if high is None or low is None:
            rows.append((bit, high, low, "-", "-", "-"))
            value = None
            continue
        left, right = (high, low) if high.x <= low.x else (low, high)
        same_row = high.y == low.y and (high.orient in NORTH_ROW) == (low.orient in NORTH_ROW)
        abut = same_row and right.x == left.x + left.width
        if not abut:
            problems.append(f"revision bit {bit}: pair does not abut")
        high_loads, low_loads = loads[high.name], loads[low.name]
        if high_loads and low_loads:
            problems.append(f"revision bit {bit}: both cells drive loads")
            driver = "both"
        elif not high_loads and not low_loads:
            problems.append(f"revision bit {bit}: neither cell drives a load")
            driver = "none"
        else:
            driver = "high" if high_loads else "low"
        if driver in ("high", "low") and value is not None:
            value |= (driver == "high") << bit
        else:
            value = None
        rows.append((bit, high, low, "yes" if abut else "no", driver, str(high_loads + low_loads)))
    if expected is None:
        problems.append("no expected revision given (--revision)")
    elif value is None:
        problems.append(f"revision undecided, expected 0x{expected:02X}")
    elif value != expected:
        problems.append(f"revision 0x{value:02X}, expected 0x{expected:02X}")
    return rows, value


def reasons(problems):
    """Verdict reasons, with the same revision miss on several bits joined."""
    joined = {}
    for problem in problems:
        found = re.match(r"^revision bit (\d+): (.*)$", problem)
        if found:
            joined.setdefault(found.group(2), []).append(found.group(1))
        else:
            joined[problem] = None
    lines = []
    for kind, bits in joined.items():
        if bits is None:
            lines.append(kind)
        else:
            lines.append(f"revision bit{'s' if len(bits) > 1 else ''} {' '.join(bits)}: {kind}")
    if len(lines) > 6:
        lines = lines[:6] + [f"{len(lines) - 6} more listed above"]
    return lines


# ============================================================== report
class Report:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)

    def title(self, text):
        self.add()
        self.add(f"{'=' * 8} {text} {'=' * max(4, 66 - len(text))}")

    def table(self, header, rows, right=()):
        widths = [len(cell) for cell in header]
        for row in rows:
            widths = [max(width, len(cell)) for width, cell in zip(widths, row)]

        def line(cells):
            parts = [cell.rjust(width) if index in right else cell.ljust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths))]
            return "  ".join(parts).rstrip()
        self.add(line(header))
        self.add(line(["-" * width for width in widths]))
        for row in rows:
            self.add(line(row))


def figure(value, units):
    if value == math.inf:
        return "none"
    return f"{value / units:.2f}"


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def distance_text(value, units):
    if value == math.inf:
        return "no complete cluster"
    return f"{value / units:.2f} um"


def point(cell, units):
    x, y = cell.centre2()
    return f"({x / (2 * units):.3f}, {y / (2 * units):.3f})"


# ================================================================= main
def parse_arguments():
    parser = argparse.ArgumentParser(description="Spare cluster cover and revision field of a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--level", required=True, help="ann_tile, or ann_engine with its revision field")
    parser.add_argument("--revision", help="expected revision at the top, e.g. 0x01")
    parser.add_argument("--report", required=True, help="report file")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    problems = []
    report = Report()
    report.add(f"spare_cover report, level {arguments.level}")
    report.add(f"DEF  {arguments.def_file}")
    note = ""
    try:
        note = run(arguments, report, problems)
    except Unreadable as error:
        problems.append(str(error))
    except (ValueError, IndexError) as error:
        problems.append(f"unreadable input ({error})")

    if problems:
        report.title("Misses")
        for problem in problems:
            report.add(f"MISS  {problem}")
        verdict = f"spare_cover: FAIL {arguments.level}: " + "; ".join(reasons(problems))
    else:
        verdict = f"spare_cover: PASS {arguments.level}: {note}"
    report.add()
    report.add(verdict)

    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    try:
        with open(arguments.report, "w") as output:
            output.write(text)
    except OSError as error:
        print(f"spare_cover: FAIL cannot write {arguments.report} ({error.strerror})")
        return 1
    return 1 if problems else 0


def run(arguments, report, problems):
    level = arguments.level
    top = level == TOP_LEVEL
    expected = None
    if arguments.revision is not None:
        try:
            expected = int(arguments.revision, 0)
        except ValueError:
            expected = None
        if expected is None or not 0 <= expected < 1 << REVISION_BITS:
            problems.append(f"revision {arguments.revision} is not an {REVISION_BITS}-bit number")
            expected = None
        if not top:
            problems.append(f"--revision given, but {level} has no revision field")

    masters = read_lefs(arguments.lefs, problems)
    layout = read_def(arguments.def_file, masters, top)
    units = layout.units

    # input sanity
    if layout.design != level:
        problems.append(f"DEF design is {layout.design}, not {level}")
    if layout.declared != layout.parsed:
        problems.append(f"COMPONENTS declares {layout.declared}, {layout.parsed} read")
    if layout.unparsed:
        problems.append(f"{count(len(layout.unparsed), 'unreadable COMPONENTS line')}, first: {layout.unparsed[0]}")
    for master, instances in sorted(layout.unknown.items()):
        problems.append(f"master {master} ({count(instances, 'instance')}) is in no LEF")
    if layout.unplaced:
        problems.append(f"{count(len(layout.unplaced), 'standard cell')} unplaced, first {layout.unplaced[0]}")
    if not layout.spares:
        problems.append("no spare cells")

    clusters, misnamed, mismatched, slvt = build_clusters(layout.spares)
    ordered = sorted(clusters.values(), key=lambda cluster: int(cluster.number))
    complete = [cluster for cluster in ordered if cluster.complete]
    incomplete = [cluster for cluster in ordered if not cluster.complete]
    if misnamed:
        problems.append(f"{count(len(misnamed), 'spare name')} not parsed or repeated, first {misnamed[0][0].name}")
    if mismatched:
        cell, role = mismatched[0]
        problems.append(f"{count(len(mismatched), 'spare')} with a master unlike the role, first {cell.name} ({cell.master})")
    if slvt:
        problems.append(f"{count(len(slvt), 'SLVT spare')}, first {slvt[0].name}")
    if incomplete:
        problems.append(f"{count(len(incomplete), 'incomplete cluster')}, first spare_{incomplete[0].number}")

    # cover
    step = 2 * RADIUS_UM * units
    distances = cover(layout.cells, ordered, step)
    uncovered = [index for index, distance in enumerate(distances) if distance > step]
    worst = max(distances, default=0)
    if uncovered:
        problems.append(f"{count(len(uncovered), 'uncovered cell')}, worst {distance_text(worst, 2 * units)}")

    # areas
    def area(cell):
        return cell.width * cell.height / units ** 2
    spare_area = sum(area(cell) for cell in layout.spares)
    logic_area = sum(area(cell) for cell in layout.cells)
    cell_area = spare_area + logic_area
    share = 100 * spare_area / cell_area if cell_area else 0

    report.title("Summary")
    summary = [
        ("cover radius", f"{RADIUS_UM} um, Manhattan, cell centre to every member's centre"),
        ("cells to cover", f"{len(layout.cells)}"),
        ("blocks, physical", f"{layout.blocks}, {layout.physical} (not covered)"),
        ("clusters", f"{len(complete)} complete, {len(incomplete)} incomplete"),
        ("spare cells", f"{len(layout.spares)}"),
        ("spare area", f"{spare_area:.2f} um2"),
        ("standard-cell area", f"{cell_area:.2f} um2"),
        ("spare share", f"{share:.2f} %"),
        ("worst cover distance", distance_text(worst, 2 * units)),
        ("uncovered cells", f"{len(uncovered)}"),
    ]
    width = max(len(label) for label, _ in summary)
    for label, value in summary:
        report.add(f"{label.ljust(width)}  {value}")
    report.add("Standard-cell area is the area of the cells to cover plus the spare cells.")

    # spare naming and composition
    if misnamed or mismatched or slvt or incomplete:
        report.title("Spare misses")
        rows = [[cell.name, cell.master, reason] for cell, reason in misnamed[:LISTED]]
        rows += [[cell.name, cell.master, f"master is not a {role}"] for cell, role in mismatched[:LISTED]]
        rows += [[cell.name, cell.master, "SLVT"] for cell in slvt[:LISTED]]
        for cluster in incomplete[:LISTED]:
            absent = [role for role in ROLES if role not in cluster.members]
            miss = ("no " + " ".join(absent)) if absent else ("short of " + " ".join(cluster.missing))
            rows.append([f"spare_{cluster.number}", "-", miss])
        report.table(["spare", "master", "miss"], rows)

    if uncovered:
        report.title(f"Uncovered cells, first {min(LISTED, len(uncovered))} of {len(uncovered)}")
        rows = [[layout.cells[index].name, layout.cells[index].master,
                 point(layout.cells[index], units), figure(distances[index], 2 * units)]
                for index in uncovered[:LISTED]]
        report.table(["cell", "master", "centre (um)", "distance (um)"], rows, right=(3,))

    # units
    units_cells = defaultdict(list)
    for index, cell in enumerate(layout.cells):
        units_cells[unit_of(cell.name, level)].append(index)
    rows = []
    for unit in sorted(units_cells, key=lambda name: (name == "(top level)", name)):
        members = units_cells[unit]
        cells = [layout.cells[index] for index in members]
        left = min(2 * cell.x for cell in cells)
        bottom = min(2 * cell.y for cell in cells)
        right = max(2 * (cell.x + cell.width) for cell in cells)
        top_edge = max(2 * (cell.y + cell.height) for cell in cells)
        inside = sum(1 for cluster in complete
                     if all(left <= x <= right and bottom <= y <= top_edge
                            for x, y in (cell.centre2() for cell in cluster.members.values())))
        unit_worst = max(distances[index] for index in members)
        rows.append([unit, str(len(members)), figure(unit_worst, 2 * units), str(inside)])
    report.title("Units")
    report.add("Clusters count the complete clusters inside the box of the unit's cells.")
    report.table(["unit", "cells", "worst (um)", "clusters"], rows, right=(1, 2, 3))

    # threshold voltage mix
    report.title("Spare threshold voltage mix")
    vts = Counter()
    for cell in layout.spares:
        found = VT_SUFFIX.search(cell.master)
        vts[found.group(1) if found else "other"] += 1
    rows = [[vt, str(vts[vt]), f"{100 * vts[vt] / len(layout.spares):.1f}" if layout.spares else "0.0"]
            for vt in ("R", "L", "SL", "other")]
    report.table(["Vt", "cells", "share (%)"], rows, right=(1, 2))

    # revision field
    if top:
        pairs, loads = read_revision(layout, problems)
        rows, value = judge_revision(pairs, loads, expected, problems)
        report.title("Revision field")
        table = []
        for bit, high, low, abut, driver, load_count in rows:
            table.append([str(bit),
                          f"{point(high, units)} {high.orient}" if high else "missing",
                          f"{point(low, units)} {low.orient}" if low else "missing",
                          abut, driver, load_count])
        report.table(["bit", "high cell centre (um)", "low cell centre (um)", "abut", "driver", "loads"],
                     table, right=(0, 5))
        found = "undecided" if value is None else f"0x{value:02X}"
        wanted = "not given" if expected is None else f"0x{expected:02X}"
        report.add(f"revision {found}, expected {wanted}")

    return (f"{len(complete)} clusters cover {len(layout.cells)} cells, "
            f"worst {distance_text(worst, 2 * units)}")


if __name__ == "__main__":
    sys.exit(main())
