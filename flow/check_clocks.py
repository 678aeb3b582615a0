import argparse
import re
import sys

ARRIVAL = re.compile(r"^(register|sram) (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            name, _, value = line.partition(":")
            settings[name.strip()] = value.strip()
    return settings


def read_arrivals(path, corner, misses):
    periods = {}
    macros = {}
    registers = {}
    srams = {}
    found = None
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            match = ARRIVAL.match(line.strip())
            if ended:
                misses.append(f"{path}:{number}: text after the end")
            elif len(words) == 2 and words[0] == "corner":
                found = words[1]
            elif len(words) == 3 and words[0] == "clock":
                periods[words[1]] = float(words[2])
            elif len(words) == 3 and words[0] == "macro":
                macros[words[1]] = words[2]
            elif match:
                kind, clocks, pin, early, late = match.groups()
                table = registers if kind == "register" else srams
                table.setdefault(clocks, []).append((pin, float(early), float(late)))
            elif words == ["end"]:
                ended = True
            else:
                misses.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if found != corner:
        misses.append(f"{path}: written for corner {found}, expected {corner}")
    if not ended:
        misses.append(f"{path}: incomplete, no end line")
    return periods, macros, registers, srams


def lead_windows(setting):
    words = setting.split()
    if not words or len(words) % 3:
        raise ValueError(f"lead windows not given as size, low, high: {setting!r}")
    return {words[index]: (float(words[index + 1]), float(words[index + 2])) for index in range(0, len(words), 3)}


def spread(arrivals, column):
    values = [arrival[column] for arrival in arrivals]
    return min(values), max(values)


def check_corner(path, corner, settings, output, misses):
    periods, macros, registers, srams = read_arrivals(path, corner, misses)
    skew_limit = float(settings["CLOCK_SKEW_LIMIT"])
    windows = lead_windows(settings[f"SRAM_CLOCK_LEAD_{corner.upper()}"])
    results = {}

    # every register on exactly one clock, on its rising edge
    for clocks, arrivals in registers.items():
        if clocks not in periods:
            misses.append(f"{corner}: {len(arrivals)} register clock pins on {clocks}, e.g. {arrivals[0][0]}")
            continue
        inverted = [pin for pin, early, late in arrivals if late >= periods[clocks] / 2]
        if inverted:
            misses.append(f"{corner}: {len(inverted)} {clocks} register clock pins take the falling edge, e.g. {inverted[0]}")
    for clock in periods:
        if not registers.get(clock):
            misses.append(f"{corner}: no register clock pin found on {clock}")

    print(f"corner {corner}", file=output)
    print(f"  {'clock':10} {'registers':>9} {'first (ns)':>10} {'last (ns)':>10} {'skew (ns)':>10} "
          f"{'early skew':>10} {'limit':>6}", file=output)
    for clock in periods:
        arrivals = registers.get(clock)
        if not arrivals:
            continue
        early_first, early_last = spread(arrivals, 1)
        first, last = spread(arrivals, 2)
        skew = last - first
        verdict = "met" if skew <= skew_limit else "MISS"
        if verdict == "MISS":
            misses.append(f"{corner}: {clock} register skew {skew:.3f} ns over {skew_limit:.2f} ns")
        results[clock] = (first, last)
        print(f"  {clock:10} {len(arrivals):9d} {first:10.3f} {last:10.3f} {skew:10.3f} "
              f"{early_last - early_first:10.3f} {skew_limit:6.2f}  {verdict}", file=output)

    # each macro's clock pin leads every register of its clock by the window
    sram_pins = {pin.split("/")[0]: (clocks, pin, late) for clocks, arrivals in srams.items()
                 for pin, early, late in arrivals}
    if not macros:
        misses.append(f"{corner}: no SRAM macro found")
    print(f"  {'SRAM clock pin':44} {'arrival':>8} {'lead from':>10} {'to':>6} {'window (ns)':>13}", file=output)
    for macro in sorted(macros):
        sizes = [size for size in windows if f"_{size}_" in macros[macro]]
        if len(sizes) != 1:
            misses.append(f"{corner}: no single lead window for {macro} ({macros[macro]})")
            continue
        lead_low, lead_high = windows[sizes[0]]
        if macro not in sram_pins:
            misses.append(f"{corner}: no clocked pin found on SRAM {macro}")
            continue
        clocks, pin, arrival = sram_pins[macro]
        if clocks not in results:
            misses.append(f"{corner}: SRAM clock pin {pin} on {clocks}, which clocks no register")
            continue
        first, last = results[clocks]
        lead_from, lead_to = first - arrival, last - arrival
        verdict = "met" if lead_low <= lead_from and lead_to <= lead_high else "MISS"
        if verdict == "MISS":
            misses.append(f"{corner}: {pin} leads the {clocks} registers by {lead_from:.3f} to {lead_to:.3f} ns, "
                          f"outside {lead_low:.2f} to {lead_high:.2f} ns")
        print(f"  {pin:44} {arrival:8.3f} {lead_from:10.3f} {lead_to:6.3f} {lead_low:6.2f} {lead_high:6.2f}  {verdict}",
              file=output)
    if len(sram_pins) != len(macros):
        misses.append(f"{corner}: {len(sram_pins)} SRAM clock pins on {len(macros)} macros")


def main():
    parser = argparse.ArgumentParser(description="register clock skew and SRAM clock lead at each corner")
    parser.add_argument("--settings", required=True, help="the flow's settings, NAME: value a line")
    parser.add_argument("--corners", required=True, help="corners that must all be measured")
    parser.add_argument("--report", required=True)
    parser.add_argument("arrivals", nargs="+", help="the arrival lists, one a corner, in the order of --corners")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    corners = args.corners.split()
    misses = []
    with open(args.report, "w") as output:
        if len(corners) != len(args.arrivals) or not corners:
            misses.append(f"{len(args.arrivals)} arrival lists for corners {corners}")
        else:
            for corner, path in zip(corners, args.arrivals):
                try:
                    check_corner(path, corner, settings, output, misses)
                except (OSError, KeyError, ValueError) as error:
                    misses.append(f"{corner}: {path}: {error!r}")
        for miss in misses:
            print(f"MISS {miss}", file=output)
        print(f"clocks: {len(misses)} misses", file=output)

    with open(args.report) as output:
        sys.stdout.write(output.read())
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
