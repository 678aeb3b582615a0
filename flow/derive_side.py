#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import TARGET_UTILIZATION, Floorplan, side_for_area  # noqa: E402

CELL_AREA = "globalplace__design__instance__area__stdcell"
MACRO_AREA = "globalplace__design__instance__area__macros"


def read_areas(path):
    try:
        with open(path) as source:
            metrics = json.load(source)
    except (OSError, ValueError) as problem:
        sys.exit(f"derive_side: cannot read {path}: {problem}")
    areas = []
    for key in (CELL_AREA, MACRO_AREA):
        value = metrics.get(key) if isinstance(metrics, dict) else None
        if not isinstance(value, (int, float)) or value <= 0:
            sys.exit(f"derive_side: {path} has no positive {key}")
        areas.append(float(value))
    return areas


def read_settings(path):
    settings = {}
    try:
        with open(path) as lines:
            for line in lines:
                name, _, value = line.partition(":")
                settings[name.strip()] = value.strip()
    except OSError as problem:
        sys.exit(f"derive_side: cannot read {path}: {problem}")
    return settings


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def macros_fit(plan):
    boxes = [plan.macro_box(orient, master, x, y) for _, _, master, orient, x, y in plan.macros]
    lower, upper = plan.core_boxes()
    joined = (upper[0], lower[1], upper[2], upper[3])
    for box in boxes:
        if not any(c[0] <= box[0] and c[1] <= box[1] and box[2] <= c[2] and box[3] <= c[3]
                   for c in (lower, upper, joined)):
            return False
    return all(gap(a, b) >= 2 * plan.halo for i, a in enumerate(boxes) for b in boxes[i + 1:])


def smallest_side(margin, halo):
    # even sides only, like the side by area
    side = 2.0
    while not macros_fit(Floorplan(side, margin, halo)):
        side += 2.0
    return side


def main():
    parser = argparse.ArgumentParser(description="Die side of the L from the area at the first global placement.")
    parser.add_argument("metrics", help="the global placement stage's metrics (3_3_place_gp.json)")
    parser.add_argument("--settings", help="the flow's settings, NAME: value a line, for the three below")
    parser.add_argument("--utilization", type=float, default=TARGET_UTILIZATION)
    parser.add_argument("--margin", type=float, default=20.0, help="core inset from every edge of the L in um")
    parser.add_argument("--halo", type=float, default=10.0, help="keep-out around each macro in um")
    args = parser.parse_args()

    if args.settings:
        settings = read_settings(args.settings)
        try:
            args.utilization = float(settings["TARGET_UTILIZATION"])
            args.margin = float(settings["CORE_MARGIN"])
            args.halo = float(settings["MACRO_HALO"])
        except (KeyError, ValueError) as problem:
            sys.exit(f"derive_side: {args.settings}: no usable {problem}")

    cell_area, macro_area = read_areas(args.metrics)
    area = cell_area + macro_area
    by_area = side_for_area(area, args.utilization, args.margin)
    by_macros = smallest_side(args.margin, args.halo)
    side = max(by_area, by_macros)
    plan = Floorplan(side, args.margin, args.halo)

    print(f"standard cells    {cell_area:12.0f} um2")
    print(f"macros            {macro_area:12.0f} um2")
    print(f"L core for {args.utilization:.0%}   {area / args.utilization:12.0f} um2")
    print(f"side by area      {by_area:12.0f} um")
    print(f"side for macros   {by_macros:12.0f} um")
    print(f"L core at {side:.0f}   {plan.core_area():12.0f} um2, utilization {area / plan.core_area():.4f}")
    print(f"DIE_SIDE = {side:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
