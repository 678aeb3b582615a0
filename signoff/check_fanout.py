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
TAP_PRODUCTS = [
    "u_deconv_filter.common*",
    "u_deconv_filter.pair_re*",
    "u_deconv_filter.pair_im*",
]
TAP_COEFFICIENTS = ["u_deconv_filter.coef_*"]
CARRIER_DIGITS = ["u_deconv_filter.digits_*"]


def pattern_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") for pattern in patterns]
    return re.compile("(" + "|".join(parts) + ")$")


# data inputs, and the enable of each clock gate above the register, since it decides when the register loads
def control_nets(design, name):
    cell = design.cell(name)
    nets = design.inputs(name, cell.data_pins())
    seen = set()
    queue = deque(design.inputs(name, cell.clock_pins))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        kind = design.kind(driver[0])
        if kind == "buffer":
            queue.extend(design.inputs(driver[0]))
        elif kind == "clock_gate":
            gate = design.cell(driver[0])
            nets.extend(design.inputs(driver[0], gate.enable_pins))
            queue.extend(design.inputs(driver[0], gate.clock_pins))
    return nets


def driving_registers(design, nets):
    found = set()
    seen = set()
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        kind = design.kind(driver[0])
        if kind in ("logic", "buffer"):
            queue.extend(design.inputs(driver[0]))
        elif kind == "register":
            found.add(driver[0])
    return found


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
            cell = design.cell(name)
            if kind in ("logic", "buffer"):
                queue.extend(design.outputs(name))
            elif kind == "clock_gate" and pin in cell.enable_pins | cell.clock_pins:
                queue.extend(design.outputs(name))
            elif kind == "register" and pin in cell.data_pins() | cell.clock_pins and name not in reached:
                reached.add(name)
                if name not in sinks:
                    queue.extend(design.outputs(name))
    return reached


def backward_cone(design, sources, sinks):
    reached = set(sinks)
    seen = set()
    queue = deque(net for name in sinks for net in control_nets(design, name))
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
                queue.extend(control_nets(design, name))
    return reached


# loads seen through buffers and inverters, and how many of them are scan inputs
def load_count(design, net, counted, trail=()):
    if net in counted:
        return counted[net]
    if net in trail:
        return 0, 0
    total = scan = 0
    for name, pin in design.loads[net]:
        if name is not None and design.kind(name) == "buffer":
            for output in design.outputs(name):
                more, more_scan = load_count(design, output, counted, trail + (net,))
                total += more
                scan += more_scan
        else:
            total += 1
            scan += name is not None and pin == design.cell(name).scan_pin()
    counted[net] = (total, scan)
    return counted[net]


def main():
    parser = argparse.ArgumentParser(description="register fanout between the pilot accumulators and the tap multipliers")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="dubhe_cpe")
    parser.add_argument("--limit", type=int, default=16)
    parser.add_argument("--from", dest="sources", nargs="+", default=ACCUMULATORS)
    parser.add_argument("--to", dest="products", nargs="+", default=TAP_PRODUCTS)
    parser.add_argument("--coefficients", nargs="+", default=TAP_COEFFICIENTS)
    parser.add_argument("--digits", nargs="+", default=CARRIER_DIGITS)
    parser.add_argument("--show", type=int, default=15)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.liberty, arguments.top)
    except (NetlistError, OSError) as error:
        sys.exit(f"fanout: {error}")

    registers = design.registers()
    patterns = arguments.sources + arguments.products + arguments.coefficients + arguments.digits
    for pattern in patterns:
        if not any(pattern_regex([pattern]).match(name) for name in registers):
            sys.exit(f"fanout: no register matches {pattern}")

    def matching(patterns):
        match = pattern_regex(patterns)
        return {name for name in registers if match.match(name)}

    sources = matching(arguments.sources)
    products = matching(arguments.products)
    coefficients = matching(arguments.coefficients)
    digits = matching(arguments.digits)

    # The sinks are the multipliers' operand registers: every register that reaches the partial
    # sums through gates alone, so the registers that select or zero a row's operand are sinks too.
    # Only those reached from the accumulators are held to the rule; the carrier's digit codes
    # come from the symbol buffer and are the operand that the rule leaves out.
    operands = driving_registers(design, [net for name in products for net in control_nets(design, name)])
    apart = (coefficients | digits) - operands
    if apart:
        sys.exit(f"fanout: {len(apart)} coefficient or carrier digit registers do not reach the tap products, "
                 f"such as {sorted(apart)[0]}")
    forward = forward_cone(design, sources, operands)
    unreached = coefficients - forward
    if unreached:
        sys.exit(f"fanout: {len(unreached)} coefficient registers are not reached from the accumulators, "
                 f"such as {sorted(unreached)[0]}")
    cone = sources | (forward & (operands | backward_cone(design, sources, operands)))

    counted = {}
    results = []
    for name in cone:
        nets = design.outputs(name)
        counts = [load_count(design, net, counted) for net in nets]
        total = sum(count[0] for count in counts)
        scan = sum(count[1] for count in counts)
        pins = sum(len(design.loads[net]) for net in nets)
        results.append((total, pins, scan, name, design.instances[name][0]))
    results.sort(key=lambda result: (-result[0], result[3]))

    print(f"{'loads':>5}  {'pins':>4}  {'scan':>4}  register")
    for total, pins, scan, name, cell in results[:arguments.show]:
        mark = "  over" if total > arguments.limit else ""
        print(f"{total:5d}  {pins:4d}  {scan:4d}  {name} ({cell}){mark}")

    # operand registers by group, bit indices taken out
    groups = {}
    for total, pins, scan, name, cell in results:
        if name in operands:
            group = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
            count, worst = groups.get(group, (0, 0))
            groups[group] = (count + 1, max(worst, total))
    print(f"{'count':>5}  {'worst':>5}  operand registers")
    for group, (count, worst) in sorted(groups.items()):
        print(f"{count:5d}  {worst:5d}  {group}")

    over = [result for result in results if result[0] > arguments.limit]
    for total, pins, scan, name, cell in over:
        print(f"fanout: {name} drives {total} loads, over the limit of {arguments.limit}")
    worst = results[0]
    print(f"fanout: {len(cone)} registers from {len(sources)} accumulator registers to {len(operands)} "
          f"operand registers of the tap multipliers ({len(coefficients)} coefficient, {len(digits)} carrier digit, "
          f"{len(operands - coefficients - digits)} other; {len(operands & forward)} of them reached from the accumulators), worst {worst[0]} loads at {worst[3]}, "
          f"{len(over)} over the limit of {arguments.limit}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
