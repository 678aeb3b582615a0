import argparse
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import PIN_FACING, Floorplan, bits  # noqa: E402

SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CORE_CHAINS = 7
CHAIN_SPREAD = 2
FACING_DEPTH = 100.0
GRID_LAYER = "Metal4"
DIODES = ("sg13g2_antennanp",)
CLOCK_PINS = ("CLK", "A_CLK")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            name, _, value = line.partition(":")
            settings[name.strip()] = value.strip()
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def in_core(box, plan):
    # inside one arm, or across the seam of the two arms
    lower, upper = plan.core_boxes()
    if inside(box, lower) or inside(box, upper):
        return True
    joined = (upper[0], lower[1], upper[2], upper[3])
    return inside(box, joined)


def front_of(box, facing, depth):
    x1, y1, x2, y2 = box
    return {
        "up": (x1, y2, x2, y2 + depth),
        "down": (x1, y1 - depth, x2, y1),
        "right": (x2, y1, x2 + depth, y2),
        "left": (x1 - depth, y1, x1, y2),
    }[facing]


def transparent(inst):
    # buffers, inverters and clock gates pass a chain or a clock through
    master = inst.getMaster()
    if master.getName() in SCAN_FLOPS:
        return None
    inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    clock = inst.findITerm("CLK")
    if clock is not None and clock.getNet() is not None:
        return clock
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0]
    return None


def source_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        iterm = transparent(drivers[0].getInst())
        if iterm is None:
            return None
    return None


def loads_through_buffers(net):
    found, nets = [], [net]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() in SCAN_FLOPS:
                found.append(iterm)
            elif transparent(inst) is not None and transparent(inst).getNet() == net:
                outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
                nets.extend(t.getNet() for t in outputs)
    return found


def ports_through_buffers(net, direction):
    ports, nets = [], [net]
    while nets:
        net = nets.pop()
        ports.extend(b.getName() for b in net.getBTerms() if b.getIoType() == direction)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName() not in SCAN_FLOPS:
                if transparent(inst) is not None and transparent(inst).getNet() == net:
                    nets.extend(t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet())
    return ports


def check_macros(check, block, plan, um, moves, instances):
    boxes = {}
    for name, key, master, orient, x, y in plan.macros:
        found = [i for i in block.getInsts()
                 if i.getMaster().getName() == master and key in i.getName().replace("/", ".").split(".")]
        if not check.expect(len(found) == 1, f"macro {name}: {len(found)} instances of {master} under {key}"):
            continue
        inst = found[0]
        box = tuple(v / um for v in (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                     inst.getBBox().xMax(), inst.getBBox().yMax()))
        dx, dy = moves.get(name, (0.0, 0.0))
        box = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
        check.expect(abs(box[0] - x) < 0.005 and abs(box[1] - y) < 0.005,
                     f"macro {name} at ({box[0]:.3f}, {box[1]:.3f}), planned ({x:.3f}, {y:.3f})")
        check.expect(inst.getOrient() == orient, f"macro {name} turned {inst.getOrient()}, planned {orient}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
                     f"macro {name} is not fixed ({inst.getPlacementStatus()})")
        check.expect(in_core(box, plan), f"macro {name} leaves the core of the L")
        boxes[name] = (box, PIN_FACING[inst.getOrient()])
        instances[name] = inst

    macro_count = sum(1 for i in block.getInsts() if i.getMaster().isBlock())
    check.expect(macro_count == len(plan.macros),
                 f"{macro_count} macros in the layout, {len(plan.macros)} in the plan")

    for name, (box, facing) in boxes.items():
        for other, (other_box, _) in boxes.items():
            if other <= name:
                continue
            check.expect(gap(box, other_box) >= 2 * plan.halo - 1e-6,
                         f"macros {name} and {other} are {gap(box, other_box):.2f} um apart")
        front = front_of(box, facing, FACING_DEPTH)
        for other, (other_box, _) in boxes.items():
            if other != name:
                check.expect(not overlaps(front, other_box),
                             f"pin edge of {name} faces {other} within {FACING_DEPTH:.0f} um")
    return boxes


def check_cells(check, block, plan, um, boxes):
    notch_core = (plan.half - plan.margin, plan.half - plan.margin, plan.side, plan.side)
    halos = {name: grow(box, plan.halo) for name, (box, _) in boxes.items()}
    cell_area = 0.0
    macro_area = 0.0
    stray = []
    for inst in block.getInsts():
        master = inst.getMaster()
        bbox = inst.getBBox()
        box = (bbox.xMin() / um, bbox.yMin() / um, bbox.xMax() / um, bbox.yMax() / um)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master.isBlock():
            macro_area += area
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += area
        if not inst.isPlaced():
            stray.append(f"{inst.getName()} is not placed")
        elif overlaps(box, notch_core):
            stray.append(f"{inst.getName()} lies in the notch")
        elif not in_core(box, plan):
            stray.append(f"{inst.getName()} lies outside the core")
        else:
            # a globally placed cell may still overlap an edge, so its centre is judged
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for name, halo in halos.items():
                if halo[0] < centre[0] < halo[2] and halo[1] < centre[1] < halo[3]:
                    stray.append(f"{inst.getName()} lies in the keep-out of {name}")
    for message in stray[:10]:
        check.expect(False, message)
    check.expect(len(stray) <= 10, f"{len(stray) - 10} more cells out of place")
    return cell_area, macro_area


def shapes_of(block, um):
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin() / um, sbox.yMin() / um, sbox.xMax() / um, sbox.yMax() / um)
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    layers = [sbox.getTechLayer().getName()]
                for layer in layers:
                    yield "supply", net.getName(), layer, box
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                yield "signal", net.getName(), layer.getName(), None
            operation = decoder.next()
    for bterm in block.getBTerms():
        kind = "supply pin" if bterm.getSigType() in ("POWER", "GROUND") else "pin"
        for bpin in bterm.getBPins():
            for pbox in bpin.getBoxes():
                box = (pbox.xMin() / um, pbox.yMin() / um, pbox.xMax() / um, pbox.yMax() / um)
                yield kind, bterm.getName(), pbox.getTechLayer().getName(), box


def check_layers(check, block, plan, um, settings):
    top_signal = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(top_signal == "Metal5", f"MAX_ROUTING_LAYER is {top_signal}, not Metal5")
    allowed_signal = LAYERS[:LAYERS.index("Metal5") + 1]
    notch = plan.notch()
    seen = set()
    for kind, net, layer, box in shapes_of(block, um):
        if layer == "TopMetal2" and (kind, net) not in seen:
            check.expect(False, f"{kind} {net} has a shape on TopMetal2")
            seen.add((kind, net))
        if kind in ("signal", "pin") and layer not in allowed_signal and (kind, net) not in seen:
            check.expect(False, f"{kind} {net} on {layer}, above Metal5")
            seen.add((kind, net))
        if box is not None and overlaps(box, notch) and (kind, net, "notch") not in seen:
            check.expect(False, f"{kind} {net} has a shape in the notch on {layer}")
            seen.add((kind, net, "notch"))

    notch_core = (plan.half - plan.margin, plan.half - plan.margin, plan.side, plan.side)
    for row in block.getRows():
        bbox = row.getBBox()
        box = (bbox.xMin() / um, bbox.yMin() / um, bbox.xMax() / um, bbox.yMax() / um)
        check.expect(not overlaps(box, notch_core), f"row {row.getName()} reaches into the notch")


def supply_vias(block):
    vias = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via.getBottomLayer().getName() == GRID_LAYER:
                    vias.setdefault(net.getName(), []).append(
                        (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return vias


def check_grid(check, block, um, instances, moves):
    # every supply stripe of every macro, upright or turned, takes a via from the grid
    vias = supply_vias(block)
    for name, inst in instances.items():
        dx, dy = (round(v * um) for v in moves.get(name, (0.0, 0.0)))
        transform = inst.getTransform()
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            iterm = inst.findITerm(mterm.getName())
            net = iterm.getNet() if iterm is not None else None
            if not check.expect(net is not None, f"macro {name} supply pin {mterm.getName()} is not connected"):
                continue
            stripes = fed = 0
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() != GRID_LAYER:
                        continue
                    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    box = (min(c.x() for c in corners) + dx, min(c.y() for c in corners) + dy,
                           max(c.x() for c in corners) + dx, max(c.y() for c in corners) + dy)
                    stripes += 1
                    fed += any(overlaps(via, box) for via in vias.get(net.getName(), []))
            check.expect(stripes > 0 and fed == stripes,
                         f"macro {name}: {stripes - fed} of {stripes} {mterm.getName()} stripes on {GRID_LAYER} "
                         f"take no via from {net.getName()}")


def check_ports(check, block, um, limit):
    # each signal port's one cell lies beside its pin, and clock ports feed their trees
    far = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND") or net is None or net.getSigType() == "CLOCK":
            continue
        if any(t.getMTerm().getName() in CLOCK_PINS for t in net.getITerms()):
            continue
        boxes = [b for p in bterm.getBPins() for b in p.getBoxes()]
        if not boxes:
            continue
        cells = [t for t in net.getITerms() if t.getInst().getMaster().getName() not in DIODES]
        if not check.expect(len(cells) == 1, f"port {bterm.getName()} drives or is driven by {len(cells)} cells"):
            continue
        box = boxes[0]
        found, x, y = cells[0].getAvgXY()
        if not found:
            x, y = cells[0].getInst().getLocation()
        distance = (abs(x - (box.xMin() + box.xMax()) / 2) + abs(y - (box.yMin() + box.yMax()) / 2)) / um
        if distance > limit:
            far.append(f"{bterm.getName()} {distance:.0f} um")
    check.expect(not far, f"{len(far)} port cells lie over {limit:.0f} um from their pins: {', '.join(far[:8])}")


def check_pins(check, block, plan, um):
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [b for p in bterm.getBPins() for b in p.getBoxes()]
        if check.expect(len(boxes) >= 1, f"port {bterm.getName()} has no pin"):
            b = boxes[0]
            placed[bterm.getName()] = (b.xMin() / um, b.yMin() / um, b.xMax() / um, b.yMax() / um)

    expected = set()
    for side, ports, fixed, start, end in plan.pin_fields:
        for name in bits(ports):
            expected.add(name)
            box = placed.get(name)
            if box is None:
                check.expect(False, f"port {name} is missing")
                continue
            if side == "bottom":
                on_side = abs(box[1] - fixed) < 1e-3
                along = (box[0] + box[2]) / 2
            elif side == "left":
                on_side = abs(box[0] - fixed) < 1e-3
                along = (box[1] + box[3]) / 2
            else:
                on_side = abs(box[2] - fixed) < 1e-3 and box[1] >= plan.half
                along = (box[1] + box[3]) / 2
            check.expect(on_side and start <= along <= end,
                         f"port {name} at ({box[0]:.2f}, {box[1]:.2f}) is not on the {side} edge "
                         f"between {start:.0f} and {end:.0f}")
    for name in sorted(set(placed) - expected):
        check.expect(False, f"port {name} belongs to no pin field")


def check_scan(check, block, settings):
    flops = [i for i in block.getInsts() if i.getMaster().getName() in SCAN_FLOPS]
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().getName().startswith("sg13g2_df")]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")

    enable = block.findBTerm("scan_en")
    first_stages = settings.get("SCAN_SYNC_FIRST_STAGES", "").split()
    for flop in flops:
        if source_port(flop.findITerm("SCE")) != "scan_en":
            check.expect(False, f"scan enable of {flop.getName()} is not driven from {enable.getName()}")
            break

    chained = {}
    core_lengths = []
    for index in range(CORE_CHAINS + 1):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        ends = []
        while net is not None and len(chain) <= len(flops):
            loads = loads_through_buffers(net)
            ends = ports_through_buffers(net, "OUTPUT")
            scan_loads = [t for t in loads if t.getMTerm().getName() == "SCD"]
            if not scan_loads:
                break
            if not check.expect(len(scan_loads) == 1, f"chain {index} forks after {len(chain)} flops"):
                break
            flop = scan_loads[0].getInst()
            chain.append(flop)
            net = flop.findITerm("Q").getNet()
        if not check.expect(f"scan_out[{index}]" in ends, f"chain {index} does not end on scan_out[{index}]"):
            continue
        domain = "axi_aclk" if index == CORE_CHAINS else "clk"
        clocks = {source_port(f.findITerm("CLK")) for f in chain}
        check.expect(clocks == {domain}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {domain}")
        if chain:
            last = chain[-1].getName().replace("\\", "")
            check.expect(not any(fnmatch.fnmatchcase(last, stage) for stage in first_stages),
                         f"chain {index} ends on the synchronizer stage {last}")
        for flop in chain:
            check.expect(flop.getName() not in chained, f"{flop.getName()} is in two chains")
            chained[flop.getName()] = index
        if index < CORE_CHAINS:
            core_lengths.append(len(chain))
        print(f"chain {index}: {len(chain)} flops, {domain}")

    check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops are in no chain")
    if core_lengths:
        check.expect(max(core_lengths) - min(core_lengths) <= CHAIN_SPREAD,
                     f"core chains run from {min(core_lengths)} to {max(core_lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to its floorplan and scan targets.")
    parser.add_argument("--settings", required=True, help="the flow's settings, NAME: value a line")
    parser.add_argument("--move-macro", nargs=3, metavar=("NAME", "DX", "DY"),
                        help="judge one macro as if it were shifted by DX, DY um")
    parser.add_argument("--final", action="store_true",
                        help="a finished layout, whose utilization is reported but not held to the target")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech = Tech()
    for lef in (settings["TECH_LEF"].split() + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()):
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    um = block.getDbUnitsPerMicron()

    side = float(settings["DIE_SIDE"])
    plan = Floorplan(side, float(settings["CORE_MARGIN"]), float(settings["MACRO_HALO"]))
    check = Check()

    die = block.getDieArea()
    check.expect((die.xMin(), die.yMin(), die.xMax(), die.yMax()) == (0, 0, round(side * um), round(side * um)),
                 f"die is not 0 0 {side} {side}")

    moves = {}
    if args.move_macro:
        name, dx, dy = args.move_macro
        moves[name] = (float(dx), float(dy))

    instances = {}
    boxes = check_macros(check, block, plan, um, moves, instances)
    check_grid(check, block, um, instances, moves)
    cell_area, macro_area = check_cells(check, block, plan, um, boxes)
    check_layers(check, block, plan, um, settings)
    check_pins(check, block, plan, um)
    check_ports(check, block, um, float(settings["PORT_BUFFER_DISTANCE"]))
    check_scan(check, block, settings)

    target = float(settings["TARGET_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    limit = float(settings["UTILIZATION_LIMIT"])
    utilization = (cell_area + macro_area) / plan.core_area()
    print(f"utilization {utilization:.4f} on the L core of {plan.core_area():.0f} um2 "
          f"(cells {cell_area:.0f}, macros {macro_area:.0f}), from {target - tolerance:.2f} to {limit}")

    # the target sizes the core at first placement; an ECO adds cells to a fixed outline
    if args.final:
        print("utilization not held to the target on a finished layout, since the target holds at first placement")
    else:
        check.expect(target - tolerance <= utilization <= limit,
                     f"utilization {utilization:.4f} is outside {target - tolerance:.2f} to {limit}")

    for message in check.misses:
        print(f"MISS {message}")
    print(f"floorplan check: {'FAIL' if check.misses else 'PASS'} ({len(check.misses)} misses)")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
