import argparse
import re
import sys

from openroad import Tech

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
VALUES = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def check_abstract(tech, lef, cell):
    tech.readLef(lef)
    masters = [master for library in tech.getDB().getLibs() for master in library.getMasters()
               if master.getName() == cell]
    if len(masters) != 1:
        return [f"{lef}: {len(masters)} masters named {cell}"]
    master = masters[0]
    width, height = master.getWidth(), master.getHeight()
    notch = (width // 2, height // 2, width, height)
    misses = []

    obstructions = list(master.getObstructions())
    if not obstructions:
        misses.append(f"{cell}: no obstruction")
    for shape in obstructions:
        if overlaps(box_of(shape), notch):
            misses.append(f"{cell}: obstruction on {shape.getTechLayer().getName()} {box_of(shape)} reaches the notch")
    layers = {shape.getTechLayer().getName() for shape in obstructions}
    if "TopMetal2" in layers:
        misses.append(f"{cell}: obstruction on TopMetal2")

    pins = 0
    for terminal in master.getMTerms():
        for pin in terminal.getMPins():
            for shape in pin.getGeometry():
                pins += 1
                if overlaps(box_of(shape), notch):
                    misses.append(f"{cell}: pin {terminal.getName()} reaches the notch at {box_of(shape)}")

    print(f"{lef}: {cell} {width / 1000:g} x {height / 1000:g} um, {len(list(master.getMTerms()))} pins "
          f"({pins} shapes), obstructions on {', '.join(sorted(layers))}, notch from "
          f"({notch[0] / 1000:g}, {notch[1] / 1000:g}) free")
    return misses


def clock_to_output(path):
    """Largest clock-to-output delay of each output pin, over its rising_edge arcs."""
    delays = {}
    pin, direction, edge, in_delay = None, None, False, False
    with open(path) as lines:
        for line in lines:
            match = PIN.match(line)
            if match:
                pin, direction, edge = match.group(1), None, False
                continue
            if pin is None:
                continue
            if "direction" in line:
                direction = line.split(":")[1].strip(" ;\n")
            elif "timing_type" in line:
                edge = "rising_edge" in line or "falling_edge" in line
            elif re.match(r"\s*cell_(rise|fall)\s*\(", line):
                in_delay = True
            elif in_delay and ("values" in line or line.strip().startswith('"')):
                if direction == "output" and edge:
                    numbers = [float(value) for value in VALUES.findall(line.split("values")[-1])]
                    if numbers:
                        delays[pin] = max(delays.get(pin, 0.0), max(numbers))
                if ");" in line:
                    in_delay = False
    return delays


def main():
    parser = argparse.ArgumentParser(description="read the hand-off abstract and timing views back")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--liberty", nargs="*", default=[], help="further views to read")
    args = parser.parse_args()

    tech = Tech()
    tech.readLef(args.tech_lef)
    misses = check_abstract(tech, args.lef, args.cell)

    for view in [args.slow, args.fast, *args.liberty]:
        tech.readLiberty(view)

    slow, fast = clock_to_output(args.slow), clock_to_output(args.fast)
    if not slow or set(slow) != set(fast):
        misses.append(f"output arcs differ: {len(slow)} in {args.slow}, {len(fast)} in {args.fast}")
    for pin in sorted(set(slow) & set(fast)):
        if slow[pin] <= fast[pin]:
            misses.append(f"{pin}: clock to output {slow[pin]:.3f} ns slow, not above {fast[pin]:.3f} ns fast")
    if slow and fast:
        worst = max(slow, key=slow.get)
        print(f"clock to output over {len(slow)} outputs: largest {slow[worst]:.3f} ns slow ({worst}), "
              f"{max(fast.values()):.3f} ns fast")

    for miss in misses:
        print(f"FAIL {miss}")
    print("handoff views: " + ("FAIL" if misses else "PASS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
