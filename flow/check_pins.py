#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import EDGES, nearest_edge, pin_centre, read_pins  # noqa: E402

COLUMNS = ("direction", "edge", "x_um", "y_um", "layer")


def def_pins(path):
    units, die, statements = read_pins(path)
    pins = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or " USE POWER" in statement or " USE GROUND" in statement:
            continue
        name = words[1]
        direction = next((words[i + 1] for i, word in enumerate(words[:-1]) if word == "DIRECTION"), "")
        centre = pin_centre(statement)
        if centre is None:
            pins[name] = None
            continue
        layer, x, y = centre
        edge, _ = nearest_edge(x, y, die)
        pins[name] = {"direction": direction.lower(), "edge": edge, "x_um": f"{x / units:.3f}",
                      "y_um": f"{y / units:.3f}", "layer": layer}
    return pins


def main():
    parser = argparse.ArgumentParser(description="compare every signal pin of a DEF with a pin order file")
    parser.add_argument("def_file")
    parser.add_argument("pin_file")
    args = parser.parse_args()

    with open(args.pin_file, newline="") as rows:
        expected = {row["port"]: row for row in csv.DictReader(rows)}
    found = def_pins(args.def_file)
    if not expected or not found:
        sys.exit(f"pins: {len(expected)} pins in {args.pin_file}, {len(found)} in {args.def_file}")

    misses = []
    for name in sorted(expected.keys() - found.keys()):
        misses.append(f"{name} is not in the DEF")
    for name in sorted(found.keys() - expected.keys()):
        misses.append(f"{name} is not in the pin order file")
    for name in sorted(expected.keys() & found.keys()):
        pin = found[name]
        if pin is None:
            misses.append(f"{name} is not placed")
            continue
        want = tuple(expected[name][column] for column in COLUMNS)
        have = tuple(pin[column] for column in COLUMNS)
        if want != have:
            misses.append(f"{name} is {' '.join(have)}, not {' '.join(want)}")

    for miss in misses:
        print(f"MISS {miss}")
    counts = {edge: sum(1 for row in expected.values() if row["edge"] == edge) for edge in EDGES}
    print(f"pins: {len(expected)} in {args.pin_file} (" +
          ", ".join(f"{count} {edge}" for edge, count in counts.items() if count) + f"), {len(misses)} differ")
    print(f"pin check: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
