import argparse
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LEAD = re.compile(r"^\s+(\S+)/A_CLK\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s")


def read_leads(path):
    leads = {}
    corner = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "corner":
                corner = words[1]
            match = LEAD.match(line)
            if match and corner:
                leads[corner, match.group(1)] = (float(match.group(3)), float(match.group(4)))
    return leads


def worst_slacks(path, macros):
    # per macro: worst read setup, read hold (from A_DOUT) and input setup (into its pins)
    worst = {}

    def keep(key, value):
        if key not in worst or value < worst[key]:
            worst[key] = value

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: unparsed slack line")
            kind, check, slack, finish, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            for macro in macros:
                if start.startswith(macro + "/A_DOUT"):
                    keep((macro, "read " + check), slack)
                elif finish.startswith(macro + "/A_") and kind == "max" and check == "setup":
                    keep((macro, "input setup"), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description="SRAM clock lead bounds from a layout's leads and sign-off's slack")
    parser.add_argument("--clocks", required=True, help="make check-clocks report of the layout")
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the layout")
    parser.add_argument("--arrivals", required=True, help="an arrival list of make check-clocks, for the macros' masters")
    parser.add_argument("--sizes", default="1024x64 256x32 256x16")
    args = parser.parse_args()

    leads = read_leads(args.clocks)
    masters = {}
    with open(args.arrivals) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[0] == "macro":
                masters[words[1]] = words[2]
    macros = sorted({macro for corner, macro in leads})
    if not macros:
        sys.exit(f"{args.clocks}: no SRAM leads found")
    print(f"{'corner':6} {'size':8} {'macro':34} {'lead from':>9} {'to':>6} {'read setup':>10} {'read hold':>9} "
          f"{'input setup':>11} {'low':>6} {'high':>6}")
    bounds = {}
    for corner, folder in CORNERS.items():
        worst = worst_slacks(f"{args.timing}/func/{folder}/sta.tsv", macros)
        for macro in macros:
            if (corner, macro) not in leads:
                sys.exit(f"{args.clocks}: no lead of {macro} at the {corner} corner")
            missing = [name for name in ("read setup", "read hold", "input setup") if (macro, name) not in worst]
            if missing:
                sys.exit(f"{args.timing}: no {', '.join(missing)} slack of {macro} at the {corner} corner")
            sizes = [size for size in args.sizes.split() if f"_{size}_" in masters.get(macro, "")]
            if len(sizes) != 1:
                sys.exit(f"{args.arrivals}: no single size for {macro}")
            size = sizes[0]
            lead_from, lead_to = leads[corner, macro]
            # the read's need at the latest register, and the room at the earliest
            low = lead_to - worst[macro, "read setup"]
            high = lead_from + min(worst[macro, "read hold"], worst[macro, "input setup"])
            print(f"{corner:6} {size:8} {macro:34} {lead_from:9.3f} {lead_to:6.3f} "
                  f"{worst[macro, 'read setup']:10.3f} {worst[macro, 'read hold']:9.3f} "
                  f"{worst[macro, 'input setup']:11.3f} {low:6.3f} {high:6.3f}")
            key = (corner, size)
            previous = bounds.get(key, (low, high))
            bounds[key] = (max(previous[0], low), min(previous[1], high))
    print()
    for (corner, size), (low, high) in bounds.items():
        print(f"{corner:6} {size}: lead from {low:.3f} to {high:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
