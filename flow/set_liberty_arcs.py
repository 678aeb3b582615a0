"""Writes a hand-off Liberty view whose port arcs give OpenSTA's figures on sign-off's parasitics."""

import argparse
import csv
import pathlib
import re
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


# The clock-pin relation that sign-off timed the crossings with, stated in the view as a comment after the
# library line, with the balance offsets of the corner in functional mode.
def relation_note(offsets, corner, mode):
    with open(offsets, newline="") as source:
        rows = {row["clock_pin"]: row for row in csv.DictReader(source) if row["corner"] == corner}
    if "clk" not in rows or "axi_aclk" not in rows:
        raise ValueError(f"{offsets}: no clk and axi_aclk rows at the {corner} corner")
    window, clk, axi = float(rows["clk"]["pin_window_ns"]), rows["clk"], rows["axi_aclk"]
    text = (f"Clock pins: sign-off timed every path between the two clocks with clk and axi_aclk reaching their "
            f"pins within {window:.3f} ns of each other, either way.")
    if mode == "func":
        text += (f" At this corner the chip reaches each pin ahead of its own registers by the pin's balance "
                 f"offset, clk {float(clk['mean_ns']):.3f} ns and axi_aclk {float(axi['mean_ns']):.3f} ns, so "
                 f"axi_aclk is reached {float(axi['after_clk_ns']):+.3f} ns after clk "
                 f"(dubhe_cpe_clock_offsets.csv).")
    else:
        text += " The tester drives both pins in phase."
    return text


def add_note(text, note):
    match = re.search(r"^\s*library\s*\([^)]*\)\s*\{[^\n]*\n", text, flags=re.M)
    if not match:
        raise ValueError("no library line")
    lines = ["  /*"] + [f"   * {line}" for line in wrap(note)] + ["   */"]
    return text[:match.end()] + "\n".join(lines) + "\n" + text[match.end():]


def wrap(text, width=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the router's view")
    parser.add_argument("arcs", help="OpenSTA's arcs of the same mode and corner")
    parser.add_argument("output")
    parser.add_argument("--offsets", required=True, help="balance offsets, with the clock pins' relation")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    args = parser.parse_args()

    try:
        reference = read_arcs(args.arcs)
        view = View(args.view, reference)
        unmatched = missing(view, reference)
        if unmatched:
            raise ValueError("; ".join(unmatched[:5]))
        rows, _ = compare(view, reference, 0.0)
        moved = list(shifts(view, reference))
        written = add_note(rewrite(view, moved), relation_note(args.offsets, args.corner, args.mode))
    except (OSError, ValueError) as error:
        print(f"FAIL {args.view}: {error}")
        return 1
    pathlib.Path(args.output).write_text(written)
    print(f"{args.output}: {len(moved)} tables of {len(rows)} port arcs set from {args.arcs}")
    for (kind, side), (key, found, expected, difference) in sorted(worst_by_kind(rows).items()):
        print(f"  {kind} {side}: the router's view was {difference * 1000:+.1f} ps off at {key[1]} "
              f"from {key[2]} {key[3]}, {key[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
