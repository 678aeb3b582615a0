#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

from netlist import Design, NetlistError

ACCUMULATORS = [
    "u_kernel_estimator.g_lane*.re_ring*",
    "u_kernel_estimator.g_lane*.im_ring*",
    "u_cpe_estimator.cpe_ci*",
    "u_cpe_estimator.cpe_cq*",
    "u_kernel_estimator.energy*",
    "u_kernel_estimator.pilots*",
]
TAP_COEFFICIENTS = ["u_deconv_filter.coef_*"]


def pattern_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") for pattern in patterns]
    return re.compile("(" + "|".join(parts) + ")$")


def forward_cone(design, sources, sinks):
    reached = set(sources)
    seen = set()
    queue = deque(net for name in sources for net in design.outputs(name))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads[net]:
            if name is None:
                continue
            kind = design.kind(name)
            if kind in ("logic", "buffer"):
                queue.extend(design.outputs(name))
            elif kind == "register" and pin in design.cell(name).data_pins() and name not in reached:
                reached.add(name)
                if name not in sinks:
                    queue.extend(design.outputs(name))
    return reached


def backward_cone(design, sources, sinks):
    reached = set(sinks)
    seen = set()
    queue = deque(net for name in sinks for net in design.inputs(name, design.cell(name).data_pins()))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        kind = design.kind(name)
        if kind in ("logic", "buffer"):
            queue.extend(design.inputs(name))
        elif kind == "register" and name not in reached:
            reached.add(name)
            if name not in sources:
                queue.extend(design.inputs(name, design.cell(name).data_pins()))
    return reached


def main():
    parser = argparse.ArgumentParser(description="register fanout between the pilot accumulators and the tap multipliers")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="dubhe_cpe")
    parser.add_argument("--limit", type=int, default=16)
    parser.add_argument("--from", dest="sources", nargs="+", default=ACCUMULATORS)
    parser.add_argument("--to", dest="sinks", nargs="+", default=TAP_COEFFICIENTS)
    parser.add_argument("--show", type=int, default=15)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.liberty, arguments.top)
    except (NetlistError, OSError) as error:
        sys.exit(f"fanout: {error}")

    registers = design.registers()
    for pattern in arguments.sources + arguments.sinks:
        if not any(pattern_regex([pattern]).match(name) for name in registers):
            sys.exit(f"fanout: no register matches {pattern}")
    source_match = pattern_regex(arguments.sources)
    sink_match = pattern_regex(arguments.sinks)
    sources = {name for name in registers if source_match.match(name)}
    sinks = {name for name in registers if sink_match.match(name)}

    # registers on a path from an accumulator to a coefficient register
    forward = forward_cone(design, sources, sinks)
    unreached = sinks - forward
    if unreached:
        sys.exit(f"fanout: {len(unreached)} coefficient registers are not reached from the accumulators, "
                 f"such as {sorted(unreached)[0]}")
    cone = sources | sinks | (forward & backward_cone(design, sources, sinks))

    # loads seen through buffers and inverters
    counted = {}

    def load_count(net, trail=()):
        if net in counted:
            return counted[net]
        if net in trail:
            return 0, 0
        total = scan = 0
        for name, pin in design.loads[net]:
            if name is not None and design.kind(name) == "buffer":
                for output in design.outputs(name):
                    more, more_scan = load_count(output, trail + (net,))
                    total += more
                    scan += more_scan
            else:
                total += 1
                scan += name is not None and pin == design.cell(name).scan_pin()
        counted[net] = (total, scan)
        return counted[net]

    results = []
    for name in cone:
        nets = design.outputs(name)
        counts = [load_count(net) for net in nets]
        total = sum(count[0] for count in counts)
        scan = sum(count[1] for count in counts)
        pins = sum(len(design.loads[net]) for net in nets)
        results.append((total, pins, scan, name, design.instances[name][0]))
    results.sort(key=lambda result: (-result[0], result[3]))

    print(f"{'loads':>5}  {'pins':>4}  {'scan':>4}  register")
    for total, pins, scan, name, cell in results[:arguments.show]:
        mark = "  over" if total > arguments.limit else ""
        print(f"{total:5d}  {pins:4d}  {scan:4d}  {name} ({cell}){mark}")
    over = [result for result in results if result[0] > arguments.limit]
    worst = results[0]
    print(f"fanout: {len(cone)} registers from {len(sources)} accumulator and to {len(sinks)} coefficient "
          f"registers, worst {worst[0]} loads at {worst[3]}, {len(over)} over the limit of {arguments.limit}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
