import argparse
import os
import re
import sys

from openroad import Design, Tech

FIGURE = re.compile(r"^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)(?:\s+LAYER\s+\S+)?\s*;\s*$")
FIGURES = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff"}
IGNORED = ("SHAPE", "TAXIORDER", "NETEXPR", "PROPERTY", "MUSTJOIN", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


def read_pins(path, unparsed):
    pins, pin, in_port = {}, None, False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if pin is None:
                if words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "model": "OXIDE1",
                           "gate": [], "diff": [], "other": 0}
                continue
            if in_port:
                in_port = words != ["END"]
                continue
            keyword = words[0]
            match = FIGURE.match(line)
            if keyword == "PORT":
                in_port = True
            elif keyword == "END":
                if words[1:] != [pin["name"]] or pin["direction"] is None:
                    unparsed.append(f"{path}:{number}: pin {pin['name']} ends badly or has no DIRECTION")
                pins[pin["name"]] = pin
                pin = None
            elif keyword in ("DIRECTION", "USE") and len(words) == 3:
                pin[keyword.lower()] = words[1]
            elif keyword == "ANTENNAMODEL" and len(words) == 3:
                pin["model"] = words[1]
            elif match and pin["model"] == "OXIDE1":
                pin[FIGURES[match.group(1)]].append(float(match.group(2)))
            elif keyword.startswith("ANTENNA") and keyword not in FIGURES:
                pin["other"] += 1
            elif keyword not in IGNORED:
                unparsed.append(f"{path}:{number}: not understood in pin {pin['name']}: {line.strip()}")
    if pin is not None:
        unparsed.append(f"{path}: pin {pin['name']} is not closed")
    return pins


def largest(areas):
    # an area given on several layers is cumulative, and the top layer holds the whole net
    return max(areas, default=None)


def net_areas(bterm, misses):
    gate, diff, diodes = 0.0, 0.0, 0
    for iterm in bterm.getNet().getITerms():
        master, mterm = iterm.getInst().getMaster(), iterm.getMTerm()
        model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
        area = largest([area for area, layer in model.getGateArea()]) if model else None
        if master.getType() == "CORE_ANTENNACELL":
            diodes += 1
        elif mterm.getIoType() == "INPUT" and area is None:
            misses.append(f"{bterm.getName()}: {master.getName()}/{mterm.getName()} has no gate area in its LEF")
        gate += area or 0.0
        diff += largest([area for area, layer in mterm.getDiffArea()]) or 0.0
    return gate, diff, diodes


def close(listed, expected):
    return abs(listed - expected) <= max(0.001, 0.001 * expected)


def main():
    parser = argparse.ArgumentParser(description="recompute the antenna figures of the hand-off abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="standard cell and SRAM views")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--odb", help="database the DEF was written from, which must be older")
    parser.add_argument("--lef", required=True, help="hand-off abstract")
    args = parser.parse_args()

    files = [args.tech_lef, *args.cell_lef, args.layout, args.lef] + ([args.odb] if args.odb else [])
    missing = [f"FAIL {path}: no such file" for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("\n".join(missing))
    misses, unparsed = [], []
    if args.odb and os.path.getmtime(args.layout) < os.path.getmtime(args.odb):
        misses.append(f"{args.layout} is older than {args.odb}")

    # the layout is read as DEF because the router's database schema is newer than openroad reads
    tech = Tech()
    tech.readLef(args.tech_lef)
    for path in args.cell_lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(args.layout)
    block = design.getBlock()

    # pins of the abstract against ports of the layout
    pins = read_pins(args.lef, unparsed)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["direction"]}
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"{name}: port of the layout missing from the LEF")

    totals = {"gate": [0, 0.0, 0.0], "diff": [0, 0.0, 0.0]}
    diode_pins = []
    for name, pin in sorted(signals.items()):
        bterm = ports.get(name)
        if bterm is None or bterm.getNet() is None:
            misses.append(f"{name}: no such connected port in the layout")
            continue
        if len(list(bterm.getNet().getBTerms())) > 1:
            misses.append(f"{name}: net {bterm.getNet().getName()} reaches another port, not handled")
            continue
        if not (pin["gate"] or pin["diff"] or pin["other"]):
            misses.append(f"{name}: {pin['direction'].lower()} without any antenna figure")
        gate, diff, diodes = net_areas(bterm, misses)
        if diodes:
            diode_pins.append(name)

        # an input that feeds only diodes or nothing has no gate to protect, which is a fault of the netlist
        if pin["direction"] == "INPUT" and gate == 0.0:
            misses.append(f"{name}: input net {bterm.getNet().getName()} reaches no gate ({diodes} diodes)")
        if pin["direction"] == "OUTPUT" and diff == 0.0:
            misses.append(f"{name}: output net {bterm.getNet().getName()} has no driver diffusion")

        required = {"INPUT": "gate", "OUTPUT": "diff"}.get(pin["direction"])
        for figure, expected in (("gate", gate), ("diff", diff)):
            keyword = "ANTENNAGATEAREA" if figure == "gate" else "ANTENNADIFFAREA"
            listed = largest(pin[figure])
            value = listed or 0.0
            if listed is None and figure == required:
                misses.append(f"{name}: {pin['direction'].lower()} without {keyword}, {expected:.4f} um2 on the net")
            elif not close(value, expected):
                misses.append(f"{name}: {keyword} {value:.4f} um2 in the LEF, {expected:.4f} um2 on the net")
            if listed is not None or expected:
                totals[figure] = [totals[figure][0] + 1, totals[figure][1] + value, totals[figure][2] + expected]

    # summary
    for figure, label in (("gate", "gate area"), ("diff", "diffusion area")):
        count, listed, expected = totals[figure]
        print(f"{label} on {count} pins: {listed:.4f} um2 in the LEF, {expected:.4f} um2 on the nets")
    print(f"inputs with antenna diodes: {len(diode_pins)} ({' '.join(diode_pins)})")

    for line in unparsed + misses:
        print(f"FAIL {line}")
    directions = [pin["direction"] for pin in signals.values()]
    failed = bool(unparsed or misses)
    print(f"antenna figures: {len(signals)} signal pins ({directions.count('INPUT')} inputs, "
          f"{directions.count('OUTPUT')} outputs), {len(misses)} failures, {len(unparsed)} unparsed: "
          + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
