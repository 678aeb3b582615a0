import argparse
import csv
import sys

FIELDS = ["corner", "clock", "clock_pin", "registers", "mean_ns", "first_ns", "last_ns"]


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
                         **{name: float(row[name]) for name in ("mean_ns", "first_ns", "last_ns")}}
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
    return offsets


def write(args):
    rows = []
    for argument in args.tables:
        corner, path = argument.split("=", 1)
        rows.extend(read_table(path, corner))
    with open(args.output, "w", newline="") as target:
        writer = csv.DictWriter(target, FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, **{name: f"{row[name]:.3f}" for name in ("mean_ns", "first_ns", "last_ns")}})
    print(f"{args.output}: register insertion delay of {len(rows)} clocks and corners")


# the views' insertion range spans every sink, SRAM clock pins included, so the
# registers' range lies inside it; the tolerance covers the views' own accuracy
def check(args):
    from handoff_tables import read_view

    failures = []
    views = dict(argument.split("=", 1) for argument in args.views)
    try:
        offsets = read_offsets(args.offsets, list(views))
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
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock offsets: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="register insertion delay of each clock and corner")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="the offsets file from the register tables")
    writing.add_argument("output")
    writing.add_argument("tables", nargs="+", metavar="CORNER=TABLE")
    checking = commands.add_parser("check", help="the offsets held to the functional views' insertion delay")
    checking.add_argument("--offsets", required=True)
    checking.add_argument("--tolerance", type=float, default=0.020)
    checking.add_argument("views", nargs="+", metavar="CORNER=LIBERTY")
    args = parser.parse_args()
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
