#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK = re.compile(r"create_clock\s.*-name\s+(\S+).*\[get_ports\s+\{?([^\]\}\s]+)\}?\s*\]")
MAX_DEPTH = 64
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
NOT_FUNCTIONAL = ("SCD", "SCE", "CLK", "RESET_B")
GATES = ("sg13g2_slgcp_1",)
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


def read_lef_pins(paths):
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for path in paths:
        macro, pin = None, None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                    inputs[macro].append(pin)
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].append(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return inputs, outputs


def sections(path, names):
    """Statements of the named DEF sections, split at semicolons."""
    found = {name: [] for name in names}
    units = None
    current = None
    text = []
    with open(path) as lines:
        for line in lines:
            if units is None and (match := UNITS.search(line)):
                units = int(match.group(1))
            words = line.split()
            if current is None and words and words[0] in names:
                current = words[0]
                text = []
            elif current is not None and words[:2] == ["END", current]:
                found[current] = [s.strip() for s in "".join(text).split(";") if s.strip().startswith("-")]
                current = None
            elif current is not None:
                text.append(line)
    if units is None:
        sys.exit(f"spares: {path} has no UNITS")
    return units, found


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final DEF with their cell, place and clock")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the pin directions")
    parser.add_argument("--sdc", required=True, help="constraints that name the clock of each clock port")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    inputs, outputs = read_lef_pins(args.lef)
    clocks = {}
    with open(args.sdc) as sdc:
        for line in sdc:
            if match := CLOCK.search(line):
                clocks[match.group(2)] = match.group(1)
    if not clocks:
        sys.exit(f"spares: no clock in {args.sdc}")

    units, found = sections(args.def_file, ("COMPONENTS", "NETS"))
    cells = {}
    for statement in found["COMPONENTS"]:
        if match := COMPONENT.match(statement):
            name, master, x, y = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units)

    # each pin's net, and each net's driver
    net_of = {}
    driver = {}
    for statement in found["NETS"]:
        head = statement.split("+", 1)[0]
        words = head.split()
        net = words[1]
        for inst, pin in CONNECTION.findall(head):
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            net_of[(inst, pin)] = net
            if pin in outputs.get(cells.get(inst, ("",))[0], ()):
                driver[net] = (inst, pin)

    def clock_of(inst):
        pin = "CLK"
        for _ in range(MAX_DEPTH):
            net = net_of.get((inst, pin))
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return clocks.get(source[1])
            inst = source[0]
            pins = inputs.get(cells[inst][0], [])
            pin = "CLK" if "CLK" in pins else (pins[0] if len(pins) == 1 else None)
            if pin is None:
                return None
        return None

    # the gate ahead of a clock pin, through the buffers that clock balancing may put after it
    def gate_ahead(inst):
        pin = "CLK"
        for _ in range(MAX_DEPTH):
            source = driver.get(net_of.get((inst, pin)))
            if source is None or source[0] == "PIN":
                return None
            master = cells[source[0]][0]
            if master in GATES:
                return source[0]
            pins = inputs.get(master, [])
            if not CLOCK_BUFFER.match(master) or len(pins) != 1:
                return None
            inst, pin = source[0], pins[0]
        return None

    rows = []
    unclocked = []
    for name in sorted(cells):
        if not name.replace("\\", "").startswith(args.prefix):
            continue
        master, x, y = cells[name]
        clock = "-"
        if "CLK" in inputs.get(master, ()):
            clock = clock_of(name)
            if clock is None:
                unclocked.append(name)
        # a flop's own clock gate, which the flop's output holds shut until an ECO rewires its enable
        gate = "-"
        ahead = gate_ahead(name) if master not in GATES and "CLK" in inputs.get(master, ()) else None
        if ahead is not None:
            gate = ahead.replace("\\", "")

        # a spare is in use once a functional input leaves its tie, or a gate's enable its flop
        used = False
        for pin in inputs.get(master, ()):
            if pin in NOT_FUNCTIONAL:
                continue
            source = driver.get(net_of.get((name, pin)))
            if master in GATES and pin == "GATE" and source and source[0] != "PIN" \
                    and gate_ahead(source[0]) == name:
                continue
            if source is None or source[0] == "PIN" or cells[source[0]][0] not in TIES:
                used = True
        rows.append((name.replace("\\", ""), master, f"{x:.3f}", f"{y:.3f}", clock, gate, "yes" if used else "no"))

    if not rows:
        sys.exit(f"spares: no cell named {args.prefix}* in {args.def_file}")
    if unclocked:
        sys.exit(f"spares: {len(unclocked)} spare flops reach no clock port, such as {unclocked[0]}")

    with open(args.output, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(("instance", "cell", "x_um", "y_um", "clock", "gate", "used"))
        writer.writerows(rows)

    counts = collections.Counter(row[1] for row in rows)
    flops = collections.Counter(row[4] for row in rows if row[4] != "-" and row[1] not in GATES)
    gated = [row[0] for row in rows if row[5] != "-"]
    used = [row[0] for row in rows if row[6] == "yes"]
    print(f"{args.output}: {len(rows)} spare cells, " + ", ".join(f"{counts[m]} {m}" for m in sorted(counts)) +
          "; flops on " + ", ".join(f"{flops[c]} {c}" for c in sorted(flops)) +
          f", {len(gated)} of them behind a gate of their own; {len(used)} in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
