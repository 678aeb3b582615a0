"""Holds the port arcs of the hand-off Liberty views to OpenSTA's on sign-off's parasitics."""

import argparse
import bisect
import pathlib
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\/]+|.', re.S)
PUNCTUATION = "(){}:;,"

CHECKS = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
          "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
INSERTION = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
# checks of the clock pin alone, which no path reaches
UNCOMPARED = {"min_pulse_width", "minimum_period"}


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.spans = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path, text):
    found = []
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            line += token.count("\n")
            continue
        if len(token) == 1 and token not in PUNCTUATION and not re.match(r"[^\s\"\\/]", token):
            raise ValueError(f"{path}:{line}: cannot read {token!r}")
        found.append((token, line, match.start(), match.end()))
        line += token.count("\n")
    return found


def parse_liberty(path):
    """Every statement must be an attribute, a complex attribute or a group, or the file is refused."""
    text = pathlib.Path(path).read_text()
    stream = tokens(path, text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError(f"{path}: ends inside a statement")
        token = stream[position]
        if expected is not None and token[0] != expected:
            raise ValueError(f"{path}:{token[1]}: {expected!r} expected, {token[0]!r} found")
        position += 1
        return token

    def word(token):
        if token[0] in PUNCTUATION:
            raise ValueError(f"{path}:{token[1]}: a name or value expected, {token[0]!r} found")
        return token[0][1:-1] if token[0].startswith('"') else token[0]

    def statement(parent):
        first = take()
        keyword = word(first)
        token = take()
        if token[0] == ":":
            value = word(take())
            take(";")
            parent.attributes[keyword] = value
            return
        if token[0] != "(":
            raise ValueError(f"{path}:{first[1]}: cannot read the statement {keyword!r}")
        arguments, spans = [], []
        while position < len(stream) and stream[position][0] != ")":
            token = take()
            if token[0] != ",":
                arguments.append(word(token))
                spans.append(token[2:])
        take(")")
        if position < len(stream) and stream[position][0] == "{":
            take("{")
            group = Group(keyword, arguments, first[1])
            while position < len(stream) and stream[position][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.attributes[keyword] = arguments
            parent.spans[keyword] = spans

    top = Group("file", [], 0)
    while position < len(stream):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.attributes:
        raise ValueError(f"{path}: one library group expected")
    return text, libraries[0]


def numbers(values, path, line):
    try:
        return [float(value) for value in values.split(",")]
    except ValueError:
        raise ValueError(f"{path}:{line}: cannot read the numbers {values!r}") from None


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.name())
        if template is None:
            raise ValueError(f"{path}:{group.line}: no template {group.name()!r}")
        self.group = group
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.get(f"variable_{axis}")
            index = group.attributes.get(f"index_{axis}", template.get(f"index_{axis}"))
            if variable is None:
                continue
            if index is None or len(index) != 1:
                raise ValueError(f"{path}:{group.line}: no index {axis} for {variable}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0], path, group.line))
        if len(self.variables) > 2:
            raise ValueError(f"{path}:{group.line}: a table of {len(self.variables)} axes")
        self.values = [numbers(row, path, group.line) for row in group.attributes.get("values", [])]
        shape = [len(index) for index in self.indices]
        rows = shape[0] if len(shape) == 2 else 1
        columns = shape[-1] if shape else 1
        if len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise ValueError(f"{path}:{group.line}: values do not fit the table's {shape} index")

    def at(self, point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ValueError(f"line {self.group.line}: no operating point for {', '.join(missing)}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    """Linear between the two nearest points, and extrapolated from the end segments, as OpenSTA reads tables."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (x - x0) / (x1 - x0) * (values[upper] - values[upper - 1])


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.children("pin")


def pin_capacitance(pin, rf, path):
    """OpenSTA adds the driving pin's own capacitance to the load of its net."""
    value = pin.attributes.get(f"{rf}_capacitance", pin.attributes.get("capacitance"))
    if value is None:
        raise ValueError(f"{path}:{pin.line}: {pin.name()} has no capacitance")
    return numbers(value, path, pin.line)[0]


def read_arcs(path):
    """OpenSTA's table: the ports, the operating point and every port arc, in ns and pF."""
    arcs = {"ports": {}, "slew": {}, "load": {}, "arcs": {}}
    fields_of = {"port": 3, "slew": 6, "load": 3, "end": 1,
                 "setup": 7, "hold": 7, "output": 7, "combinational": 7, "insertion": 7}
    ended = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended or fields_of.get(fields[0]) != len(fields):
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
        kind = fields[0]
        try:
            if kind == "end":
                ended = True
            elif kind == "port":
                arcs["ports"][fields[1]] = fields[2]
            elif kind == "slew":
                rise_min, rise_max, fall_min, fall_max = map(float, fields[2:])
                arcs["slew"][fields[1]] = {("rise", "min"): rise_min, ("rise", "max"): rise_max,
                                           ("fall", "min"): fall_min, ("fall", "max"): fall_max}
            elif kind == "load":
                arcs["load"][fields[1]] = float(fields[2])
            else:
                arcs["arcs"][(kind, *fields[1:6])] = float(fields[6])
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read {line!r}") from None
    if not ended:
        raise ValueError(f"{path}: ends before its end line")
    return arcs


class View:
    """A view's port arcs at the operating point: each key (kind, port, related pin, edge, transition, side)
    with the tables that give it and their values."""

    def __init__(self, path, reference):
        self.path = path
        self.text, library = parse_liberty(path)
        templates = {template.name(): template.attributes for template in library.children("lu_table_template")}
        templates["scalar"] = {}
        cells = library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells")
        self.pins = {}
        self.entries = {}
        for pin in pins_of(cells[0]):
            self.pins[pin.name()] = pin.attributes.get("direction")
            for arc in pin.children("timing"):
                self.read_arc(pin, arc, templates, reference)

    def add(self, key, table, value):
        self.entries.setdefault(key, []).append((table, value))

    def read_arc(self, pin, arc, templates, reference):
        path, port = self.path, pin.name()
        slews, loads = reference["slew"], reference["load"]
        kind = arc.attributes.get("timing_type", "combinational")
        related = arc.attributes.get("related_pin", port if kind in INSERTION else None)
        if kind in UNCOMPARED:
            return
        if related not in slews:
            raise ValueError(f"{path}:{arc.line}: {port} has an arc from {related!r}, which is no input port")

        def table(name):
            tables = arc.children(name)
            if len(tables) > 1:
                raise ValueError(f"{path}:{arc.line}: {len(tables)} {name} tables")
            return Table(tables[0], templates, path) if tables else None

        if kind in CHECKS:
            check, edge = CHECKS[kind]
            side = "max" if check == "setup" else "min"
            for rf in ("rise", "fall"):
                constraint = table(f"{rf}_constraint")
                if constraint:
                    point = {"related_pin_transition": slews[related][(edge, side)],
                             "constrained_pin_transition": slews[port][(rf, side)]}
                    self.add((check, port, related, edge, rf, side), constraint, constraint.at(point))
        elif kind in INSERTION:
            side = INSERTION[kind]
            for rf in ("rise", "fall"):
                delay = table(f"cell_{rf}")
                if delay:
                    value = delay.at({"input_net_transition": slews[port][(rf, side)]})
                    self.add(("insertion", port, port, rf, rf, side), delay, value)
        elif kind in EDGES or kind == "combinational":
            if port not in loads:
                raise ValueError(f"{path}:{arc.line}: a delay arc to {port}, which has no load in OpenSTA's table")
            sense = arc.attributes.get("timing_sense", "non_unate")
            for rf in ("rise", "fall"):
                delay = table(f"cell_{rf}")
                if not delay:
                    continue
                if kind in EDGES:
                    inputs, edge = [EDGES[kind]], EDGES[kind]
                else:
                    inputs, edge = {"positive_unate": [rf], "negative_unate": ["fall" if rf == "rise" else "rise"]}.get(
                        sense, ["rise", "fall"]), "any"
                load = loads[port] + pin_capacitance(pin, rf, path)
                for side in ("min", "max"):
                    value = (max if side == "max" else min)(
                        delay.at({"input_net_transition": slews[related][(input_rf, side)],
                                  "total_output_net_capacitance": load}) for input_rf in inputs)
                    self.add(("output" if kind in EDGES else "combinational", port, related, edge, rf, side),
                             delay, value)
        else:
            raise ValueError(f"{path}:{arc.line}: {port} has a {kind} arc, which is not compared")

    def value(self, key):
        """As a timer reads several arcs of one kind: the latest for a max, the earliest for a min, and the
        largest requirement for a check."""
        values = [value for _, value in self.entries[key]]
        return min(values) if key[5] == "min" and key[0] not in ("setup", "hold") else max(values)


def missing(view, reference):
    """Ports and arcs that only one of the view and OpenSTA's table holds."""
    failures = []
    for port, direction in reference["ports"].items():
        if port not in view.pins:
            failures.append(f"{port}: no pin in the view")
        elif view.pins[port] != direction:
            failures.append(f"{port}: {view.pins[port]} in the view, {direction} in the layout")
    for port in view.pins:
        if port not in reference["ports"]:
            failures.append(f"{port}: in the view only")
    for key, expected in sorted(reference["arcs"].items()):
        if key not in view.entries:
            failures.append(f"{' '.join(key)}: {expected:.4f} ns in OpenSTA, no arc in the view")
    for key in sorted(set(view.entries) - set(reference["arcs"])):
        failures.append(f"{' '.join(key)}: {view.value(key):.4f} ns in the view, no path in OpenSTA")
    return failures


def compare(view, reference, tolerance):
    failures = missing(view, reference)
    rows = []
    for key, expected in sorted(reference["arcs"].items()):
        if key not in view.entries:
            continue
        found = view.value(key)
        rows.append((key, found, expected, found - expected))
        if abs(found - expected) > tolerance:
            failures.append(f"{' '.join(key)}: view {found:.4f}, OpenSTA {expected:.4f}, "
                            f"{(found - expected) * 1000:+.1f} ps")
    return rows, failures


def worst_by_kind(rows):
    worst = {}
    for row in rows:
        key, difference = row[0], row[3]
        group = (key[0], key[5])
        if group not in worst or abs(difference) > abs(worst[group][3]):
            worst[group] = row
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "ARCS"),
                        help="a view and OpenSTA's arcs of the same mode and corner")
    parser.add_argument("--tolerance", type=float, default=0.020, help="largest difference, ns")
    parser.add_argument("--listing", help="every arc compared, as a table")
    args = parser.parse_args()

    failing = 0
    listing = ["view\tkind\tport\trelated\tedge\ttransition\tside\tview_ns\topensta_ns\tdifference_ps"]
    for name, view_path, table in args.pair:
        try:
            reference = read_arcs(table)
            rows, failures = compare(View(view_path, reference), reference, args.tolerance)
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL {error}")
            failing += 1
            continue
        for key, found, expected, difference in rows:
            listing.append("\t".join([name, *key, f"{found:.5f}", f"{expected:.5f}", f"{difference * 1000:+.2f}"]))
        print(f"{name}: {len(rows)} arcs of {view_path}")
        for (kind, side), (key, found, expected, difference) in sorted(worst_by_kind(rows).items()):
            print(f"  worst {kind} {side}: {difference * 1000:+6.1f} ps at {key[1]} from {key[2]} {key[3]}, "
                  f"{key[4]} (view {found:.4f}, OpenSTA {expected:.4f} ns)")
        for failure in failures[:20]:
            print(f"  FAIL {failure}")
        if len(failures) > 20:
            print(f"  ... and {len(failures) - 20} more")
        if failures:
            failing += 1
    if args.listing:
        pathlib.Path(args.listing).write_text("\n".join(listing) + "\n")
    verdict = "FAIL" if failing else "PASS"
    print(f"liberty arcs {verdict}: {len(args.pair)} views, {failing} failing, "
          f"tolerance {args.tolerance * 1000:.0f} ps")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
