#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13_"
CHECKED_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[{},]")


def liberty_cells(paths):
    # output pins of each cell, and which cells are flops or tie cells
    outputs = defaultdict(set)
    flops = set()
    ties = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
            elif re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
            elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            elif pin and re.match(r"\s*function\s*:\s*\"\s*[01]\s*\"", line):
                ties.add(cell)
    return outputs, flops, ties


def bits(expression, widths):
    # the bits of a connection, most significant first
    result = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(size) if size else 32
            result += [f"constant {(number >> bit) & 1}" for bit in reversed(range(width))]
        elif token.startswith("\\"):
            result.append(token[1:])
        else:
            found = re.match(r"([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", token)
            if not found:
                raise ValueError(f"cannot read connection {expression!r}")
            name, high, low = found.groups()
            if high is None and name in widths:
                high, low = widths[name]
            if high is None:
                result.append(name)
            else:
                low = high if low is None else low
                step = -1 if int(high) >= int(low) else 1
                result += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
    return result


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    widths = {name: (high, low) for high, low, name in re.findall(r"\b(?:wire|input|output)\s*\[(\d+):(\d+)\]\s*(\S+)\s*;", text)}
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError("the netlist holds assign statements, which this check does not read")
    instances = []
    for cell, name, body in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "wire", "input", "output"):
            continue
        pins = {pin: expression for pin, expression in re.findall(r"\.([\w$]+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, widths


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_macro_inputs.py NETLIST LIBERTY...")
    outputs, flops, ties = liberty_cells(sys.argv[2:])
    if not flops or not ties:
        sys.exit("FAIL: no flop or tie cell found in the Liberty files")
    instances, widths = read_netlist(sys.argv[1])

    drivers = {}
    for cell, name, pins in instances:
        for pin, expression in pins.items():
            if pin in outputs.get(cell, ()):
                for bit in bits(expression, widths):
                    drivers[bit] = (cell, name, pin)

    macros = [(cell, name, pins) for cell, name, pins in instances if cell.startswith(MACRO_PREFIX)]
    if not macros:
        sys.exit("FAIL: no SRAM macro in the netlist")

    failures = 0
    for cell, name, pins in sorted(macros, key=lambda macro: macro[1]):
        counts = defaultdict(int)
        for pin in CHECKED_PINS:
            if pin not in pins:
                print(f"FAIL {name}: pin {pin} is not connected")
                failures += 1
                continue
            connected = bits(pins[pin], widths)
            for index, bit in enumerate(connected):
                driver = drivers.get(bit)
                if bit.startswith("constant "):
                    counts["constant"] += 1
                elif driver and driver[0] in ties:
                    counts["constant"] += 1
                elif driver and driver[0] in flops and driver[2] == "Q":
                    counts["flop"] += 1
                else:
                    where = f"{driver[0]} {driver[1]} pin {driver[2]}" if driver else "no cell"
                    print(f"FAIL {name} {pin}[{len(connected) - 1 - index}]: net {bit} is driven by {where}")
                    failures += 1
        print(f"{name} ({cell}): {counts['flop']} pin bits from flop outputs, {counts['constant']} constant")
    if failures:
        print(f"macro inputs: {failures} pin bits not driven by a flop output or a constant")
        return 1
    print(f"macro inputs: every enable, address, data and mask bit of {len(macros)} macros comes from a flop output or a constant")
    return 0


if __name__ == "__main__":
    sys.exit(main())
