import re
from collections import defaultdict


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.nextstate = {}
        self.next_state = ""
        self.clock_pins = set()
        self.enable_pins = set()
        self.state = []
        self.storage = False
        self.clock_gate = False
        self.memory = False

    def kind(self):
        if self.memory:
            return "memory"
        if self.clock_gate:
            return "clock_gate"
        if self.storage:
            return "register"
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                return "buffer"
        return "logic"

    def inverts(self, pin):
        function = re.sub(r"[\s()]", "", self.functions.get(pin, ""))
        if self.storage:
            return len(self.state) > 1 and function == self.state[1]
        return function.startswith("!") or function.endswith("'")

    def data_pins(self):
        marked = [pin for pin, kind in self.nextstate.items() if kind == "data"]
        if marked:
            return set(marked)
        named = set(re.findall(r"[A-Za-z_]\w*", self.next_state))
        return {pin for pin in named if self.nextstate.get(pin) not in ("scan_in", "scan_enable")}

    def scan_pin(self):
        for pin, kind in self.nextstate.items():
            if kind == "scan_in":
                return pin
        return None


LIBERTY_TOKEN = re.compile(
    r'(?P<open>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<call>[A-Za-z_]\w*)\s*\([^)]*\)\s*;'
)


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("open"):
            group = token.group("open")
            argument = token.group("args").strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
            elif cell is not None and "test_cell" not in [name for name, _ in stack]:
                if group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell.storage = True
                    cell.state = [name.strip() for name in argument.split(",")]
                elif group == "memory":
                    cell.memory = True
            continue
        if token.group("close"):
            if stack:
                group, _ = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
            continue
        if token.group("call") or cell is None:
            continue
        if "test_cell" in [name for name, _ in stack]:
            continue
        key = token.group("key")
        value = token.group("value").strip().strip('"')
        group, argument = stack[-1]
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif group in ("pin", "bus") and len(stack) == 3:
            pin = re.sub(r"\[.*\]$", "", argument)
            if key == "direction":
                cell.directions[pin] = value
            elif key == "function":
                cell.functions[pin] = value
            elif key == "nextstate_type":
                cell.nextstate[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key == "clock_gate_enable_pin" and value == "true":
                cell.enable_pins.add(pin)
        elif group in ("ff", "latch") and key in ("next_state", "data_in"):
            cell.next_state = value


VERILOG_TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<punct>[()\[\]{}.,;:#=])"
)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in VERILOG_TOKEN.finditer(text):
        if match.group("escaped"):
            yield ("name", match.group("escaped"))
        elif match.group("name"):
            yield ("name", match.group("name"))
        elif match.group("number"):
            yield ("number", match.group("number"))
        else:
            yield ("punct", match.group("punct"))


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Design:
    def __init__(self, netlist_path, liberty_paths, top):
        self.cells = {}
        for path in liberty_paths:
            read_liberty(path, self.cells)
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.read_verilog(netlist_path, top)

        missing = sorted({cell for cell, _ in self.instances.values() if cell not in self.cells})
        if missing:
            raise NetlistError(f"no Liberty model for {', '.join(missing[:5])}")
        self.kinds = {cell: self.cells[cell].kind() for cell, _ in self.instances.values()}

        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = None
            else:
                self.loads[port].append((None, port))
        for name, (cell, pins) in self.instances.items():
            directions = self.cells[cell].directions
            for pin, nets in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{cell} has no pin {pin} (instance {name})")
                for net in nets:
                    if net is None:
                        continue
                    if directions[pin] == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def kind(self, name):
        return self.kinds[self.instances[name][0]]

    def outputs(self, name, only=None):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items()
                if self.cells[cell].directions[pin] == "output" and (only is None or pin in only)
                for net in nets if net]

    def output_pins(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, nets in pins.items()
                if self.cells[cell].directions[pin] == "output" for net in nets if net]

    def inputs(self, name, only=None):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items()
                if self.cells[cell].directions[pin] == "input" and (only is None or pin in only)
                for net in nets if net]

    def registers(self):
        return [name for name, (cell, _) in self.instances.items() if self.kinds[cell] == "register"]

    def read_verilog(self, path, top):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        found = False
        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value == "module":
                name = stream[position + 1][1]
                _, position = statement(stream, position)
                if name == top:
                    found = True
                    continue
                while stream[position] != ("name", "endmodule"):
                    position += 1
                continue
            if not found:
                position += 1
                continue
            if kind == "name" and value == "endmodule":
                break
            words, position = statement(stream, position)
            if not words:
                continue
            head = words[0][1]
            if head in ("input", "output", "inout", "wire"):
                self.read_declaration(head, words[1:])
            elif head == "assign":
                raise NetlistError(f"{path} holds an assign statement, which is not followed")
            elif words[0][0] == "name" and len(words) > 2 and words[1][0] == "name":
                self.read_instance(words)
        if not found:
            raise NetlistError(f"module {top} not found in {path}")

    def read_declaration(self, head, words):
        high = low = None
        if words and words[0] == ("punct", "["):
            high = int(words[1][1])
            low = int(words[3][1])
            words = words[5:]
        for kind, name in words:
            if kind != "name" or name in ("reg", "logic", "signed"):
                continue
            if high is not None:
                self.vectors[name] = (high, low)
            if head != "wire":
                for bit in ([name] if high is None else bits(name, high, low)):
                    self.ports[bit] = head

    def expression(self, words):
        nets = []
        index = 0
        while index < len(words):
            kind, value = words[index]
            if kind == "number":
                width = re.match(r"(\d*)'", value)
                count = int(width.group(1)) if width and width.group(1) else 1
                nets.extend([None] * count)
                index += 1
            elif kind == "name":
                if index + 1 < len(words) and words[index + 1] == ("punct", "["):
                    high = int(words[index + 2][1])
                    if words[index + 3] == ("punct", ":"):
                        nets.extend(bits(value, high, int(words[index + 4][1])))
                        index += 6
                    else:
                        nets.append(f"{value}[{high}]")
                        index += 4
                elif value in self.vectors:
                    nets.extend(bits(value, *self.vectors[value]))
                    index += 1
                else:
                    nets.append(value)
                    index += 1
            else:
                index += 1
        return nets

    def read_instance(self, words):
        pins = {}
        index = 2
        while index < len(words):
            if words[index] == ("punct", ".") and words[index + 1][0] == "name":
                pin = words[index + 1][1]
                depth = 0
                end = index + 2
                while True:
                    if words[end] == ("punct", "("):
                        depth += 1
                    elif words[end] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.expression(words[index + 3:end])
                index = end + 1
            else:
                index += 1
        self.instances[words[1][1]] = (words[0][1], pins)


def statement(stream, start):
    end = start
    while stream[end] != ("punct", ";"):
        end += 1
    return stream[start:end], end + 1
