#!/usr/bin/env python3
import argparse
import re
import sys

from check_fanout import load_count, pattern_regex
from netlist import Design, NetlistError

EXTRA_CELL = "sg13g2_nand2_1"


def verilog_name(design, net):
    vector = re.match(r"([A-Za-z_]\w*)\[\d+\]$", net)
    if re.match(r"[A-Za-z_][\w$]*$", net) or (vector and vector.group(1) in design.vectors):
        return net
    return f"\\{net} "


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist in which one register drives a given number of loads")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="dubhe_cpe")
    parser.add_argument("--register", required=True, help="pattern, the first register matching it below the count is taken")
    parser.add_argument("--loads", type=int, default=17)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.liberty, arguments.top)
    except (NetlistError, OSError) as error:
        sys.exit(f"overload: {error}")

    match = pattern_regex([arguments.register])
    counted = {}
    chosen = None
    for name in sorted(design.registers()):
        nets = design.outputs(name)
        if not match.match(name) or len(nets) != 1:
            continue
        loads = load_count(design, nets[0], counted)[0]
        if loads < arguments.loads:
            chosen = name
            net = verilog_name(design, nets[0])
            break
    if chosen is None:
        sys.exit(f"overload: no register matching {arguments.register} drives fewer than {arguments.loads} loads")

    # one NAND2 input for each load added, its other input tied high and its output open
    added = [f"  {EXTRA_CELL} overload_{index} (.A({net}), .B(1'b1), .Y());\n"
             for index in range(arguments.loads - loads)]

    with open(arguments.netlist) as handle:
        text = handle.read()
    top = re.search(rf"^\s*module\s+{re.escape(arguments.top)}\b", text, flags=re.M)
    end = re.compile(r"^\s*endmodule\b", flags=re.M).search(text, top.end())
    with open(arguments.copy, "w") as handle:
        handle.write(text[:end.start()] + "".join(added) + text[end.start():])
    print(chosen)


if __name__ == "__main__":
    main()
