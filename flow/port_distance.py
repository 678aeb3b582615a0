import argparse
import statistics
import sys

from openroad import Design, Tech

DIODES = ("sg13g2_antennanp",)


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            name, _, value = line.partition(":")
            settings[name.strip()] = value.strip()
    return settings


def centre(box, um):
    return ((box.xMin() + box.xMax()) / 2 / um, (box.yMin() + box.yMax()) / 2 / um)


def port_cell(bterm):
    # the one cell on the port's net, or None where the net fans out
    net = bterm.getNet()
    if net is None:
        return None, []
    cells = [t for t in net.getITerms() if t.getInst().getMaster().getName() not in DIODES]
    diodes = [t.getInst() for t in net.getITerms() if t.getInst().getMaster().getName() in DIODES]
    if len(cells) != 1:
        return None, diodes
    return cells[0], diodes


def main():
    parser = argparse.ArgumentParser(description="Distance from each signal pin to the cell on its port net.")
    parser.add_argument("--settings", required=True, help="the flow's settings, NAME: value a line")
    parser.add_argument("--list", action="store_true", help="print every port")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech = Tech()
    for lef in (settings["TECH_LEF"].split() + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()):
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        sys.exit(f"{args.def_file}: no design read")
    um = block.getDbUnitsPerMicron()

    distances = {"INPUT": [], "OUTPUT": []}
    fanned = []
    clocks = []
    diode_count = 0
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [b for p in bterm.getBPins() for b in p.getBoxes()]
        if not boxes:
            sys.exit(f"port {bterm.getName()} has no pin")
        iterm, diodes = port_cell(bterm)
        diode_count += len(diodes)
        if iterm is None:
            fanned.append(bterm.getName())
            continue
        # a clock port feeds its tree's root, which is placed for the tree
        if bterm.getNet().getSigType() == "CLOCK":
            clocks.append(bterm.getName())
            continue
        pin_x, pin_y = centre(boxes[0], um)
        found, cell_x, cell_y = iterm.getAvgXY()
        if not found:
            cell_x, cell_y = (v * um for v in centre(iterm.getInst().getBBox(), um))
        distance = abs(cell_x / um - pin_x) + abs(cell_y / um - pin_y)
        distances.setdefault(bterm.getIoType(), []).append(distance)
        if args.list:
            print(f"{bterm.getIoType().lower():6} {bterm.getName():24} {iterm.getInst().getMaster().getName():18} "
                  f"{distance:8.1f} um")

    print(f"{args.def_file}")
    for direction in ("INPUT", "OUTPUT"):
        values = distances.get(direction, [])
        if not values:
            print(f"{direction.lower()}s: none with a single cell")
            continue
        print(f"{direction.lower()}s: {len(values)} ports, pin to cell median {statistics.median(values):.1f} um, "
              f"max {max(values):.1f} um, mean {statistics.mean(values):.1f} um")
    print(f"ports whose net fans out: {len(fanned)} ({' '.join(fanned)}), clock ports: {len(clocks)}")
    diode_total = sum(1 for i in block.getInsts() if i.getMaster().getName() in DIODES)
    print(f"antenna diodes: {diode_count} on port nets, {diode_total} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
