#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
SCAN_PINS = {"SCD", "SCE"}
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# liberty and lef

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.footprint = name


def group_end(text, start):
    """Index after the brace that closes the group whose body starts at start."""
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return index


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        body = text[start:group_end(text, start)]
        cell = Cell(name)
        footprint = re.search(r"cell_footprint\s*:\s*\"?(\w+)\"?", body)
        if footprint:
            cell.footprint = footprint.group(1)
        if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
            cell.kind = "state"
        for pin in re.finditer(r"\n\s{4}pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body).group(1)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction == "input":
                cell.inputs.append(pin.group(1))
            elif direction == "output":
                cell.outputs[pin.group(1)] = function.group(1) if function else None
        if cell.kind == "logic":
            functions = list(cell.outputs.values())
            if functions in (["0"], ["1"]):
                cell.kind = "tie"
            elif functions == ["A"]:
                cell.kind = "buffer"
            elif not cell.outputs:
                cell.kind = "physical"
        cells[name] = cell
    return cells


def read_macro_lef(path, cells):
    text = open(path).read()
    for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
        cell = Cell(macro.group(1))
        cell.kind = "macro"
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if direction and direction.group(1) == "OUTPUT":
                cell.outputs[pin.group(1)] = None
            else:
                cell.inputs.append(pin.group(1))
        cells[cell.name] = cell


# flat verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=|/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.masters = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def net_driver(self, net):
        return self.driver.get(net)


def read_verilog(path, cells):
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("/*", "//"))]
    netlist = Netlist()
    index = 0

    def name_at(position):
        token = tokens[position]
        if token.startswith("\\"):
            return token[1:], position + 1
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            return f"{token}[{tokens[position + 2]}]", position + 4
        return token, position + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout"):
            index += 1
            low = high = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index].lstrip("\\")
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = token
                index += 1
            index += 1
        elif token in ("wire", "module", "assign"):
            if token == "assign":
                raise SystemExit(f"{path}: assign statements are not supported")
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token == "endmodule":
            index += 1
        elif token in cells:
            master = token
            name, index = name_at(index + 1)
            assert tokens[index] == "(", (path, name)
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    assert tokens[index + 2] == "("
                    index += 3
                    if tokens[index] == ")":
                        index += 1
                        continue
                    if re.match(r"\d+'", tokens[index]):
                        raise SystemExit(f"{path}: constant on {name}/{pin}")
                    if tokens[index] == "{":
                        index += 1
                        bits = []
                        while tokens[index] != "}":
                            if tokens[index] == ",":
                                index += 1
                                continue
                            net, index = name_at(index)
                            bits.append(net)
                        index += 1
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                    else:
                        net, index = name_at(index)
                        pins[pin] = net
                    assert tokens[index] == ")", (path, name, pin)
                    index += 1
                else:
                    index += 1
            index += 2
            netlist.instances[name] = pins
            netlist.masters[name] = master
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
        else:
            raise SystemExit(f"{path}: unexpected token {token!r} near {tokens[max(0, index - 5):index + 5]}")
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = ("", port)
    return netlist


# cones

class Cones:
    """Fan-in cones of one netlist, with buffers taken as wires."""

    # structure ids are shared by every netlist, so equal ids mean equal cones
    shapes = {}

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.keys = {}
        for name, master in netlist.masters.items():
            kind = cells[master].kind
            self.keys[name] = register_key(name) if kind == "state" else name
        self.hashes = {}

    def kind(self, instance):
        return self.cells[self.netlist.masters[instance]].kind

    def source(self, net):
        """Net behind any buffers, and what drives it."""
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                return net, None
            instance, pin = driver
            if instance and self.kind(instance) == "buffer":
                net = self.netlist.instances[instance]["A"]
                continue
            return net, driver

    def leaf(self, net):
        """Name of a leaf (port, register, gate or macro output, constant), or None for logic."""
        net, driver = self.source(net)
        if driver is None:
            return ("open", net)
        instance, pin = driver
        if not instance:
            return ("port", pin)
        kind = self.kind(instance)
        if kind == "tie":
            return ("const", self.cells[self.netlist.masters[instance]].outputs[pin])
        if kind in ("state", "macro"):
            return ("pin", self.keys[instance], pin)
        return None

    @classmethod
    def shape(cls, key):
        return cls.shapes.setdefault(key, len(cls.shapes))

    def structure(self, net):
        """Id of the cone behind a net, by cell functions, pins and leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = self.shape(leaf)
                stack.pop()
                continue
            source, (instance, pin) = self.source(current)
            if source != current:
                if source in self.hashes:
                    self.hashes[current] = self.hashes[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            pins = self.netlist.instances[instance]
            cell = self.cells[self.netlist.masters[instance]]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            self.hashes[current] = self.shape((cell.outputs[pin], pin, tuple((name, self.hashes[pins[name]]) for name in cell.inputs if name in pins)))
            stack.pop()
        return self.hashes[net]

    def support(self, net):
        """Leaves of the cone behind a net, constants left out."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf[0] == "const" else frozenset([leaf])
                stack.pop()
                continue
            source, (instance, _) = self.source(current)
            pins = self.netlist.instances[instance]
            inputs = [pins[name] for name in self.cells[self.netlist.masters[instance]].inputs if name in pins]
            missing = [item for item in inputs if item not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[item] for item in inputs))
            stack.pop()
        return self.supports[net]

    def cone_nets(self, net):
        """Nets of the logic behind a net, the net itself included."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if self.leaf(current) is not None:
                continue
            _, (instance, _) = self.source(current)
            pins = self.netlist.instances[instance]
            stack.extend(pins[name] for name in self.cells[self.netlist.masters[instance]].inputs if name in pins)
        return found

    def cone(self, net, known=lambda net: False):
        """Logic instances behind a net, up to leaves and known nets."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None or known(current):
                continue
            source, (instance, _) = self.source(current)
            found.add(instance)
            for name in self.cells[self.netlist.masters[instance]].inputs:
                if name in self.netlist.instances[instance]:
                    stack.append(self.netlist.instances[instance][name])
        return found


# endpoints: register and gate inputs, macro inputs, output ports

def endpoints(cones, clock_pins):
    netlist = cones.netlist
    result = {}
    for name, pins in netlist.instances.items():
        kind = cones.kind(name)
        if kind not in ("state", "macro"):
            continue
        for pin in cones.cells[netlist.masters[name]].inputs:
            if pin in SCAN_PINS or pin in clock_pins or pin not in pins:
                continue
            result[(cones.keys[name], pin)] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = port
    return result


def clock_source(cones, net):
    """Gate instance or port that a clock pin hangs on, through buffers."""
    net, driver = cones.source(net)
    if driver is None:
        return None
    instance, pin = driver
    return ("port", pin) if not instance else ("gate", cones.keys[instance])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="new flat netlist")
    parser.add_argument("--base-synth", required=True, help="netlist the base layout started from")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--prefixes", required=True, help="changed instance prefixes, separated by spaces")
    parser.add_argument("--full", action="store_true", help="copy every cone of the changed units")
    parser.add_argument("--force", help="file of registers, gates or macros whose cones are replaced in any case, one a line")
    parser.add_argument("--no-reuse", dest="reuse", action="store_false", help="copy whole cones, down to leaves")
    parser.add_argument("--output", required=True, help="Tcl file of edits")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for path in arguments.macro_lef:
        read_macro_lef(path, cells)
    clock_pins = {"CLK", "A_CLK", "B_CLK"}
    prefixes = arguments.prefixes.split()

    def changed(key):
        return any(key.startswith(prefix) for prefix in prefixes)

    # endpoints that the equivalence check of an earlier round refuted
    forced = set()
    if arguments.force:
        forced = {register_key(line.strip()) for line in open(arguments.force) if line.strip()}

    new = Cones(read_verilog(arguments.new, cells), cells)
    base_synth = Cones(read_verilog(arguments.base_synth, cells), cells)
    base = Cones(read_verilog(arguments.base, cells), cells)
    summary = open(arguments.summary, "w")

    def note(text):
        print(text)
        summary.write(text + "\n")

    # registers, gates and macros by key in each netlist
    def stateful(cones):
        return {cones.keys[name]: name for name in cones.netlist.instances if cones.kind(name) in ("state", "macro")}

    new_state = stateful(new)
    base_synth_state = stateful(base_synth)
    base_state = stateful(base)

    removed = sorted(key for key in base_state if changed(key) and key not in new_state)
    added = sorted(key for key in new_state if key not in base_state)
    outside = [key for key in added + removed if not changed(key)]
    if outside:
        raise SystemExit(f"registers added or removed outside the changed units: {outside[:10]}")
    gates = []
    for key in added:
        cell = new.cells[new.netlist.masters[new_state[key]]]
        if "GCLK" in cell.outputs:
            gates.append(key)
        elif new.kind(new_state[key]) != "state" or "Q" not in cell.outputs:
            raise SystemExit(f"new instance {key} is neither a register nor a clock gate")
    missing_base = sorted(key for key in base_synth_state if key not in base_state)
    if missing_base:
        raise SystemExit(f"registers of the base synthesis missing from the base layout: {missing_base[:10]}")

    # inside the changed units an endpoint keeps its cone only where the new
    # cone has exactly the structure of the base synthesis's; outside them the
    # base logic stays, and the equivalence proof of the result decides
    new_endpoints = endpoints(new, clock_pins)
    base_endpoints = endpoints(base_synth, clock_pins)
    replace = []
    outside_changed = []
    outside_reads = []
    outside_logic = []
    same_structure = 0
    unit_nets = set()
    for net, (instance, _) in new.netlist.driver.items():
        if instance and new.kind(instance) in ("logic", "buffer") and changed(net):
            unit_nets.add(net)
    for key, net in sorted(new_endpoints.items()):
        owner = key[0]
        in_unit = owner != "port" and changed(owner)
        if owner in added or owner in forced:
            replace.append(key)
            continue
        old_net = base_endpoints.get(key)
        if old_net is None:
            raise SystemExit(f"endpoint {key} has no counterpart in the base synthesis")
        same = new.structure(net) == base_synth.structure(old_net)
        same_structure += same
        if in_unit:
            if arguments.full or not same:
                replace.append(key)
            continue
        reads = sorted(item for item in new.cone_nets(net) if item in unit_nets)
        if reads:
            outside_logic.append((key, reads))
        if not same:
            outside_changed.append(key)
            leaves = [leaf[1] for leaf in new.support(net) if leaf[0] == "pin" and changed(leaf[1])]
            if leaves:
                outside_reads.append((key, sorted(leaves)))
    note(f"endpoints: {len(new_endpoints)}, {same_structure} of the same structure as in the base synthesis, "
         f"{len(replace)} get the new cone")
    note(f"outside the changed units: {len(outside_changed)} endpoints of another structure, {len(outside_reads)} of them "
         f"reading a changed unit's registers; {len(outside_logic)} reading a changed unit's logic output; all keep the base logic")
    for key in outside_changed:
        note(f"kept, outside the changed units, with another structure: {key[0]} {key[1]}")
    for key, reads in outside_reads:
        note(f"kept, outside the changed units, reading registers of a changed unit: {key[0]} {key[1]} via {' '.join(reads[:4])}")
    for key, reads in outside_logic:
        note(f"kept, outside the changed units, reading logic of a changed unit: {key[0]} {key[1]} via {' '.join(reads[:4])}")

    # clock pins of kept registers must keep their source
    for key, name in new_state.items():
        if key in added or new.kind(name) != "state":
            continue
        for pin in clock_pins & set(new.netlist.instances[name]):
            old_name = base_synth_state[key]
            old_source = clock_source(base_synth, base_synth.netlist.instances[old_name][pin])
            if clock_source(new, new.netlist.instances[name][pin]) != old_source:
                raise SystemExit(f"the clock of {key} changes; clock changes of kept registers are not supported")

    # a net of the new cones is taken from the base layout where a net there
    # has exactly its structure, sizes aside
    layout_nets = {}
    for net, driver in base.netlist.driver.items():
        instance, pin = driver
        if instance and base.kind(instance) not in ("logic", "buffer"):
            continue
        layout_nets.setdefault(base.structure(net), net)

    reused = {}

    def layout_net(net):
        """Driver in the base layout of a net with the same structure, if any."""
        if net not in reused:
            reused[net] = None
            if new.leaf(net) is None and arguments.reuse:
                candidate = layout_nets.get(new.structure(net))
                if candidate is not None:
                    reused[net] = base.source(candidate)[1]
        return reused[net]
    # cells of the new cones
    cone_cells = set()
    for key in replace:
        cone_cells |= new.cone(new_endpoints[key], layout_net)

    base_names = set(base.netlist.instances) | set(base.netlist.driver) | set(base.netlist.loads)

    def reference(net):
        """Database reference for a net of the new netlist, as seen from a load."""
        leaf = new.leaf(net)
        if leaf is None:
            source, _ = new.source(net)
            driver = layout_net(source)
            if driver is not None:
                return f"port {driver[1]}" if not driver[0] else f"pin {driver[0]} {driver[1]}"
            if PLAIN_NAME.match(source) and source not in base_names:
                return f"net {source}"
            return f"net eco_net{source.strip('_')}" if source.startswith("_") else f"net eco_net_{re.sub(r'[^A-Za-z0-9]+', '_', source)}"
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        if leaf[0] == "const":
            return f"const {leaf[1]}"
        if leaf[0] == "pin":
            if leaf[1] in added:
                return f"pin {new_state[leaf[1]]} {leaf[2]}"
            return f"pin {base_state[leaf[1]]} {leaf[2]}"
        raise SystemExit(f"net {net} of the new netlist has no driver")

    # copied cells and nets keep the new netlist's names where the base has
    # no such name, so that the equivalence checker's synthesis hints apply
    def cell_name(instance):
        if PLAIN_NAME.match(instance) and instance not in base_names:
            return instance
        return "eco" + instance.strip("_") if instance.startswith("_") else "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", instance)

    edits = open(arguments.output, "w")
    edits.write("# generated by patch.py\n")
    edits.write(f"set eco_prefixes {{{' '.join(prefixes)}}}\n")
    edits.write("set eco_removed {\n")
    for key in removed:
        edits.write(f"  {{{base_state[key]}}}\n")
    edits.write("}\n")

    # new clock gates: clock and test enable as the new netlist gives them
    edits.write("set eco_gates {\n")
    for key in gates:
        name = new_state[key]
        pins = new.netlist.instances[name]
        clock = clock_source(new, pins["CLK"])
        if clock[0] != "port":
            raise SystemExit(f"clock gate {key} is clocked by {clock}; only gates on a clock port are supported")
        edits.write(f"  {{{name}}} {new.netlist.masters[name]} {{port {clock[1]}}} {{{reference(pins['SCE'])}}}\n")
    edits.write("}\n")

    edits.write("set eco_registers {\n")
    for key in added:
        if key in gates:
            continue
        name = new_state[key]
        pins = new.netlist.instances[name]
        clock = clock_source(new, pins["CLK"])
        if clock[0] == "port":
            clock_reference = f"port {clock[1]}"
        elif clock[1] in gates:
            clock_reference = f"gate {new_state[clock[1]]}"
        elif clock[1] in base_state:
            clock_reference = f"gate {base_state[clock[1]]}"
        else:
            raise SystemExit(f"clock gate {clock[1]} of {key} is in neither layout")
        edits.write(f"  {{{name}}} {new.netlist.masters[name]} {{{clock_reference}}}\n")
    edits.write("}\n")

    edits.write("set eco_cells {\n")
    for instance in sorted(cone_cells):
        master = new.netlist.masters[instance]
        cell = new.cells[master]
        connections = []
        for pin, net in sorted(new.netlist.instances[instance].items()):
            connections.append(f"{pin} {{{reference(net)}}}")
        edits.write(f"  {cell_name(instance)} {master} {{{' '.join(connections)}}}\n")
    edits.write("}\n")

    # every replaced endpoint, on the base layout's instances
    edits.write("set eco_endpoints {\n")
    for key in replace:
        owner, pin = key
        target = reference(new_endpoints[key])
        if owner == "port":
            edits.write(f"  {{port {pin}}} {{{target}}}\n")
        else:
            name = new_state[owner] if owner in added else base_state[owner]
            edits.write(f"  {{pin {{{name}}} {pin}}} {{{target}}}\n")
    edits.write("}\n")
    edits.close()

    units = defaultdict(int)
    for key in replace:
        units[next((prefix for prefix in prefixes if key[0].startswith(prefix)), "ports")] += 1
    note(f"registers: {len(added) - len(gates)} added, {len(removed)} removed; clock gates: {len(gates)} added")
    note(f"new cells: {len(cone_cells)}, nets of the base layout reused: {sum(1 for driver in reused.values() if driver)}")
    note("endpoints replaced by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    for key in added:
        note(f"added {'clock gate' if key in gates else 'register'} {new_state[key]}")
    for key in removed:
        note(f"removed register {base_state[key]}")


if __name__ == "__main__":
    sys.exit(main())
