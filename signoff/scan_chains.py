#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Design, NetlistError


def reached_from(design, net, inverted, trail=()):
    if net in trail:
        raise NetlistError(f"buffer loop at {net}")
    ends = []
    for name, pin in design.loads[net]:
        if name is not None and design.kind(name) == "buffer":
            flip = design.cell(name).inverts(design.output_pins(name)[0][0])
            for output in design.outputs(name):
                ends.extend(reached_from(design, output, inverted ^ flip, trail + (net,)))
        else:
            ends.append((name, pin, inverted))
    return ends


def trace(design, index, scan_flops):
    net = f"scan_in[{index}]"
    inverted = False
    chain = []
    on_chain = set()
    while True:
        hops = []
        for output_pin, output in ([(None, net)] if not chain else design.output_pins(chain[-1])):
            flip = output_pin is not None and design.cell(chain[-1]).inverts(output_pin)
            hops.extend(reached_from(design, output, inverted ^ flip))
        flops = [(name, flip) for name, pin, flip in hops if name in scan_flops and pin == scan_flops[name]]
        ports = [(pin, flip) for name, pin, flip in hops if name is None and pin.startswith("scan_out")]
        if ports and not flops and chain:
            if ports[0][0] != f"scan_out[{index}]" or len(ports) > 1:
                raise NetlistError(f"chain {index} ends at {', '.join(port for port, _ in ports)}")
            return chain, ports[0][1]
        if len(flops) != 1 or ports:
            where = chain[-1] if chain else net
            raise NetlistError(f"chain {index} reaches {len(flops)} scan inputs and {len(ports)} scan outputs "
                               f"after {len(chain)} flops, at {where}")
        name, inverted = flops[0]
        if name in on_chain:
            raise NetlistError(f"chain {index} loops at {name}")
        chain.append(name)
        on_chain.add(name)


def main():
    parser = argparse.ArgumentParser(description="scan chains from scan_in[i] to scan_out[i] of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="dubhe_cpe")
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.liberty, arguments.top)
        registers = design.registers()
        scan_flops = {name: design.cell(name).scan_pin() for name in registers if design.cell(name).scan_pin()}
        count = len([port for port in design.ports if re.fullmatch(r"scan_in\[\d+\]", port)])
        if count == 0:
            raise NetlistError("no scan_in port")
        chains = [trace(design, index, scan_flops) for index in range(count)]
    except (NetlistError, OSError) as error:
        sys.exit(f"scan: {error}")

    stitched = set()
    plusargs = [f"+scan_chains={count}"]
    for index, (chain, inverted) in enumerate(chains):
        print(f"scan: chain {index}, {len(chain)} flops{', inverting' if inverted else ''}, "
              f"from {chain[0] if chain else '-'} to {chain[-1] if chain else '-'}")
        plusargs += [f"+scan_length{index}={len(chain)}", f"+scan_invert{index}={int(inverted)}"]
        stitched.update(chain)
    unstitched = sorted(set(registers) - stitched)
    print(f"scan: {len(stitched)} of {len(registers)} registers on {count} chains, "
          f"lengths {min(len(chain) for chain, _ in chains)} to {max(len(chain) for chain, _ in chains)}")
    if unstitched:
        sys.exit(f"scan: {len(unstitched)} registers on no chain, such as {unstitched[0]}")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
