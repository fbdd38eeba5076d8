#!/usr/bin/env python3
# ==========================================================================
# spare_cut.py : DEF copies with spares cut or a revision cell moved
# ==========================================================================
"""Usage:
  spare_cut.py region SOURCE TARGET LEF [LEF ...]
  spare_cut.py shift SOURCE TARGET BIT high|low

region drops every spare_ component whose cluster centre lies in the
south-west quarter of the die and prints that quarter in um. shift moves
one cell of a revision pair by one site, away from the other cell.
"""

import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_")
PLACED = re.compile(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\w+)")


def fail(message):
    print(f"spare_cut: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and name not in sizes:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def split_def(path):
    """Header lines, component statements (each a list of lines), the rest."""
    lines = open(path).read().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if re.match(r"\s*COMPONENTS\s+\d+\s*;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == "END COMPONENTS"), None)
    if start is None or end is None:
        fail(f"{path} has no COMPONENTS section")
    statements = []
    for line in lines[start + 1:end]:
        if line.strip().startswith("- ") or not statements:
            statements.append([line])
        else:
            statements[-1].append(line)
    return lines[:start + 1], statements, lines[end:]


def fields(statement):
    text = " ".join(line.strip() for line in statement)
    words = text.split()
    placed = PLACED.search(text)
    return words[1].replace("\\", ""), words[2], placed


def write_def(path, header, statements, rest):
    header[-1] = re.sub(r"\d+", str(len(statements)), header[-1], count=1)
    with open(path, "w") as output:
        output.writelines(header)
        for statement in statements:
            output.writelines(statement)
        output.writelines(rest)


def cut_region(source, target, lefs):
    sizes = read_sizes(lefs)
    header, statements, rest = split_def(source)
    text = "".join(header)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = [(int(x), int(y)) for x, y in
              re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA[^;]*;", text).group(0))]
    left, bottom = min(x for x, _ in points), min(y for _, y in points)
    right, top = max(x for x, _ in points), max(y for _, y in points)
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2

    centres = defaultdict(list)
    for statement in statements:
        name, master, placed = fields(statement)
        spare = SPARE.match(name)
        if spare is None:
            continue
        if placed is None or master not in sizes:
            fail(f"spare {name} has no placement or no LEF size")
        width, height = sizes[master]
        centres[spare.group(1)].append((int(placed.group(2)) / units + width / 2,
                                        int(placed.group(4)) / units + height / 2))
    cut = {number for number, members in centres.items()
           if sum(x for x, _ in members) / len(members) < middle_x / units
           and sum(y for _, y in members) / len(members) < middle_y / units}
    if not cut:
        fail(f"no spare cluster in the south-west quarter of {source}")

    kept = []
    for statement in statements:
        spare = SPARE.match(fields(statement)[0])
        if spare is None or spare.group(1) not in cut:
            kept.append(statement)
    write_def(target, header, kept, rest)
    print(f"{left / units} {bottom / units} {middle_x / units} {middle_y / units} {len(cut)}")


def shift_cell(source, target, bit, side):
    header, statements, rest = split_def(source)
    site = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)",
                     "".join(header), re.M)
    if site is None:
        fail(f"{source} has no ROW with a step")
    names = {side: f"rev_bit[{bit}].u_pair.u_{side}" for side in ("high", "low")}
    found = {}
    for index, statement in enumerate(statements):
        name, _, placed = fields(statement)
        for key, wanted in names.items():
            if name == wanted and placed:
                found[key] = (index, int(placed.group(2)))
    if len(found) != 2:
        fail(f"revision bit {bit} pair not found in {source}")
    other = "low" if side == "high" else "high"
    index, x = found[side]
    step = int(site.group(1)) if x >= found[other][1] else -int(site.group(1))
    moved = [PLACED.sub(lambda match: match.group(1) + str(int(match.group(2)) + step) +
                        "".join(match.group(3, 4, 5, 6)), line) for line in statements[index]]
    if moved == statements[index]:
        fail(f"placement of {names[side]} is not on one line")
    statements[index] = moved
    write_def(target, header, statements, rest)
    print(f"{names[side]} moved by {step}")


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "region":
        cut_region(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 6 and sys.argv[1] == "shift" and sys.argv[5] in ("high", "low"):
        shift_cell(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
    else:
        print(__doc__, file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
