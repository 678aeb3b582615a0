#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copies of design.json and the func constraints at another core period")
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns; the AXI clock's is twice it")
    parser.add_argument("--out-design", required=True)
    parser.add_argument("--out-sdc", required=True)
    args = parser.parse_args()

    periods = {"clk": args.period, "axi_aclk": 2 * args.period}
    with open(args.design) as source:
        design = json.load(source)
    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"{args.design}: clock on unknown port {clock['port']}")
        clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        sys.exit(f"{args.design}: no clock on {', '.join(periods)}")
    with open(args.out_design, "w") as target:
        json.dump(design, target, indent=2)

    with open(args.sdc) as source:
        text = source.read()
    for name, port in (("core_clk", "clk"), ("axi_clk", "axi_aclk")):
        period = args.period * (1 if port == "clk" else 2)
        pattern = re.compile(rf"^create_clock -name {name} -period \S+ -waveform {{0 \S+}} \[get_ports {port}\]$", re.M)
        text, count = pattern.subn(f"create_clock -name {name} -period {period:g} -waveform {{0 {period / 2:g}}} "
                                   f"[get_ports {port}]", text)
        if count != 1:
            sys.exit(f"{args.sdc}: {count} create_clock lines for {name}")
    with open(args.out_sdc, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
