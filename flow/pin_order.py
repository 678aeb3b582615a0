#!/usr/bin/env python3
import argparse
import csv
import re
import sys

DIE_AREA = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# edges of the L, counted from the bottom edge round to the left edge
EDGES = ("bottom", "right", "notch floor", "notch", "top", "left")


def read_pins(path):
    units, die = None, None
    with open(path) as lines:
        for line in lines:
            if units is None and (match := UNITS.search(line)):
                units = int(match.group(1))
            elif die is None and (match := DIE_AREA.search(line)):
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("PINS"):
                break
        text = []
        for line in lines:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA before PINS")
    statements = [statement for statement in " ".join(text).split(";") if statement.strip()]
    return units, die, statements


def pin_centre(statement):
    shape = LAYER.search(statement)
    place = PLACED.search(statement)
    if shape is None or place is None:
        return None
    layer = shape.group(1)
    x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
    dx, dy = ORIENTATIONS[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
    return layer, int(place.group(1)) + dx, int(place.group(2)) + dy


def nearest_edge(x, y, die):
    """Edge of the L nearest to the point, and the point's place along it."""
    left, bottom, right, top = die
    notch_x, notch_y = (left + right) / 2, (bottom + top) / 2
    distances = {
        "bottom": abs(y - bottom),
        "right": abs(x - right) if y <= notch_y else float("inf"),
        "notch floor": abs(y - notch_y) if x >= notch_x else float("inf"),
        "notch": abs(x - notch_x) if y >= notch_y else float("inf"),
        "top": abs(y - top) if x <= notch_x else float("inf"),
        "left": abs(x - left),
    }
    edge = min(EDGES, key=lambda name: distances[name])
    along = x if edge in ("bottom", "notch floor", "top") else y
    return edge, along


def main():
    parser = argparse.ArgumentParser(description="signal pins of the final DEF in order along each edge of the L")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, die, statements = read_pins(args.def_file)
    rows = []
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1]
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        centre = pin_centre(statement)
        if centre is None:
            sys.exit(f"{args.def_file}: pin {name} is not placed")
        layer, x, y = centre
        edge, along = nearest_edge(x, y, die)
        rows.append((EDGES.index(edge), along, name, direction.group(1).lower() if direction else "",
                     edge, x / units, y / units, layer))

    rows.sort()
    with open(args.output, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(("port", "direction", "edge", "x_um", "y_um", "layer"))
        for _, _, name, direction, edge, x, y, layer in rows:
            writer.writerow((name, direction, edge, f"{x:.3f}", f"{y:.3f}", layer))

    counts = {}
    for row in rows:
        counts[row[4]] = counts.get(row[4], 0) + 1
    print(f"{args.output}: {len(rows)} pins, " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if edge in counts))


if __name__ == "__main__":
    main()
