"""Writes a hand-off Liberty view whose port arcs give OpenSTA's figures on sign-off's parasitics."""

import argparse
import pathlib
import sys

from compare_liberty import View, compare, missing, read_arcs, worst_by_kind


# Each table of a port arc moves by the difference between OpenSTA's figure and its own value at the
# operating point, so the view keeps its pins, its other arcs and the slew and load dependence of its tables.
# Of several delay arcs of one kind and edge, the latest takes OpenSTA's latest figure and the others its
# earliest.
def shifts(view, reference):
    """Each table to move, with its shift in ns."""
    families = {}
    for key, entries in view.entries.items():
        families.setdefault(key[:5], {})[key[5]] = entries
    moved = {}
    for family, sides in families.items():
        if family[0] in ("output", "combinational"):
            if set(sides) != {"min", "max"}:
                raise ValueError(f"{' '.join(family)}: a delay arc without both sides")
            earliest, latest = reference["arcs"].get((*family, "min")), reference["arcs"].get((*family, "max"))
            if earliest is None or latest is None:
                raise ValueError(f"{' '.join(family)}: no path in OpenSTA")
            late = max(sides["max"], key=lambda entry: entry[1])[0]
            if len(sides["max"]) == 1 and abs(latest - earliest) > 0.0005:
                raise ValueError(f"{' '.join(family)}: one arc for {earliest:.4f} and {latest:.4f} ns")
            for table, value in sides["max"]:
                if table is late:
                    moved[id(table)] = (table, latest - value)
            for table, value in sides["min"]:
                if table is not late:
                    moved[id(table)] = (table, earliest - value)
        else:
            for side, entries in sides.items():
                key = (*family, side)
                if key not in reference["arcs"]:
                    raise ValueError(f"{' '.join(key)}: no path in OpenSTA")
                shift = reference["arcs"][key] - view.value(key)
                for table, _ in entries:
                    moved[id(table)] = (table, shift)
    return moved.values()


def rewrite(view, moved):
    text = view.text
    edits = []
    for table, shift in moved:
        group = table.group
        for (start, end), row in zip(group.spans["values"], table.values):
            edits.append((start, end, '"' + ",".join(f"{value + shift:.5f}" for value in row) + '"'))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the router's view")
    parser.add_argument("arcs", help="OpenSTA's arcs of the same mode and corner")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        reference = read_arcs(args.arcs)
        view = View(args.view, reference)
        unmatched = missing(view, reference)
        if unmatched:
            raise ValueError("; ".join(unmatched[:5]))
        rows, _ = compare(view, reference, 0.0)
        moved = list(shifts(view, reference))
    except (OSError, ValueError) as error:
        print(f"FAIL {args.view}: {error}")
        return 1
    pathlib.Path(args.output).write_text(rewrite(view, moved))
    print(f"{args.output}: {len(moved)} tables of {len(rows)} port arcs set from {args.arcs}")
    for (kind, side), (key, found, expected, difference) in sorted(worst_by_kind(rows).items()):
        print(f"  {kind} {side}: the router's view was {difference * 1000:+.1f} ps off at {key[1]} "
              f"from {key[2]} {key[3]}, {key[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
