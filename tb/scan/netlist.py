# Structural Verilog reader, hierarchy flattening and kit cell behaviour for the scan tools

import os
import re
import sys


class NetlistError(Exception):
    pass


# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_constant(text):
    """Bits of a sized or plain constant, most significant first, as 0, 1 or 'x'."""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [int(bit) for bit in format(value, "032b")]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    width = int(width)
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    bits = []
    if base == "d":
        if any(character in "xz?" for character in digits):
            bits = ["x"] * width
        else:
            bits = [int(bit) for bit in format(int(digits), "b")]
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * bits_per_digit[base])
            else:
                bits.extend(int(bit) for bit in format(int(digit, 8 if base == "o" else 16 if base == "h" else 2),
                                                      f"0{bits_per_digit[base]}b"))
    if len(bits) < width:
        bits = [0] * (width - len(bits)) + bits
    return bits[-width:]


# Modules

class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        """Bit keys of a declared net, most significant first."""
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.tokens):
            return self.tokens[index]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def take_integer(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            raise NetlistError(f"{self.path}:{token[2]}: expected an integer, found '{token[1]}'")
        return int(token[1])

    def parse_modules(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                raise NetlistError(f"{self.path}:{token[2]}: expected 'module', found '{token[1]}'")
            module = self.parse_module(token[2])
            if module.name in modules:
                raise NetlistError(f"{self.path}:{token[2]}: module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def parse_range(self):
        self.take("[")
        msb = self.take_integer()
        self.take(":")
        lsb = self.take_integer()
        self.take("]")
        return msb, lsb

    def parse_module(self, line):
        module = Module(self.take_name(), self.path, line)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                span = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take_name()
                    if word != "wire":
                        module.directions[name] = word
                    if span is not None:
                        module.ranges[name] = span
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif word == "assign":
                self.take()
                target = self.parse_expression()
                self.take("=")
                source = self.parse_expression()
                self.take(";")
                module.assigns.append((target, source, token[2]))
            elif token[0] == "name":
                module.instances.append(self.parse_instance())
            else:
                raise NetlistError(f"{self.path}:{token[2]}: cannot read '{word}' in module {module.name}")

    def parse_instance(self):
        cell, line = self.take_name(), self.peek()[2]
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{line}: parameter override on {cell} is not read")
        name = self.take_name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}:{line}: instance {name} connects by position")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            connections[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, connections, line

    def parse_expression(self):
        """Bits, most significant first: ('net', name, index, select) or ('const', value)."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return [("const", value) for value in parse_constant(token[1])]
        name = self.take_name()
        if self.peek()[1] != "[":
            return [("net", name, None, False)]
        self.take("[")
        msb = self.take_integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.take_integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [("net", name, index, True) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [("net", name, msb, True)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).parse_modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is also defined in {modules[name].path}")
            modules[name] = module
    return modules


# Kit cell behaviour

PRIMITIVES = {"and", "or", "nand", "nor", "xor", "xnor", "not", "buf"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def kit_name(cell):
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


class CellModel:
    def __init__(self, name, ports, directions, gates, sequential):
        self.name = name
        self.ports = ports
        self.directions = directions
        self.gates = gates
        self.sequential = sequential
        self.inputs = [port for port in ports if directions[port] == "input"]
        self.outputs = [port for port in ports if directions[port] == "output"]
        if re.match(r"SDF[HL]", name):
            self.kind = "scan_flop"
        elif re.match(r"ICG", name):
            self.kind = "clock_gate"
        elif sequential:
            self.kind = "sequential"
        else:
            self.kind = "logic"
        self.memo = {}

    def evaluate(self, values):
        """Output values for input values of 0, 1 or None (unknown)."""
        key = tuple(values.get(port) for port in self.inputs)
        if key in self.memo:
            return self.memo[key]
        state = dict(zip(self.inputs, key))
        for _ in range(len(self.gates) + 1):
            changed = False
            for gate, output, operands in self.gates:
                value = apply_gate(gate, [operand if operand in (0, 1) else state.get(operand)
                                          for operand in operands])
                if state.get(output, "unset") != value:
                    state[output] = value
                    changed = True
            if not changed:
                break
        result = {port: state.get(port) for port in self.outputs}
        self.memo[key] = result
        return result


def apply_gate(gate, values):
    if gate in ("buf", "not"):
        value = values[0]
        if value is None:
            return None
        return value if gate == "buf" else 1 - value
    if gate in ("and", "nand"):
        value = 0 if 0 in values else (None if None in values else 1)
    elif gate in ("or", "nor"):
        value = 1 if 1 in values else (None if None in values else 0)
    else:
        value = None if None in values else sum(values) % 2
    if value is None or gate in ("and", "or", "xor"):
        return value
    return 1 - value


KIT_MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.MULTILINE | re.DOTALL)
KIT_GATE = re.compile(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\);", re.MULTILINE)


def read_kit_models(directory):
    models = {}
    paths = sorted(os.path.join(directory, name) for name in os.listdir(directory)
                   if re.match(r"asap7sc7p5t_\w+\.v$", name))
    if not paths:
        raise NetlistError(f"no ASAP7 cell models in {directory}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in KIT_MODULE.finditer(text):
            name, port_text, body = match.groups()
            ports = [port.strip() for port in port_text.split(",")]
            directions = {}
            for direction in ("input", "output"):
                for declaration in re.findall(rf"^\s*{direction}\s+([^;]+);", body, re.MULTILINE):
                    for port in declaration.split(","):
                        directions[port.strip()] = direction
            function = body.split("// Function", 1)[-1].split("// Timing", 1)[0]
            gates = []
            sequential = False
            for gate, operand_text in KIT_GATE.findall(function):
                if gate in ("wire", "reg"):
                    continue
                operands = []
                for operand in operand_text.split(","):
                    operand = operand.strip()
                    operand = operand.replace("delayed_", "")
                    operands.append({"1'b0": 0, "1'b1": 1}.get(operand, operand))
                if gate in PRIMITIVES:
                    gates.append((gate, operands[0], operands[1:]))
                else:
                    sequential = True
            models[name] = CellModel(name, ports, directions, gates, sequential)
    return models


# Flattened design

class Design:
    """Every leaf cell of the top with its pins on flat net numbers. Nets 0 and 1 are the constants."""

    def __init__(self, modules, top, models):
        if top not in modules:
            raise NetlistError(f"top module {top} is in none of the netlists")
        self.modules = modules
        self.models = models
        self.parent = [0, 1]
        self.cells = []
        self.owners = []
        self.ports = []
        self.problems = []
        self.unmodelled = {}

        bindings = {}
        module = modules[top]
        for name in module.port_order:
            if name not in module.directions:
                raise NetlistError(f"port {name} of {top} has no direction")
            bits = []
            for key in module.bits_of(name):
                net = self.new_net()
                bindings[key] = net
                bits.append((key[1], net))
            self.ports.append((name, module.directions[name], module.ranges.get(name), bits))
        self.elaborate(module, (), bindings)
        self.resolve()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first in (0, 1) and second in (0, 1):
            raise NetlistError("an assign joins the two constants")
        if second in (0, 1):
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, path, bindings):
        nets = dict(bindings)

        def net_of(bit, where):
            if bit[0] == "const":
                if bit[1] == "x":
                    return self.new_net()
                return bit[1]
            _, name, index, selected = bit
            if index is None and name in module.ranges:
                raise NetlistError(f"{where}: bus {name} used as one bit")
            if selected and name not in module.ranges:
                raise NetlistError(f"{where}: bit select on {name}, which is not a bus")
            key = (name, index)
            if key not in nets:
                nets[key] = self.new_net()
            return nets[key]

        def expand(expression, where):
            bits = []
            for bit in expression:
                if bit[0] == "net" and bit[2] is None and bit[1] in module.ranges:
                    bits.extend(("net", key[0], key[1], True) for key in module.bits_of(bit[1]))
                else:
                    bits.append(bit)
            return [net_of(bit, where) for bit in bits]

        for target, source, line in module.assigns:
            where = f"{module.path}:{line}"
            target_nets = expand(target, where)
            source_nets = expand(source, where)
            if len(target_nets) != len(source_nets):
                raise NetlistError(f"{where}: assign of {len(source_nets)} bits to {len(target_nets)}")
            for target_net, source_net in zip(target_nets, source_nets):
                self.union(target_net, source_net)

        for cell, name, connections, line in module.instances:
            where = f"{module.path}:{line}"
            child = self.modules.get(cell)
            if child is not None:
                child_bindings = {}
                for pin, expression in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{where}: {cell} has no port {pin}")
                    keys = child.bits_of(pin)
                    pin_nets = expand(expression, where)
                    if pin_nets and len(pin_nets) != len(keys):
                        raise NetlistError(f"{where}: {len(pin_nets)} bits on port {pin} of {cell}, "
                                           f"which has {len(keys)}")
                    child_bindings.update(zip(keys, pin_nets))
                self.elaborate(child, path + (name,), child_bindings)
                continue

            model = self.models.get(kit_name(cell))
            if model is None:
                if connections:
                    raise NetlistError(f"{where}: no kit model of cell {cell} ({name})")
                self.unmodelled[cell] = self.unmodelled.get(cell, 0) + 1
                continue
            pins = {}
            for pin, expression in connections.items():
                if pin not in model.directions:
                    raise NetlistError(f"{where}: cell {cell} has no pin {pin}")
                pin_nets = expand(expression, where)
                if len(pin_nets) > 1:
                    raise NetlistError(f"{where}: {len(pin_nets)} bits on pin {pin} of {name}")
                if pin_nets:
                    pins[pin] = pin_nets[0]
            self.cells.append((path + (name,), cell, model, pins))
            self.owners.append(module.name)

    def resolve(self):
        self.ports = [(name, direction, span, [(index, self.find(net)) for index, net in bits])
                      for name, direction, span, bits in self.ports]
        self.cells = [(path, cell, model, {pin: self.find(net) for pin, net in pins.items()})
                      for path, cell, model, pins in self.cells]

        self.driver = {}
        self.loads = {}
        for name, direction, _, bits in self.ports:
            for index, net in bits:
                label = name if index is None else f"{name}[{index}]"
                if direction == "input":
                    self.add_driver(net, ("port", label))
                elif direction == "inout":
                    raise NetlistError(f"inout port {name} is not read")
        for number, (path, cell, model, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if model.directions[pin] == "output":
                    self.add_driver(net, ("cell", number, pin))
                else:
                    self.loads.setdefault(net, []).append((number, pin))

    def add_driver(self, net, driver):
        if net in (0, 1):
            self.problems.append(f"{self.describe(driver)} drives a constant")
            return
        if net in self.driver:
            self.problems.append(f"net driven by both {self.describe(self.driver[net])} "
                                 f"and {self.describe(driver)}")
            return
        self.driver[net] = driver

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        path, cell = self.cells[driver[1]][:2]
        return f"{'/'.join(path)} ({cell}) pin {driver[2]}"

    def port_net(self, name, index=None):
        for port, direction, span, bits in self.ports:
            if port == name:
                for bit_index, net in bits:
                    if bit_index == index:
                        return net
        return None

    # Constants under the held inputs, through logic cells only

    def propagate(self, holds):
        values = {0: 0, 1: 1}
        work = [0, 1]
        for label, value in holds.items():
            name, index = split_label(label)
            net = self.port_net(name, index)
            if net is None:
                raise NetlistError(f"held input {label} is not a port of the top")
            values[net] = value
            work.append(net)
        for number, (path, cell, model, pins) in enumerate(self.cells):
            if model.kind == "logic" and not model.inputs:
                self.settle(number, values, work)
        while work:
            net = work.pop()
            for number, _ in self.loads.get(net, ()):
                if self.cells[number][2].kind == "logic":
                    self.settle(number, values, work)
        self.values = values
        return values

    def settle(self, number, values, work):
        path, cell, model, pins = self.cells[number]
        outputs = model.evaluate({pin: values.get(pins[pin]) for pin in model.inputs if pin in pins})
        for pin, value in outputs.items():
            net = pins.get(pin)
            if net is None or value is None or net in values:
                continue
            values[net] = value
            work.append(net)

    def input_values(self, number):
        model, pins = self.cells[number][2:]
        return {pin: self.values.get(pins[pin]) for pin in model.inputs if pin in pins}

    def sensitised_input(self, number, output):
        """The one input that the output follows with every other input at its constant,
        and whether it inverts; None if there is no such input."""
        model, pins = self.cells[number][2:]
        known = self.input_values(number)
        found = None
        for pin in model.inputs:
            if pin not in pins or known.get(pin) is not None:
                continue
            low = model.evaluate({**known, pin: 0})[output]
            high = model.evaluate({**known, pin: 1})[output]
            if low is None or high is None or low == high:
                continue
            if found is not None:
                return None
            found = (pin, low == 1)
        return found


def split_label(label):
    match = re.match(r"^(.*)\[(\d+)\]$", label)
    if match:
        return match.group(1), int(match.group(2))
    return label, None


def load(netlists, top, kit_directory):
    try:
        models = read_kit_models(kit_directory)
        modules = read_modules(netlists)
        return Design(modules, top, models)
    except (NetlistError, OSError) as error:
        print(f"scan: {error}", file=sys.stderr)
        sys.exit(2)
