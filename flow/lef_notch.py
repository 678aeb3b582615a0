#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^(\s*)RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")
SIZE = re.compile(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;")


def subtract(box, cut):
    """Parts of box outside cut, as at most four rectangles."""
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    parts = []
    if y1 < cy1:
        parts.append((x1, y1, x2, cy1))
    if cy2 < y2:
        parts.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if x1 < cx1:
        parts.append((x1, low, cx1, high))
    if cx2 < x2:
        parts.append((cx2, low, x2, high))
    return parts


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_line(indent, box):
    return f"{indent}RECT {' '.join(number(v) for v in box)} ;\n"


def main():
    parser = argparse.ArgumentParser(description="cut the notch out of the obstructions of a block abstract")
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.abstract) as source:
        lines = source.readlines()

    # the abstract writer gives one rectangle a layer over the whole die, and the
    # upper-right quarter must stay free for the FFT engine
    size = next((SIZE.match(line) for line in lines if SIZE.match(line)), None)
    if size is None:
        sys.exit(f"{args.abstract}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    notch = (width / 2, height / 2, width, height)

    output = []
    in_obstructions = False
    cut = 0
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if word == "OBS":
            in_obstructions = True
        elif in_obstructions and word == "END":
            # rectilinear outline of the block
            output.append("    LAYER OVERLAP ;\n")
            output.append(rect_line("     ", (0, 0, width, notch[1])))
            output.append(rect_line("     ", (0, notch[1], notch[0], height)))
            in_obstructions = False
        elif in_obstructions and word == "POLYGON":
            sys.exit(f"{args.abstract}: polygon obstructions are not handled")
        match = RECT.match(line) if in_obstructions else None
        if match:
            box = tuple(float(match.group(i)) for i in range(2, 6))
            parts = subtract(box, notch)
            cut += parts != [box]
            output.extend(rect_line(match.group(1), part) for part in parts)
        else:
            output.append(line)

    with open(args.output, "w") as target:
        target.writelines(output)
    print(f"{args.output}: {cut} obstructions cut back to the L, notch x {number(notch[0])} to "
          f"{number(width)}, y {number(notch[1])} to {number(height)}")


if __name__ == "__main__":
    main()
