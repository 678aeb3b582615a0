import argparse
import csv
import re
import sys

FIELDS = ["corner", "clock", "clock_pin", "registers", "mean_ns", "first_ns", "last_ns", "after_clk_ns",
          "pin_window_ns"]

# the clock pin that the others' relation is given against
REFERENCE_PIN = "clk"
PIN_SKEW = re.compile(r"^\s*set\s+pin_skew\s+(-?\d+(?:\.\d+)?)\s*$")


def pin_window(sdc):
    """The skew between the two clock pins that the constraints time the crossings with, in ns."""
    found = []
    with open(sdc) as lines:
        for line in lines:
            match = PIN_SKEW.match(line)
            if match:
                found.append(float(match.group(1)))
    if len(found) != 1:
        raise ValueError(f"{sdc}: {len(found)} settings of pin_skew, expected one")
    return found[0]


def read_table(path, corner):
    rows = []
    found = None
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.rstrip("\n").split("\t")
            if ended:
                raise ValueError(f"{path}:{number}: text after the end")
            if words[0] == "corner" and len(words) == 2:
                found = words[1]
            elif words[0] == "clock" and len(words) == 8:
                clock, pin, registers, _, mean, first, last = words[1:]
                rows.append({"corner": corner, "clock": clock, "clock_pin": pin, "registers": int(registers),
                             "mean_ns": float(mean), "first_ns": float(first), "last_ns": float(last)})
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if found != corner:
        raise ValueError(f"{path}: written for corner {found}, expected {corner}")
    if not ended or not rows:
        raise ValueError(f"{path}: incomplete")
    return rows


def read_offsets(path, corners):
    """{corner: {clock pin: row}}, with every corner given and the same clock pins at each."""
    offsets = {}
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {FIELDS}")
        for number, row in enumerate(reader, 2):
            try:
                entry = {"clock": row["clock"], "registers": int(row["registers"]),
                         **{name: float(row[name]) for name in ("mean_ns", "first_ns", "last_ns", "after_clk_ns",
                                                                "pin_window_ns")}}
            except (TypeError, ValueError) as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            if not entry["first_ns"] <= entry["mean_ns"] <= entry["last_ns"] or entry["registers"] < 1:
                raise ValueError(f"{path}:{number}: mean outside its range or no register")
            if row["clock_pin"] in offsets.setdefault(row["corner"], {}):
                raise ValueError(f"{path}:{number}: {row['clock_pin']} given twice at {row['corner']}")
            offsets[row["corner"]][row["clock_pin"]] = entry
    if sorted(offsets) != sorted(corners):
        raise ValueError(f"{path}: corners {sorted(offsets)}, expected {sorted(corners)}")
    pins = {corner: sorted(entries) for corner, entries in offsets.items()}
    if any(found != pins[corners[0]] for found in pins.values()):
        raise ValueError(f"{path}: clock pins differ between corners: {pins}")
    for corner, entries in offsets.items():
        if REFERENCE_PIN not in entries:
            raise ValueError(f"{path}: no {REFERENCE_PIN} row at {corner}")
        reference = entries[REFERENCE_PIN]["mean_ns"]
        windows = {entry["pin_window_ns"] for entry in entries.values()}
        if len(windows) != 1:
            raise ValueError(f"{path}: pin windows {sorted(windows)} at {corner}")
        for pin, entry in entries.items():
            if abs(entry["after_clk_ns"] - (reference - entry["mean_ns"])) > 0.0015:
                raise ValueError(f"{path}: {pin} at {corner} reached {entry['after_clk_ns']:.3f} ns after "
                                 f"{REFERENCE_PIN}, its offsets give {reference - entry['mean_ns']:.3f} ns")
    return offsets


def write(args):
    rows = []
    for argument in args.tables:
        corner, path = argument.split("=", 1)
        rows.extend(read_table(path, corner))
    window = pin_window(args.sdc)
    reference = {row["corner"]: row["mean_ns"] for row in rows if row["clock_pin"] == REFERENCE_PIN}
    with open(args.output, "w", newline="") as target:
        writer = csv.DictWriter(target, FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            if row["corner"] not in reference:
                raise ValueError(f"no {REFERENCE_PIN} registers at the {row['corner']} corner")
            row = {**row, "after_clk_ns": round(reference[row["corner"]], 3) - round(row["mean_ns"], 3),
                   "pin_window_ns": window}
            writer.writerow({**row, **{name: f"{row[name]:.3f}" for name in ("mean_ns", "first_ns", "last_ns",
                                                                              "after_clk_ns", "pin_window_ns")}})
    print(f"{args.output}: register insertion delay of {len(rows)} clocks and corners")


# The chip reaches each clock pin ahead of its registers by the pin's balance
# offset, so the pins are apart by the difference of the offsets, and the
# constraints time the crossings with the pins anywhere within the pin window
# of each other. The difference must stay within the limit, which leaves the
# rest of the window to the chip's own skew between the two clocks.
def relation(offsets, limit, window, failures):
    if not 0 <= limit < window:
        failures.append(f"relation limit {limit:.3f} ns not below the constraints' pin window {window:.3f} ns")
    for corner, entries in offsets.items():
        for pin, entry in entries.items():
            if abs(entry["pin_window_ns"] - window) > 0.0005:
                failures.append(f"{corner} {pin}: pin window {entry['pin_window_ns']:.3f} ns in the offsets, "
                                f"{window:.3f} ns in the constraints")
            if pin == REFERENCE_PIN:
                continue
            within = abs(entry["after_clk_ns"]) <= limit + 0.0005
            print(f"  {corner:6} {pin:9} reached {entry['after_clk_ns']:+.3f} ns after {REFERENCE_PIN}, "
                  f"limit {limit:.3f}, window {window:.3f}  {'within' if within else 'OUTSIDE'}")
            if not within:
                failures.append(f"{corner} {pin}: reached {entry['after_clk_ns']:+.3f} ns after {REFERENCE_PIN}, "
                                f"beyond {limit:.3f} ns")


# the views' insertion range spans every sink, SRAM clock pins included, so the
# registers' range lies inside it; the tolerance covers the views' own accuracy
def check(args):
    from handoff_tables import read_view

    failures = []
    views = dict(argument.split("=", 1) for argument in args.views)
    try:
        offsets = read_offsets(args.offsets, list(views))
        window = pin_window(args.sdc)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("clock offsets: FAIL")
        return 1
    print(f"  {'corner':6} {'clock pin':9} {'registers (ns)':>16} {'mean':>6} {'view sinks (ns)':>16}")
    for corner, path in views.items():
        insertion = read_view(path)["insertion"]
        if sorted(insertion) != sorted(offsets[corner]):
            failures.append(f"{corner}: clock pins {sorted(offsets[corner])} in the offsets, "
                            f"{sorted(insertion)} in {path}")
            continue
        for pin, entry in offsets[corner].items():
            low, high = min(insertion[pin]), max(insertion[pin])
            inside = entry["first_ns"] >= low - args.tolerance and entry["last_ns"] <= high + args.tolerance
            print(f"  {corner:6} {pin:9} {entry['first_ns']:7.3f} to {entry['last_ns']:5.3f} {entry['mean_ns']:6.3f} "
                  f"{low:7.3f} to {high:5.3f}  {'inside' if inside else 'OUTSIDE'}")
            if not inside:
                failures.append(f"{corner} {pin}: registers {entry['first_ns']:.3f} to {entry['last_ns']:.3f} ns "
                                f"outside the view's {low:.3f} to {high:.3f} ns")
    relation(offsets, args.relation_limit, window, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock offsets: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def shift(args):
    """A copy with one clock pin's registers moved later by the given time, for the check's own failure run."""
    with open(args.offsets, newline="") as source:
        rows = list(csv.DictReader(source))
    moved = 0
    for row in rows:
        if row["clock_pin"] == args.pin:
            for name in ("mean_ns", "first_ns", "last_ns"):
                row[name] = f"{float(row[name]) + args.by:.3f}"
            row["after_clk_ns"] = f"{float(row['after_clk_ns']) - args.by:.3f}"
            moved += 1
    if not moved or args.pin == REFERENCE_PIN:
        raise ValueError(f"{args.offsets}: no row of {args.pin} to move")
    with open(args.output, "w", newline="") as target:
        writer = csv.DictWriter(target, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{args.output}: {args.pin} moved {args.by:+.3f} ns at {moved} corners")


def main():
    parser = argparse.ArgumentParser(description="register insertion delay of each clock and corner")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="the offsets file from the register tables")
    writing.add_argument("output")
    writing.add_argument("--sdc", required=True, help="functional constraints, whose pin_skew is the pin window")
    writing.add_argument("tables", nargs="+", metavar="CORNER=TABLE")
    checking = commands.add_parser("check", help="the offsets held to the functional views' insertion delay")
    checking.add_argument("--offsets", required=True)
    checking.add_argument("--tolerance", type=float, default=0.020)
    checking.add_argument("--sdc", required=True, help="functional constraints, whose pin_skew is the pin window")
    checking.add_argument("--relation-limit", type=float, required=True,
                          help="largest difference of two clock pins' balance offsets, in ns")
    checking.add_argument("views", nargs="+", metavar="CORNER=LIBERTY")
    shifting = commands.add_parser("shift", help="a copy with one clock pin's registers moved")
    shifting.add_argument("offsets")
    shifting.add_argument("output")
    shifting.add_argument("--pin", required=True)
    shifting.add_argument("--by", type=float, required=True)
    args = parser.parse_args()
    if args.command == "shift":
        try:
            shift(args)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        return 0
    if args.command == "write":
        try:
            write(args)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
