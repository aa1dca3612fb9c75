import argparse
import fnmatch
import gzip
import random
import re
import sys
import time
from itertools import permutations
from pathlib import Path


class EcoError(Exception):
    pass


# liberty

LIBERTY_SPACE = re.compile(r"(?:\s+|\\\n|/\*.*?\*/)*", re.S)
LIBERTY_STATEMENT = re.compile(
    r"""(?P<close>\})\s*;?
      | (?P<name>[A-Za-z_][\w.]*)\s*
        (?: \((?P<args>(?:"[^"]*"|[^")])*)\)\s*(?:(?P<open>\{)|;?)
          | :\s*(?P<value>"[^"]*"|[^;"\n}]*?)\s*(?:;|(?=\n)|(?=\}))
        )""",
    re.S | re.X,
)
LIBERTY_BRACES = re.compile(r'"[^"]*"|[{}]')
LIBERTY_GROUPS = {"library", "cell", "pin", "pg_pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank", "type"}
SCAN_ENABLE_PINS = {"SE"}
SCAN_DATA_PINS = {"SI"}


class Group:
    __slots__ = ("kind", "args", "attributes", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="latin-1") as stream:
            text = stream.read()
    except (OSError, EOFError) as error:
        raise EcoError(f"cannot read liberty {path}: {error}")
    root = Group("file", [])
    stack = [root]
    position = 0
    end = len(text)
    while True:
        position = LIBERTY_SPACE.match(text, position).end()
        if position >= end:
            break
        match = LIBERTY_STATEMENT.match(text, position)
        if match is None:
            raise EcoError(f"{path}:{line_of(text, position)}: cannot parse {text[position:position + 40]!r}")
        start = position
        position = match.end()
        if match["close"]:
            if len(stack) == 1:
                raise EcoError(f"{path}:{line_of(text, start)}: unbalanced brace")
            stack.pop()
            continue
        name = match["name"]
        if match["open"]:
            if name in LIBERTY_GROUPS:
                args = [arg.strip().strip('"') for arg in match["args"].split(",") if arg.strip()]
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                position = skip_group(text, position, path, start)
        elif match["value"] is not None:
            stack[-1].attributes[name] = match["value"].strip().strip('"')
    if len(stack) != 1:
        raise EcoError(f"{path}: file ends inside group {stack[-1].kind}")
    return root


def skip_group(text, position, path, start):
    depth = 1
    for match in LIBERTY_BRACES.finditer(text, position):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise EcoError(f"{path}:{line_of(text, start)}: group is never closed")


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|(\S))")


class FunctionParser:
    def __init__(self, text, where):
        self.where = where
        self.tokens = []
        for name, symbol in FUNCTION_TOKEN.findall(text):
            if name:
                self.tokens.append(("var", name))
            elif symbol in "01":
                self.tokens.append(("const", int(symbol)))
            elif symbol in "!'&*|+^()":
                self.tokens.append(("op", symbol))
            else:
                raise EcoError(f"{where}: unexpected {symbol!r} in function {text!r}")
        self.text = text
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def fail(self):
        raise EcoError(f"{self.where}: cannot parse function {self.text!r}")

    def parse(self):
        node = self.sum()
        if self.index != len(self.tokens):
            self.fail()
        return node

    def sum(self):
        terms = [self.product()]
        while self.peek() in (("op", "|"), ("op", "+")):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product(self):
        terms = [self.exclusive()]
        while True:
            token = self.peek()
            if token in (("op", "&"), ("op", "*")):
                self.take()
            elif not (token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))):
                break
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.unary())
        node = self.primary()
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def primary(self):
        kind, value = self.take()
        if kind == "var":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = self.sum()
            if self.take() != ("op", ")"):
                self.fail()
            return node
        self.fail()


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        variables(node[1], found)
    elif node[0] != "const":
        for term in node[1]:
            variables(term, found)
    return found


def emit(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {emit(node[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(emit(term, names) for term in node[1]) + ")"


def evaluator(node, pins):
    return eval(f"lambda {', '.join(pins + ['M'])}: {emit(node, {pin: pin for pin in pins})}")


def truth(function, pins, values):
    return function(*[values.get(pin, 0) for pin in pins], 1)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.directions = {}
        self.buses = {}
        self.power = set()
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.data_pin = None
        self.invert = False
        self.inputs = []
        self.templates = {}
        self.constants = {}
        self.outputs = {}
        self.fallback = False


def make_master(cell, types, path):
    master = Master(cell.args[0])
    where = f"{path}: cell {master.name}"
    flags = {}
    state = None

    def add_pin(name, group, direction):
        direction = group.attributes.get("direction", direction)
        if direction == "internal":
            return
        master.directions[name] = direction
        if "function" in group.attributes:
            master.functions[name] = group.attributes["function"]
        flags[name] = group.attributes

    for child in cell.children:
        if child.kind == "pin":
            for name in child.args:
                add_pin(name, child, None)
        elif child.kind == "pg_pin":
            master.power.update(child.args)
        elif child.kind in ("bus", "bundle"):
            bus = child.args[0]
            direction = child.attributes.get("direction")
            if child.kind == "bus":
                bus_type = child.attributes.get("bus_type")
                if bus_type not in types:
                    raise EcoError(f"{where}: bus {bus} has unknown bus_type {bus_type}")
                bits = [f"{bus}[{index}]" for index in types[bus_type]]
            else:
                bits = [name for pin in child.children if pin.kind == "pin" for name in pin.args]
            for bit in bits:
                master.directions[bit] = direction
                flags[bit] = child.attributes
            for pin in child.children:
                if pin.kind == "pin":
                    for name in pin.args:
                        add_pin(name, pin, direction)
            if "function" in child.attributes:
                master.problem = "a bus pin has a function"
            master.buses[bus] = bits
        elif child.kind in ("ff", "latch"):
            if state is not None:
                master.problem = "it has more than one state group"
            state = child
        elif child.kind in ("ff_bank", "latch_bank"):
            master.problem = f"it has a {child.kind} group"

    outputs = [pin for pin, direction in master.directions.items() if direction == "output"]
    inputs = [pin for pin, direction in master.directions.items() if direction == "input"]
    if any(direction not in ("input", "output") for direction in master.directions.values()):
        master.problem = master.problem or "a pin is neither input nor output"
    if master.problem:
        master.kind = "unsupported"
    elif "clock_gating_integrated_cell" in cell.attributes:
        master.kind = "gate"
        master.clock_pins = {pin for pin in inputs if flags[pin].get("clock_gate_clock_pin") == "true"}
        if len(master.clock_pins) != 1:
            raise EcoError(f"{where}: clock gate without exactly one clock pin")
    elif state is not None:
        make_state(master, state, inputs, outputs, where)
    elif outputs and all(pin in master.functions for pin in outputs):
        master.kind = "comb"
        master.inputs = inputs
        names = {pin: "{%d}" % index for index, pin in enumerate(inputs)}
        for pin in outputs:
            node = FunctionParser(master.functions[pin], where).parse()
            unknown = variables(node) - set(inputs)
            if unknown:
                raise EcoError(f"{where}: function of {pin} reads {sorted(unknown)}, which are not inputs")
            master.templates[pin] = emit(node, names)
            if node[0] == "const":
                master.constants[pin] = node[1]
    elif outputs and not master.functions:
        master.kind = "macro"
        master.clock_pins = {pin for pin in inputs if flags[pin].get("clock") == "true"}
    elif not outputs and not inputs:
        master.kind = "physical"
    else:
        master.kind = "unsupported"
        master.problem = "some outputs have no function"
    return master


def make_state(master, state, inputs, outputs, where):
    master.kind = "reg" if state.kind == "ff" else "latch"
    if len(state.args) != 2:
        raise EcoError(f"{where}: {state.kind} group needs two variables")
    first, second = state.args
    data_key, clock_key = ("next_state", "clocked_on") if state.kind == "ff" else ("data_in", "enable")
    if data_key not in state.attributes or clock_key not in state.attributes:
        raise EcoError(f"{where}: {state.kind} group without {data_key} or {clock_key}")
    data = FunctionParser(state.attributes[data_key], where).parse()
    master.clock_pins = variables(FunctionParser(state.attributes[clock_key], where).parse())
    for key in ("clear", "preset"):
        if key in state.attributes:
            master.async_pins |= variables(FunctionParser(state.attributes[key], where).parse())
    pins = sorted(variables(data))
    data_pins = [pin for pin in pins if pin not in SCAN_ENABLE_PINS | SCAN_DATA_PINS]
    if len(data_pins) != 1 or not set(pins) <= set(inputs):
        raise EcoError(f"{where}: {data_key} {state.attributes[data_key]!r} has no single data pin")
    master.data_pin = data_pins[0]
    function = evaluator(data, pins)
    results = set()
    for value in (0, 1):
        for scan in (0, 1):
            setting = {master.data_pin: value}
            setting.update({pin: scan for pin in SCAN_DATA_PINS})
            results.add((value, truth(function, pins, setting)))
    if results not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
        raise EcoError(f"{where}: {data_key} does not follow {master.data_pin} in functional mode")
    master.invert = (0, 1) in results
    for pin in outputs:
        if pin not in master.functions:
            raise EcoError(f"{where}: output {pin} has no function")
        node = FunctionParser(master.functions[pin], where).parse()
        if not variables(node) <= {first, second}:
            raise EcoError(f"{where}: output {pin} reads more than the state")
        master.outputs[pin] = evaluator(node, [first, second])


def bus_indices(group):
    attributes = group.attributes
    width = int(attributes.get("bit_width", "0"))
    start = int(attributes.get("bit_from", str(width - 1)))
    stop = int(attributes.get("bit_to", "0"))
    step = -1 if start >= stop else 1
    return list(range(start, stop + step, step))


def load_masters(paths):
    masters = {}
    for path in paths:
        root = read_liberty(path)
        for library in root.children:
            types = {group.args[0]: bus_indices(group) for group in library.children if group.kind == "type"}
            for cell in library.children:
                if cell.kind != "cell" or not cell.args or cell.args[0] in masters:
                    continue
                # a cell that cannot be modelled is an error only where a netlist uses it
                try:
                    masters[cell.args[0]] = make_master(cell, types, path)
                except EcoError as error:
                    master = masters[cell.args[0]] = Master(cell.args[0])
                    master.kind = "unsupported"
                    master.problem = str(error)
    return masters


# verilog

VERILOG_TOKEN = re.compile(
    r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S
)
SYMBOLS = set("()[]{}:;,.=#")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1",
            "parameter", "localparam", "defparam", "specify", "endspecify", "generate", "endgenerate", "always",
            "initial", "function", "task", "signed", "integer", "wand", "wor", "tri0", "tri1", "genvar"}
NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def declare(self, name, bounds, fail):
        old = self.ranges.get(name, False)
        if old is not False and old != bounds:
            fail(f"{name} is declared twice with different ranges")
        self.ranges[name] = bounds

    def resolve(self, atoms, fail):
        bits = []
        for atom in atoms:
            if atom[0] == "const":
                bits.extend(atom[1])
                continue
            _, name, select = atom
            bounds = self.ranges.get(name, False)
            if bounds is False:
                if select is not None:
                    fail(f"{name} is selected but not declared")
                self.ranges[name] = bounds = None
            if bounds is None:
                if select is not None:
                    fail(f"{name} is a scalar and cannot be selected")
                bits.append(name)
                continue
            high, low = max(bounds), min(bounds)
            first, last = bounds if select is None else (select[0], select[-1])
            if not (low <= first <= high and low <= last <= high):
                fail(f"{name}[{first}:{last}] is outside [{bounds[0]}:{bounds[1]}]")
            step = -1 if first > last else 1
            bits.extend(f"{name}[{index}]" for index in range(first, last + step, step))
        return bits


class VerilogParser:
    def __init__(self, path):
        self.path = path
        try:
            self.text = Path(path).read_text(encoding="latin-1")
        except OSError as error:
            raise EcoError(f"cannot read netlist {path}: {error}")
        self.tokens = [token for token in VERILOG_TOKEN.findall(self.text) if not token.startswith(("(*", "//", "/*"))]
        self.index = 0

    def fail(self, message, index=None):
        index = self.index - 1 if index is None else index
        count = -1
        line = "?"
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.group().startswith(("(*", "//", "/*")):
                continue
            count += 1
            if count >= index:
                line = line_of(self.text, match.start())
                break
        raise EcoError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file", len(self.tokens) - 1)
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, symbol):
        token = self.take()
        if token != symbol:
            self.fail(f"expected {symbol!r}, found {token!r}")

    # The database keeps an escaped name with its brackets escaped (slot_addr\[136\]) and a bus bit without
    # (acc_addr[3]), so names are kept in that form to be found there.
    def identifier(self):
        token = self.take()
        if token[0] == "\\":
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        if (token[0].isalpha() or token[0] == "_") and token not in KEYWORDS:
            return token
        self.fail(f"expected an identifier, found {token!r}")

    def integer(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found {token!r}")
        return int(token)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                self.fail("expected module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} is defined twice")
            modules[module.name] = module
        if not modules:
            raise EcoError(f"{self.path}: no module found")
        return modules

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "#":
            self.fail("module parameters are not supported")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not supported")
                module.ports.append(self.identifier())
                if self.peek() != ")":
                    self.expect(",")
            self.take()
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token == "wire":
                self.declaration(module, None)
            elif token == "assign":
                self.assignment(module)
            elif token in KEYWORDS or token in SYMBOLS or not (token[0].isalpha() or token[0] in "\\_"):
                self.fail(f"unsupported statement {token!r}")
            else:
                self.index -= 1
                self.instance(module)
        for name in module.ports:
            if name not in module.directions:
                self.fail(f"port {name} of module {module.name} has no direction")
        return module

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take()
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return (high, low)

    def declaration(self, module, direction):
        if direction and self.peek() == "wire":
            self.take()
        bounds = self.bounds()
        while True:
            name = self.identifier()
            module.declare(name, bounds, self.fail)
            if direction:
                module.directions[name] = direction
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"expected ',' or ';', found {token!r}")

    def assignment(self, module):
        while True:
            start = self.index
            left = self.expression()
            self.expect("=")
            right = self.expression()
            module.assigns.append((left, right, start))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"expected ',' or ';', found {token!r}")

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {master} are not supported")
        while True:
            start = self.index
            name = self.identifier()
            if self.peek() == "[":
                self.fail("instance arrays are not supported")
            self.expect("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail("only named port connections are supported")
                self.take()
                pin = self.identifier()
                self.expect("(")
                atoms = None
                if self.peek() != ")":
                    atoms = self.expression()
                self.expect(")")
                if pin in connections:
                    self.fail(f"pin {pin} of {name} is connected twice")
                connections[pin] = atoms
                if self.peek() != ")":
                    self.expect(",")
            self.take()
            module.instances.append((master, name, connections, start))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"expected ',' or ';', found {token!r}")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek() is not None and self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                count = self.integer()
                inner = self.expression()
                self.expect("}")
                return inner * count
            atoms = []
            while True:
                atoms.extend(self.expression())
                token = self.take()
                if token == "}":
                    return atoms
                if token != ",":
                    self.fail(f"expected ',' or '}}', found {token!r}")
        if token is not None and (token[0].isdigit() or token[0] == "'"):
            return [("const", self.number(self.take()))]
        name = self.identifier()
        select = None
        if self.peek() == "[":
            self.take()
            first = self.integer()
            select = (first,)
            if self.peek() == ":":
                self.take()
                select = (first, self.integer())
            self.expect("]")
        return [("net", name, select)]

    def number(self, token):
        match = NUMBER.match(token)
        if not match or not match[1] or int(match[1]) == 0:
            self.fail(f"unsized or unsupported number {token!r}")
        width = int(match[1])
        base = {"b": 1, "o": 3, "h": 4, "d": 0}[match[2].lower()]
        digits = match[3].replace("_", "").lower()
        if base == 0:
            if not digits.isdigit():
                self.fail(f"unsupported number {token!r}")
            bits = [int(bit) for bit in bin(int(digits))[2:]]
        else:
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits.extend([-1] * base)
                else:
                    value = int(digit, 16)
                    if value >= 1 << base:
                        self.fail(f"bad digit in {token!r}")
                    bits.extend((value >> shift) & 1 for shift in range(base - 1, -1, -1))
        bits = ([0] * width + bits)[-width:]
        return bits


class Instance:
    __slots__ = ("master", "pins")

    def __init__(self, master, pins):
        self.master = master
        self.pins = pins


class Design:
    def __init__(self):
        self.names = ["1'b0", "1'b1"]
        self.depths = [-1, -1]
        self.parents = [0, 1]
        self.instances = {}
        self.ports = {}
        self.paths = set()

    def new_net(self, name, depth):
        self.names.append(name)
        self.depths.append(depth)
        self.parents.append(len(self.parents))
        return len(self.parents) - 1

    def find(self, net):
        parents = self.parents
        root = net
        while parents[root] != root:
            root = parents[root]
        while parents[net] != root:
            parents[net], net = root, parents[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if left <= 1 and right <= 1:
            raise EcoError(f"an assign ties {self.names[left]} to {self.names[right]}")
        if right <= 1 or (left > 1 and self.depths[right] <= self.depths[left]):
            self.parents[left] = right
        else:
            self.parents[right] = left

    def clone(self):
        other = Design()
        other.names = list(self.names)
        other.depths = list(self.depths)
        other.parents = list(self.parents)
        other.instances = dict(self.instances)
        other.ports = dict(self.ports)
        other.paths = self.paths
        return other

    def net_ids(self):
        ids = {}
        for net, name in enumerate(self.names):
            if net > 1:
                ids.setdefault(name, self.find(net))
        return ids


def read_netlist(path, top_name=None):
    parser = VerilogParser(path)
    modules = parser.parse()
    used = {entry[0] for module in modules.values() for entry in module.instances if entry[0] in modules}
    if top_name:
        if top_name not in modules:
            raise EcoError(f"{path}: no module {top_name}")
        top = modules[top_name]
    else:
        tops = [module for name, module in modules.items() if name not in used]
        if len(tops) != 1:
            raise EcoError(f"{path}: {len(tops)} top modules ({', '.join(m.name for m in tops[:5])}), give --top")
        top = tops[0]
    design = Design()
    binding = {}
    for port in top.ports:
        for bit in top.resolve([("net", port, None)], parser.fail):
            net = design.new_net(bit, 0)
            binding[bit] = net
            design.ports[bit] = (top.directions[port], net)
    elaborate(design, modules, top, "", binding, 0, parser)
    for instance in design.instances.values():
        instance.pins = {pin: None if nets is None else [design.find(net) for net in nets]
                         for pin, nets in instance.pins.items()}
    design.ports = {bit: (direction, design.find(net)) for bit, (direction, net) in design.ports.items()}
    return design


def elaborate(design, modules, module, prefix, binding, depth, parser):
    if depth > 64:
        raise EcoError(f"{parser.path}: hierarchy deeper than 64 levels at {prefix}")
    local = dict(binding)

    def fail_at(index):
        return lambda message: parser.fail(f"module {module.name}: {message}", index)

    def net_of(bit, index):
        if isinstance(bit, int):
            if bit < 0:
                parser.fail(f"module {module.name}: x or z constant", index)
            return bit
        net = local.get(bit)
        if net is None:
            net = local[bit] = design.new_net(prefix + bit, depth)
        return net

    for left, right, index in module.assigns:
        left_bits = module.resolve(left, fail_at(index))
        right_bits = module.resolve(right, fail_at(index))
        if len(left_bits) != len(right_bits):
            parser.fail(f"module {module.name}: assign of {len(right_bits)} bits to {len(left_bits)}", index)
        for left_bit, right_bit in zip(left_bits, right_bits):
            if isinstance(left_bit, int):
                parser.fail(f"module {module.name}: assign to a constant", index)
            design.union(net_of(left_bit, index), net_of(right_bit, index))
    for master, name, connections, index in module.instances:
        full = prefix + name
        child = modules.get(master)
        if child is None:
            if full in design.instances:
                parser.fail(f"instance {full} is defined twice", index)
            pins = {}
            for pin, atoms in connections.items():
                pins[pin] = None if atoms is None else [net_of(bit, index) for bit in module.resolve(atoms, fail_at(index))]
            design.instances[full] = Instance(master, pins)
            continue
        child_binding = {}
        for pin, atoms in connections.items():
            if pin not in child.directions:
                parser.fail(f"module {master} has no port {pin}", index)
            if atoms is None:
                continue
            port_bits = child.resolve([("net", pin, None)], fail_at(index))
            bits = module.resolve(atoms, fail_at(index))
            if len(bits) != len(port_bits):
                parser.fail(f"port {pin} of {full} has {len(port_bits)} bits, connected to {len(bits)}", index)
            for port_bit, bit in zip(port_bits, bits):
                child_binding[port_bit] = net_of(bit, index)
        design.paths.add(full)
        elaborate(design, modules, child, full + "/", child_binding, depth + 1, parser)


def expand_pins(design, masters, macro_patterns, path):
    unknown = set()
    for name, instance in design.instances.items():
        master = masters.get(instance.master)
        if master is None:
            if not any(fnmatch.fnmatchcase(instance.master, pattern) for pattern in macro_patterns):
                unknown.add(instance.master)
                continue
            master = masters[instance.master] = Master(instance.master)
            master.kind = "macro"
            master.fallback = True
        if master.kind == "unsupported":
            raise EcoError(f"{path}: {name} uses {master.name}, which is not supported: {master.problem}")
        pins = {}
        for pin, nets in instance.pins.items():
            if nets is None:
                continue
            if pin in master.buses:
                bits = master.buses[pin]
            elif pin in master.directions:
                bits = [pin]
            elif pin in master.power:
                continue
            elif master.fallback:
                bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            else:
                raise EcoError(f"{path}: {name} ({master.name}) has no pin {pin}")
            if len(bits) != len(nets):
                raise EcoError(f"{path}: pin {pin} of {name} has {len(bits)} bits, connected to {len(nets)}")
            pins.update(zip(bits, nets))
        instance.pins = pins
    if unknown:
        raise EcoError(f"{path}: unknown masters {', '.join(sorted(unknown)[:10])}")


# netlist analysis

BIT_INDEX = re.compile(r"\[(\d+)\\?\][^\[]*$")
CELL_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


def bit_index(name):
    match = BIT_INDEX.search(name)
    return int(match[1]) if match else 0


# Yosys names a register after its internal cell type (set_hint_low[3]$_SDFFCE_PP0P_), and the type follows the
# logic around it (PP1P once a constant 1 on its data became a set), so registers are matched without it.
def register_key(name):
    return CELL_TYPE.sub("", name)


def port_group(bit):
    return bit.split("[", 1)[0]


def endpoint_name(key):
    return f"port {key[1]}" if key[0] == "" else f"{key[0]} {key[1]}"


class Netlist:
    def __init__(self, design, masters, options, label):
        self.design = design
        self.masters = masters
        self.options = options
        self.label = label
        self.names = design.names
        self.code = None
        self.bind()

    def master(self, name):
        return self.masters[self.design.instances[name].master]

    def bind(self):
        design = self.design
        self.driver = {0: ("", "1'b0"), 1: ("", "1'b1")}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        self.kinds = {"comb": [], "reg": [], "latch": [], "gate": [], "macro": []}
        fallback = []

        def drive(net, who):
            old = self.driver.get(net)
            if old is not None:
                raise EcoError(f"{self.label}: net {self.names[net]} is driven by {endpoint_name(old)} "
                               f"and {endpoint_name(who)}")
            self.driver[net] = who

        for bit, (direction, net) in design.ports.items():
            if direction == "input":
                drive(net, ("", bit))
            elif direction == "output":
                self.loads.setdefault(net, []).append(("", bit))
            else:
                raise EcoError(f"{self.label}: port {bit} is {direction}, which is not supported")
        for name, instance in design.instances.items():
            master = self.masters[instance.master]
            if master.kind == "physical":
                continue
            self.kinds[master.kind].append(name)
            if master.fallback:
                fallback.append(name)
                continue
            inputs = self.inputs[name] = []
            outputs = self.outputs[name] = []
            for pin, net in instance.pins.items():
                if master.directions[pin] == "output":
                    outputs.append(pin)
                    drive(net, (name, pin))
                else:
                    inputs.append(pin)
                    self.loads.setdefault(net, []).append((name, pin))
        # pin directions of a macro without liberty: a pin on a net driven elsewhere is an input
        for name in fallback:
            inputs = self.inputs[name] = []
            outputs = self.outputs[name] = []
            for pin, net in design.instances[name].pins.items():
                (inputs if net in self.driver else outputs).append(pin)
            for pin in outputs:
                drive(design.instances[name].pins[pin], (name, pin))
            for pin in inputs:
                self.loads.setdefault(design.instances[name].pins[pin], []).append((name, pin))
        self.order_cells()
        self.find_clocks()
        self.find_endpoints()

    def order_cells(self):
        pins_of = self.design.instances
        comb = set(self.kinds["comb"])
        waiting = {}
        readers = {}
        ready = []
        for name in self.kinds["comb"]:
            count = 0
            for pin in self.inputs[name]:
                source = self.driver.get(pins_of[name].pins[pin])
                if source is not None and source[0] in comb:
                    count += 1
                    readers.setdefault(source[0], []).append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        self.level = {}
        while ready:
            name = ready.pop()
            order.append(name)
            pins = pins_of[name].pins
            level = 1 + max((self.level.get(pins[pin], 0) for pin in self.inputs[name]), default=0)
            for pin in self.outputs[name]:
                self.level[pins[pin]] = level
            for reader in readers.get(name, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(comb):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            raise EcoError(f"{self.label}: combinational loop through {', '.join(stuck[:5])}")
        self.order = order

    def single_input(self, name):
        master = self.master(name)
        return master.kind == "comb" and len(master.inputs) == 1 and len(self.outputs[name]) == 1

    def find_clocks(self):
        instances = self.design.instances
        clocks = set()
        for kind in ("reg", "latch", "gate", "macro"):
            for name in self.kinds[kind]:
                master = self.master(name)
                for pin in self.inputs[name]:
                    if pin in master.clock_pins:
                        clocks.add(instances[name].pins[pin])
                if kind == "gate":
                    clocks.update(instances[name].pins[pin] for pin in self.outputs[name])
        pending = list(clocks)
        while pending:
            net = pending.pop()
            source = self.driver.get(net)
            if source and source[0] in self.inputs and self.single_input(source[0]):
                pins = instances[source[0]].pins
                for pin in self.inputs[source[0]]:
                    if pins[pin] not in clocks:
                        clocks.add(pins[pin])
                        pending.append(pins[pin])
            for name, pin in self.loads.get(net, ()):
                if name and self.single_input(name):
                    output = instances[name].pins[self.outputs[name][0]]
                    if output not in clocks:
                        clocks.add(output)
                        pending.append(output)
        self.clocks = clocks

    def find_endpoints(self):
        instances = self.design.instances
        scan = set(self.options.scan_ports) | {self.options.scan_enable}
        self.endpoints = {}
        self.owners = {}
        self.boundary = []
        self.registers = {}
        for name in self.kinds["reg"] + self.kinds["latch"]:
            key = register_key(name)
            if key in self.registers:
                raise EcoError(f"{self.label}: registers {self.registers[key]} and {name} share the name {key}")
            self.registers[key] = name
        for kind in ("reg", "latch", "gate", "macro"):
            for name in self.kinds[kind]:
                master = self.master(name)
                pins = instances[name].pins
                owner = register_key(name) if kind in ("reg", "latch") else name
                for pin in self.inputs[name]:
                    self.boundary.append(pins[pin])
                    if kind in ("reg", "latch"):
                        compared = pin == master.data_pin or pin in master.async_pins
                    elif master.fallback:
                        compared = pins[pin] not in self.clocks
                    else:
                        compared = pin not in master.clock_pins
                    if compared:
                        self.endpoints[(owner, pin)] = pins[pin]
                        self.owners[(owner, pin)] = (name, pin)
        for bit, (direction, net) in self.design.ports.items():
            if direction == "output":
                self.boundary.append(net)
                if port_group(bit) not in scan:
                    self.endpoints[("", bit)] = net
                    self.owners[("", bit)] = ("", bit)

    def compile(self):
        if self.code is not None:
            return self.code
        instances = self.design.instances
        comb = set(self.kinds["comb"])
        # a cell with an open or undriven input is left out, and so is what it feeds
        known = {net for net, source in self.driver.items() if source[0] not in comb}
        lines = []
        for name in self.order:
            master = self.master(name)
            pins = instances[name].pins
            nets = [pins.get(pin) for pin in master.inputs]
            if any(net is None or net not in known for net in nets):
                continue
            arguments = [f"v[{net}]" for net in nets]
            for pin in self.outputs[name]:
                lines.append(f"v[{pins[pin]}] = {master.templates[pin].format(*arguments)}")
                known.add(pins[pin])
        self.code = compile("\n".join(lines), f"<{self.label}>", "exec")
        return self.code

    def simulate(self, stimulus):
        mask = stimulus.mask
        values = [None] * len(self.names)
        values[0] = 0
        values[1] = mask
        instances = self.design.instances
        for bit, (direction, net) in self.design.ports.items():
            if direction == "input":
                if port_group(bit) == self.options.scan_enable:
                    values[net] = 0
                else:
                    values[net] = stimulus.value("port/" + bit, bit_index(bit))
        for kind in ("reg", "latch"):
            for name in self.kinds[kind]:
                master = self.master(name)
                state = stimulus.value("reg/" + register_key(name), bit_index(name))
                first = state ^ mask if master.invert else state
                second = first ^ mask
                pins = instances[name].pins
                for pin in self.outputs[name]:
                    values[pins[pin]] = master.outputs[pin](first, second, mask)
        for kind in ("macro", "gate"):
            for name in self.kinds[kind]:
                pins = instances[name].pins
                for pin in self.outputs[name]:
                    values[pins[pin]] = stimulus.value(f"{kind}/{name}/{pin}", bit_index(pin))
        exec(self.compile(), {"v": values, "M": mask})
        return values

    # the sources behind every net, as bits of an int, numbered by a table shared with the other netlist
    def supports(self, numbers):
        instances = self.design.instances
        support = [0] * len(self.names)

        def bit(key):
            if key not in numbers:
                numbers[key] = len(numbers)
            return 1 << numbers[key]

        for name_bit, (direction, net) in self.design.ports.items():
            if direction == "input" and port_group(name_bit) != self.options.scan_enable:
                support[net] = bit("port/" + name_bit)
        for kind in ("reg", "latch", "macro", "gate"):
            for name in self.kinds[kind]:
                pins = instances[name].pins
                for pin in self.outputs[name]:
                    key = "reg/" + register_key(name) if kind in ("reg", "latch") else f"{kind}/{name}/{pin}"
                    support[pins[pin]] = bit(key)
        for name in self.order:
            pins = instances[name].pins
            total = 0
            for pin in self.inputs[name]:
                total |= support[pins[pin]]
            for pin in self.outputs[name]:
                support[pins[pin]] = total
        return support

    def cone(self, net):
        instances = self.design.instances
        nets = {net}
        pending = [net]
        while pending:
            source = self.driver.get(pending.pop())
            if source is None or source[0] not in self.inputs or self.master(source[0]).kind != "comb":
                continue
            pins = instances[source[0]].pins
            for pin in self.inputs[source[0]]:
                if pins[pin] not in nets:
                    nets.add(pins[pin])
                    pending.append(pins[pin])
        return nets

    def live_cells(self):
        instances = self.design.instances
        live = set()
        seen = set()
        pending = list(self.boundary)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] in live or source[0] not in self.inputs:
                continue
            if self.master(source[0]).kind != "comb":
                continue
            live.add(source[0])
            pins = instances[source[0]].pins
            pending.extend(pins[pin] for pin in self.inputs[source[0]])
        return live


class Stimulus:
    def __init__(self, seed, patterns):
        self.seed = seed
        self.mask = (1 << patterns) - 1
        self.uniform = patterns // 2
        self.coarse = patterns // 8
        self.fine = patterns // 8
        self.common = patterns - self.uniform - self.coarse - self.fine
        self.bases = {}
        self.shared = random.Random(f"{seed}/common").getrandbits(self.common)

    # Half the patterns are uniform. In an eighth each, every source bit follows a base word of its bit index and
    # flips with probability 1/16 or 1/128, so that compares of wide registers, ports and macro words come out
    # true. In the last quarter every source follows one word and flips with probability 1/32, which also lines
    # up fields of unequal bit numbers and fills counters.
    def value(self, key, index):
        generator = random.Random(f"{self.seed}/{key}")

        def noise(width, ands):
            word = generator.getrandbits(width)
            for _ in range(ands - 1):
                word &= generator.getrandbits(width)
            return word

        base = self.bases.get(index)
        if base is None:
            base = self.bases[index] = random.Random(f"{self.seed}/base/{index}").getrandbits(self.coarse + self.fine)
        value = generator.getrandbits(self.uniform)
        value |= (base ^ noise(self.coarse, 4) ^ noise(self.fine, 7) << self.coarse) << self.uniform
        value |= (self.shared ^ noise(self.common, 5)) << (self.uniform + self.coarse + self.fine)
        return value


def check_correspondence(base, new):
    scan = set(base.options.scan_ports) | {base.options.scan_enable}
    problems = []
    for kinds, label in ((("reg", "latch"), "register"), (("macro",), "macro")):
        base_names = {register_key(name) for kind in kinds for name in base.kinds[kind]}
        new_names = {register_key(name) for kind in kinds for name in new.kinds[kind]}
        for name in sorted(base_names - new_names)[:5]:
            problems.append(f"{label} {name} is in the base only")
        for name in sorted(new_names - base_names)[:5]:
            problems.append(f"{label} {name} is in the new netlist only")
    base_ports = {bit: direction for bit, (direction, _) in base.design.ports.items() if port_group(bit) not in scan}
    new_ports = {bit: direction for bit, (direction, _) in new.design.ports.items() if port_group(bit) not in scan}
    for bit in sorted(set(base_ports) ^ set(new_ports))[:5]:
        problems.append(f"port {bit} is in the {'base' if bit in base_ports else 'new netlist'} only")
    for bit in sorted(set(base_ports) & set(new_ports)):
        if base_ports[bit] != new_ports[bit]:
            problems.append(f"port {bit} is {base_ports[bit]} in the base and {new_ports[bit]} in the new netlist")
    for key in sorted(set(base.endpoints) ^ set(new.endpoints))[:5]:
        owner = base.owners.get(key) or new.owners[key]
        problems.append(f"endpoint {endpoint_name(owner)} is in the {'base' if key in base.endpoints else 'new netlist'} only")
    if problems:
        raise EcoError("netlists do not correspond: " + "; ".join(problems))


def compare(base, new, base_values, new_values):
    differ = []
    for key, net in new.endpoints.items():
        base_net = base.endpoints[key]
        if new_values[net] is None:
            raise EcoError(f"endpoint {endpoint_name(new.owners[key])} of the new netlist has no value, net "
                           f"{new.names[net]} depends on an open or undriven input")
        if base_values[base_net] is None:
            raise EcoError(f"endpoint {endpoint_name(base.owners[key])} of the base has no value, net "
                           f"{base.names[base_net]} depends on an open or undriven input")
        if new_values[net] != base_values[base_net]:
            differ.append(key)
    return sorted(differ)


# patch

PATCH_FIELDS = {"cell": 3, "net": 2, "pin": 4, "rewire": 4, "remove": 2}


def read_patch(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise EcoError(f"cannot read patch {path}: {error}")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if PATCH_FIELDS.get(fields[0]) != len(fields):
            raise EcoError(f"{path}:{number}: cannot read {line!r}")
        lines.append((number, fields))
    return lines


# Lines are taken in file order with the checks of the database step, so that a patch that passes here also
# applies there: a new pin must be free, an endpoint to rewire must be on a net, and a cell is removed only once
# none of its outputs has another load.
def apply_patch(base_design, masters, lines, path):
    design = base_design.clone()
    ids = design.net_ids()
    added = set()
    removed = set()
    loads = {}
    for name, instance in design.instances.items():
        master = masters[instance.master]
        for pin, net in instance.pins.items():
            if master.fallback or master.directions.get(pin) != "output":
                loads[net] = loads.get(net, 0) + 1
    for bit, (direction, net) in design.ports.items():
        if direction == "output":
            loads[net] = loads.get(net, 0) + 1

    def fail(number, message):
        raise EcoError(f"{path}:{number}: {message}")

    def net_of(number, name):
        if name not in ids:
            fail(number, f"net {name} is neither in the base nor added")
        return ids[name]

    for number, fields in lines:
        kind = fields[0]
        fields = [fields[0]] + [netlist_name(field) for field in fields[1:]]
        if kind == "cell":
            _, name, master_name = fields
            if name in design.instances or name in removed:
                fail(number, f"instance {name} already exists")
            master = masters.get(master_name)
            if master is None or master.kind != "comb":
                fail(number, f"{master_name} is not a combinational cell of the libraries")
            design.instances[name] = Instance(master_name, {})
            added.add(name)
        elif kind == "net":
            if fields[1] in ids:
                fail(number, f"net {fields[1]} already exists")
            ids[fields[1]] = design.new_net(fields[1], 0)
        elif kind in ("pin", "rewire"):
            _, name, pin, net_name = fields
            instance = design.instances.get(name)
            if instance is None:
                fail(number, f"no instance {name}")
            master = masters[instance.master]
            if pin not in master.directions and not master.fallback:
                fail(number, f"{name} ({master.name}) has no pin {pin}")
            net = net_of(number, net_name)
            old = instance.pins.get(pin)
            if kind == "pin" and (name not in added or old is not None):
                fail(number, f"pin {name}/{pin} is not a free pin of a new cell")
            if kind == "rewire" and old is None:
                fail(number, f"endpoint {name}/{pin} to rewire is on no net")
            pins = dict(instance.pins)
            pins[pin] = net
            design.instances[name] = Instance(instance.master, pins)
            if master.fallback or master.directions[pin] != "output":
                loads[net] = loads.get(net, 0) + 1
                if old is not None:
                    loads[old] -= 1
        elif kind == "remove":
            name = fields[1]
            instance = design.instances.get(name)
            if instance is None or name in added:
                fail(number, f"no base instance {name} to remove")
            master = masters[instance.master]
            if master.kind not in ("comb", "physical"):
                fail(number, f"{name} is a {master.kind}, only combinational cells are removed")
            for pin, net in instance.pins.items():
                if master.directions[pin] == "output":
                    if loads.get(net, 0):
                        fail(number, f"{name} is to be removed but drives {loads[net]} loads on {design.names[net]}")
                else:
                    loads[net] -= 1
            del design.instances[name]
            removed.add(name)
    for name in added:
        instance = design.instances[name]
        master = masters[instance.master]
        for pin in master.directions:
            if master.directions[pin] == "input" and pin not in instance.pins:
                raise EcoError(f"{path}: input {pin} of new cell {name} is not connected")
    return design, added, removed


def patch_check(base, new, masters, lines, path, options, seed):
    design, added, removed = apply_patch(base.design, masters, lines, path)
    patched = Netlist(design, masters, options, "patched base")
    check_correspondence(patched, new)
    stimulus = Stimulus(seed, options.patterns)
    ids = design.net_ids()
    for number, fields in lines:
        net = ids.get(netlist_name(fields[-1]))
        if fields[0] in ("net", "pin", "rewire") and net not in patched.driver and patched.loads.get(net):
            raise EcoError(f"{path}:{number}: net {fields[-1]} has loads but no driver after the patch")
    differ = compare(patched, new, patched.simulate(stimulus), new.simulate(stimulus))
    if differ:
        shown = ", ".join(endpoint_name(patched.owners[key]) for key in differ[:10])
        raise EcoError(f"check failed: {len(differ)} endpoints of the patched base differ from the new netlist "
                       f"(seed {seed}): {shown}")
    numbers = {}
    patched_support, new_support = patched.supports(numbers), new.supports(numbers)
    differ = sorted(key for key, net in new.endpoints.items()
                    if patched_support[patched.endpoints[key]] != new_support[net])
    if differ:
        shown = ", ".join(endpoint_name(patched.owners[key]) for key in differ[:10])
        raise EcoError(f"check failed: {len(differ)} endpoints of the patched base read other sources than in the "
                       f"new netlist: {shown}")
    return patched, len(new.endpoints)


# role functions of a repair gate, with the old endpoint net last
GATE_FORMS = {
    "or": (2, lambda x, old: x | old),
    "and": (2, lambda x, old: x & old),
    "or2": (3, lambda a, b, old: (a & b) | old),
    "and2": (3, lambda a, b, old: (a | b) & old),
}


def truth_table(master, pin):
    count = len(master.inputs)
    rows = 1 << count
    columns = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
    return eval(master.templates[pin].format(*[f"a[{index}]" for index in range(count)]),
                {"a": columns, "M": (1 << rows) - 1})


# The repair gates take the masters that the new netlist uses most for each function.
def gate_masters(masters, netlist):
    usage = {}
    for name in netlist.kinds["comb"]:
        master = netlist.design.instances[name].master
        usage[master] = usage.get(master, 0) + 1
    gates = {}
    for form, (count, function) in GATE_FORMS.items():
        rows = 1 << count
        choices = []
        for master in masters.values():
            if master.kind != "comb" or len(master.inputs) != count or len(master.templates) != 1:
                continue
            output = next(iter(master.templates))
            table = truth_table(master, output)
            for order in permutations(range(count)):
                wanted = sum(function(*[row >> order[role] & 1 for role in range(count)]) << row for row in range(rows))
                if wanted == table:
                    pins = [master.inputs[order[role]] for role in range(count)] + [output]
                    choices.append((-usage.get(master.name, 0), master.name, pins))
                    break
        if choices:
            _, name, pins = min(choices)
            gates[form] = (name, pins)
    return gates


class PatchBuilder:
    def __init__(self, base, new, values, supports, options, locations, rename):
        self.base = base
        self.new = new
        self.base_values, self.new_values = values
        self.base_support, self.new_support = supports
        self.options = options
        self.locations = locations
        self.rename = rename
        self.mask = (1 << options.patterns) - 1
        self.weak = options.weak
        self.memo = {}
        self.cells = []
        self.nets = []
        self.pins = []
        self.rewires = []
        self.weak_skipped = 0
        self.support_refused = 0
        self.methods = {}
        self.plain = {}
        self.port_nets = set()
        self.changed = set()
        self.gates = gate_masters(base.masters, new)
        self.index = {}
        for net, value in enumerate(self.base_values):
            if value is None or value in (0, self.mask) or net in base.clocks or net not in base.driver:
                continue
            self.index.setdefault(value, []).append(net)
        self.ties = {0: [], 1: []}
        for name in base.kinds["comb"]:
            master = base.master(name)
            for pin in base.outputs[name]:
                if pin in master.constants:
                    self.ties[master.constants[pin]].append(base.design.instances[name].pins[pin])

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return ("eco", name)

    def distance(self, net, place):
        source = self.base.driver.get(net)
        where = self.locations.get(source[0]) if source else None
        if place is None or where is None:
            return float("inf")
        return abs(where[0] - place[0]) + abs(where[1] - place[1])

    def choose(self, candidates, context):
        cone, place = context
        pool = [net for net in candidates if net in cone] or candidates
        return min(pool, key=lambda net: (self.distance(net, place), self.base.driver[net][0] == "",
                                          self.base.level.get(net, 0), self.base.names[net]))

    def constant(self, value, context, master_name):
        if self.ties[value]:
            return ("base", self.choose(self.ties[value], context))
        key = ("tie", value)
        if key not in self.memo:
            if master_name is None:
                choices = sorted(name for name, master in self.base.masters.items()
                                 if master.kind == "comb" and not master.inputs and len(master.templates) == 1
                                 and master.constants.get(next(iter(master.templates))) == value)
                if not choices:
                    raise EcoError(f"no tie cell for constant {value} in the libraries")
                master_name = choices[0]
            master = self.base.masters[master_name]
            output = self.new_net()
            cell = f"eco_cell_{len(self.cells)}"
            self.cells.append((cell, master_name, f"constant {value}"))
            for pin in master.templates:
                if master.constants.get(pin) == value:
                    self.pins.append((cell, pin, output[1]))
                    break
            self.memo[key] = output
        return self.memo[key]

    def match(self, net, context, dry=False):
        new = self.new
        source = new.driver.get(net)
        if source is None:
            raise EcoError(f"net {new.names[net]} of the new netlist has no driver")
        name, pin = source
        if net <= 1 or (name and new.master(name).kind == "comb" and pin in new.master(name).constants):
            if dry:
                return ("constant",)
            if net <= 1:
                return self.constant(net, context, None)
            return self.constant(new.master(name).constants[pin], context, new.design.instances[name].master)
        value = self.new_values[net]
        if value is None:
            raise EcoError(f"net {new.names[net]} of the new netlist has no value")
        ones = bin(value).count("1")
        if value not in (0, self.mask):
            if min(ones, self.options.patterns - ones) < self.weak:
                self.weak_skipped += not dry
            elif value in self.index:
                support = self.new_support[net]
                candidates = [other for other in self.index[value] if self.base_support[other] == support]
                if candidates:
                    return ("base", self.choose(candidates, context))
                self.support_refused += not dry
        if name == "":
            base_net = self.base.design.ports.get(pin, (None, None))[1]
        elif new.master(name).kind != "comb":
            if new.master(name).kind in ("reg", "latch"):
                name = self.base.registers.get(register_key(name), name)
            base_instance = self.base.design.instances.get(name)
            base_net = base_instance.pins.get(pin) if base_instance else None
        else:
            return None
        if base_net is None or self.base_values[base_net] != value or self.base_support[base_net] != self.new_support[net]:
            raise EcoError(f"no base net carries {endpoint_name(source)} of the new netlist")
        return ("base", base_net)

    def resolve(self, start, context):
        new = self.new
        instances = new.design.instances
        unmatched = set()
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if net not in unmatched:
                ref = self.match(net, context)
                if ref is not None:
                    self.memo[net] = ref
                    stack.pop()
                    continue
                unmatched.add(net)
            name = new.driver[net][0]
            pins = instances[name].pins
            pending = [pins[pin] for pin in new.inputs[name] if pins[pin] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.copy(name)
            stack.pop()
        return self.memo[start]

    def copy(self, name):
        instance = self.new.design.instances[name]
        cell = f"eco_cell_{len(self.cells)}"
        self.cells.append((cell, instance.master, name))
        for pin in self.new.inputs[name]:
            self.pins.append((cell, pin, self.ref_name(self.memo[instance.pins[pin]])))
        for pin in self.new.outputs[name]:
            net = instance.pins[pin]
            if net in self.memo:
                continue
            self.memo[net] = self.new_net()
            self.pins.append((cell, pin, self.memo[net][1]))

    # cells that resolve() would copy for a net, without copying them
    def cost(self, start, context):
        instances = self.new.design.instances
        cells = set()
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen or net in self.memo:
                continue
            seen.add(net)
            if self.match(net, context, dry=True) is not None:
                continue
            name = self.new.driver[net][0]
            cells.add(name)
            stack.extend(instances[name].pins[pin] for pin in self.new.inputs[name])
        return cells

    # Nets that a one-gate repair of an endpoint may read: the new cone of the endpoint near its root with the
    # cells each would copy, and the base nets of the endpoint's old cone.
    def candidates(self, start, context):
        found = {}
        instances = self.new.design.instances
        queue = [start]
        while queue and len(found) < self.options.rectify_depth:
            net = queue.pop(0)
            if net in found or net <= 1:
                continue
            support = self.new_support[net]
            if net in self.memo:
                found[net] = (self.new_values[net], self.memo[net], frozenset(), support)
                continue
            ref = self.match(net, context, dry=True)
            if ref is not None:
                if ref[0] == "base":
                    found[net] = (self.new_values[net], ref, frozenset(), support)
                continue
            found[net] = (self.new_values[net], ("new", net), frozenset(self.cost(net, context)), support)
            name = self.new.driver[net][0]
            queue.extend(instances[name].pins[pin] for pin in self.new.inputs[name])
        near = sorted((entry for entry in found.values() if self.strong(entry[0])), key=lambda entry: len(entry[2]))
        seen = {entry[1] for entry in near}
        cone = []
        for net in context[0]:
            value = self.base_values[net]
            if value is None or not self.strong(value) or net in self.base.clocks or ("base", net) in seen:
                continue
            cone.append((value, ("base", net), frozenset(), self.base_support[net]))
        return near, cone

    def strong(self, value):
        ones = bin(value).count("1")
        return min(ones, self.options.patterns - ones) >= self.weak

    # Synthesis of the changed RTL can rebuild a whole cone around a small change, so a changed endpoint is first
    # tried as one gate over its old net and at most two others, and the copy is kept where it is not larger.
    def rectify(self, key, context):
        new_net = self.new.endpoints[key]
        old_net = self.base.endpoints[key]
        plain = self.cost(new_net, context)
        self.plain[key] = len(plain)
        if len(plain) <= 1 or old_net <= 1 or old_net in self.base.clocks:
            return None
        mask = self.mask
        new_value = self.new_values[new_net]
        old_value = self.base_values[old_net]
        rise = new_value & ~old_value & mask
        fall = old_value & ~new_value & mask
        forms = []
        if fall == 0 and bin(rise).count("1") >= self.weak:
            forms.append(("or", rise, new_value))
        if rise == 0 and bin(fall).count("1") >= self.weak:
            forms.append(("and", new_value, ~fall & mask))
        if not forms:
            return None
        near, cone = self.candidates(new_net, context)
        # the repair must read exactly the sources of the new cone
        wanted = self.new_support[new_net]
        old_support = self.base_support[old_net]
        if old_support & ~wanted:
            return None
        near = [entry for entry in near if entry[3] & ~wanted == 0]
        cone = [entry for entry in cone if entry[3] & ~wanted == 0]
        best = (len(plain), None, None)
        for form, low, high in forms:
            for value, ref, cells, support in near + cone:
                if low & ~value == 0 and value & ~high == 0 and 1 + len(cells) < best[0] \
                        and support | old_support == wanted:
                    best = (1 + len(cells), form, [ref])
            # a pair joined by the gate's own and (or) term, one of them from the new cone
            if form == "or":
                firsts = [entry for entry in near if low & ~entry[0] == 0]
                halves = firsts + [entry for entry in cone if low & ~entry[0] == 0]
            else:
                firsts = [entry for entry in near if entry[0] & ~high == 0]
                halves = firsts + [entry for entry in cone if entry[0] & ~high == 0]
            for first, first_ref, first_cells, first_support in firsts[:self.options.rectify_pairs]:
                if 1 + len(first_cells) >= best[0]:
                    break
                excluded = first & ~high if form == "or" else low & ~first
                for second, second_ref, second_cells, second_support in halves:
                    if second_ref == first_ref or first_support | second_support | old_support != wanted:
                        continue
                    if (second & excluded == 0) if form == "or" else (excluded & ~second == 0):
                        cost = 1 + len(first_cells | second_cells)
                        if cost < best[0]:
                            best = (cost, form + "2", [first_ref, second_ref])
        return best if best[1] is not None else None

    def repair(self, key, plan, context):
        _, form, refs = plan
        count = len(self.cells)
        inputs = []
        for ref in refs:
            if ref[0] == "new":
                ref = self.resolve(ref[1], context)
            inputs.append(self.ref_name(ref))
        old_net = self.base.endpoints[key]
        master, pins = self.gates[form]
        cell = f"eco_cell_{len(self.cells)}"
        output = self.new_net()[1]
        name, pin = self.base.owners[key]
        self.cells.append((cell, master, f"repair of {name} {pin}"))
        roles = inputs + [self.base.names[old_net]]
        for role, net in zip(pins[:-1], roles):
            self.pins.append((cell, role, net))
        self.pins.append((cell, pins[-1], output))
        self.rewires.append((name, pin, output))
        shape = {"or": "old | x", "and": "old & x", "or2": "old | a & b", "and2": "old & (a | b)"}[form]
        self.methods[key] = (f"to {output}, {master} {cell} = {shape} on {', '.join(map(self.rename, roles))}, "
                             f"cells added {len(self.cells) - count} (a copy of the new cone takes {self.plain[key]})")

    def ref_name(self, ref):
        return self.base.names[ref[1]] if ref[0] == "base" else ref[1]

    def endpoint(self, key, context):
        name, pin = self.base.owners[key]
        if name and self.options.rectify:
            plan = self.rectify(key, context)
            if plan is not None and plan[1] in self.gates:
                self.repair(key, plan, context)
                return
        count = len(self.cells)
        ref = self.resolve(self.new.endpoints[key], context)
        copied = f"cells copied from the new cone {len(self.cells) - count}"
        target = self.rename(self.ref_name(ref))
        self.methods[key] = f"to {target}, {copied}" if name else f"buffered from {target}, {copied}"
        if name:
            self.rewires.append((name, pin, self.ref_name(ref)))
            return
        self.port(pin, ref, context)

    # A changed output port keeps its net and bterm: the port net's old driver and other loads move to a new net,
    # and a buffer from the new cone drives the port net.
    def port(self, bit, ref, context):
        base = self.base
        port_net = base.design.ports[bit][1]
        old = base.driver.get(port_net)
        if old is None or old[0] == "":
            raise EcoError(f"port {bit} is not driven by a cell in the base, the patch cannot move it")
        moved = self.new_net()
        self.rewires.append((old[0], old[1], moved[1]))
        for name, pin in base.loads.get(port_net, ()):
            if name and (name, pin) not in self.changed:
                self.rewires.append((name, pin, moved[1]))
        buffer = self.options.port_buffer
        master = base.masters.get(buffer)
        if master is None or master.kind != "comb" or len(master.inputs) != 1 or \
                truth_table(master, next(iter(master.templates))) != 2:
            raise EcoError(f"port buffer {buffer} is not a buffer of the libraries")
        cell = f"eco_cell_{len(self.cells)}"
        self.cells.append((cell, buffer, f"port {bit}"))
        self.pins.append((cell, master.inputs[0], self.ref_name(ref)))
        self.pins.append((cell, next(iter(master.templates)), base.names[port_net]))
        self.port_nets.add(base.names[port_net])


# The database escapes a divider that is not one of the hierarchy (clknet_leaf_45_arbiter\/filter\/filter_clk,
# a name that clock tree synthesis made), and the netlist writer drops that escape. The database form is made again
# from the hierarchy paths: those of the placed instances' names when their list is given, and the new netlist's.
class DatabaseNames:
    def __init__(self, paths):
        self.paths = paths

    def __call__(self, name):
        parts = name.split("/")
        result = prefix = parts[0]
        for part in parts[1:]:
            result += ("/" if prefix in self.paths else "\\/") + part
            prefix += "/" + part
        return result


def netlist_name(name):
    return name.replace("\\/", "/")


def read_locations(path):
    locations = {}
    if path is None:
        return locations
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise EcoError(f"cannot read locations {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 3:
                raise ValueError
            locations[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise EcoError(f"{path}:{number}: expected 'instance x y', found {line!r}")
    return locations


def load(args):
    started = time.time()
    masters = load_masters(args.liberty)
    print(f"eco_patch: {len(masters)} masters read in {time.time() - started:.1f} s", flush=True)
    netlists = []
    for path, label in ((args.base, "base"), (args.new, "new netlist")):
        started = time.time()
        design = read_netlist(path, args.top)
        expand_pins(design, masters, args.macros, path)
        netlist = Netlist(design, masters, args, label)
        counts = ", ".join(f"{len(names)} {kind}" for kind, names in netlist.kinds.items())
        print(f"eco_patch: {label} {path}: {counts}, {len(netlist.endpoints)} endpoints, "
              f"read in {time.time() - started:.1f} s", flush=True)
        netlists.append(netlist)
    check_correspondence(*netlists)
    return masters, netlists[0], netlists[1]


def derive(args):
    started = time.time()
    # The patch takes its name only once the self check passed, so a failed run leaves no patch.txt behind.
    Path(args.out, "patch.txt").unlink(missing_ok=True)
    Path(args.out, "patch.rpt").unlink(missing_ok=True)
    masters, base, new = load(args)
    located = read_locations(args.locations)
    paths = set(new.design.paths)
    for name in located:
        parts = re.split(r"(?<!\\)/", name)
        paths.update("/".join(parts[:count]) for count in range(1, len(parts)))
    rename = DatabaseNames(paths)
    locations = {netlist_name(name): place for name, place in located.items()}

    # changed endpoints
    stimulus = Stimulus(args.seed, args.patterns)
    base_values = base.simulate(stimulus)
    new_values = new.simulate(stimulus)
    changed = compare(base, new, base_values, new_values)
    numbers = {}
    supports = (base.supports(numbers), new.supports(numbers))
    moved = sorted(key for key, net in new.endpoints.items()
                   if key not in changed and supports[1][net] != supports[0][base.endpoints[key]])
    print(f"eco_patch: {len(changed)} of {len(new.endpoints)} endpoints changed, "
          f"{len(moved)} more read other sources", flush=True)
    changed = sorted(changed + moved)
    # endpoints that the patterns hardly toggle, where a change of rare logic would go unseen
    quiet = sorted(key for key, net in new.endpoints.items()
                   if supports[1][net] and min(bin(new_values[net]).count("1"),
                                               args.patterns - bin(new_values[net]).count("1")) < args.weak)
    if quiet:
        print(f"eco_patch: warning: {len(quiet)} endpoints toggle in fewer than {args.weak} patterns", flush=True)

    # new cones
    builder = PatchBuilder(base, new, (base_values, new_values), supports, args, locations, rename)
    builder.changed = {base.owners[key] for key in changed}
    for key in changed:
        cone = base.cone(base.endpoints[key])
        builder.endpoint(key, (cone, locations.get(base.owners[key][0])))

    # sweep
    lines = patch_lines(builder, [], rename)
    design, _, _ = apply_patch(base.design, masters, lines, "patch")
    swept = Netlist(design, masters, args, "patched base")
    dead = base.live_cells() - swept.live_cells()
    removes = removal_order(base, dead)

    # patch and self check
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    patch_path = out / "patch.txt"
    unchecked = out / "patch.txt.unchecked"
    text = "\n".join(" ".join(fields) for _, fields in patch_lines(builder, removes, rename))
    unchecked.write_text(text + "\n" if text else "")
    patched, count = patch_check(base, new, masters, read_patch(unchecked), unchecked, args, args.seed + 1)
    unchecked.rename(patch_path)
    lone = lone_drivers(patched, touched_nets(base, builder, removes)[1], rename)
    elapsed = time.time() - started
    write_report(out / "patch.rpt", args, base, builder, changed, moved, quiet, removes, count, lone, elapsed)
    print(f"eco_patch: {len(builder.cells)} cells added, {len(removes)} removed, {len(builder.nets)} nets added; "
          f"self check with seed {args.seed + 1}: {count} endpoints equal", flush=True)
    if lone:
        print(f"eco_patch: warning: {len(lone)} base nets keep their driver only: {', '.join(lone[:5])}")
    print(f"eco_patch: wrote {patch_path} and {out / 'patch.rpt'} in {elapsed:.1f} s")


def patch_lines(builder, removes, rename):
    lines = [("cell", name, master) for name, master, _ in builder.cells]
    lines += [("net", name) for name in builder.nets]
    lines += [("pin", cell, pin, rename(net)) for cell, pin, net in builder.pins]
    lines += [("rewire", rename(name), pin, rename(net)) for name, pin, net in builder.rewires]
    lines += [("remove", rename(name)) for name in removes]
    return [(number, list(fields)) for number, fields in enumerate(lines, 1)]


# loads go before their drivers, so that every removed cell has lost its loads when it is removed
def removal_order(base, dead):
    position = {name: index for index, name in enumerate(base.order)}
    return sorted(dead, key=lambda name: -position[name])


def touched_nets(base, builder, removes):
    gained = {}
    for _, _, net in builder.pins + builder.rewires:
        if net not in builder.nets and net not in builder.port_nets:
            gained[net] = gained.get(net, 0) + 1
    touched = set(gained) | builder.port_nets
    for name, pin, _ in builder.rewires:
        touched.add(base.names[base.design.instances[name].pins[pin]])
    for name in removes:
        touched.update(base.names[net] for net in base.design.instances[name].pins.values())
    return gained, touched


# The database step takes a net that is left with one pin for an error, so such nets are named.
def lone_drivers(patched, touched, rename):
    ids = patched.design.net_ids()
    lone = []
    for name in sorted(touched):
        net = ids.get(name)
        if net is not None and patched.driver.get(net, ("",))[0] and not patched.loads.get(net):
            lone.append(f"{rename(name)} ({endpoint_name(patched.driver[net])})")
    return lone


def write_report(path, args, base, builder, changed, moved, quiet, removes, count, lone, elapsed):
    gained, touched = touched_nets(base, builder, removes)
    rename = builder.rename

    def owner(key):
        name, pin = base.owners[key]
        return endpoint_name((rename(name), pin))

    masters = {}
    for _, master, _ in builder.cells:
        masters[master] = masters.get(master, 0) + 1
    lines = [f"base {args.base}", f"new {args.new}",
             f"patterns {args.patterns}, seed {args.seed}, self check seed {args.seed + 1}", ""]
    lines.append(f"changed endpoints {len(changed)}")
    for key in changed:
        lines.append(f"  {owner(key)}: {builder.methods[key]}")
    if moved:
        lines += ["", f"of these, equal in simulation but reading other sources {len(moved)}"]
        lines += [f"  {owner(key)}" for key in moved]
    lines += ["", "cells to add by master"]
    lines += [f"  {master} {number}" for master, number in sorted(masters.items())]
    lines += ["", "cells added"]
    lines += [f"  {name} {master} from {origin}" for name, master, origin in builder.cells]
    lines += ["", f"nets added {len(builder.nets)}"]
    lines += [f"  {name}" for name in builder.nets]
    lines += ["", "base nets that gain loads"]
    lines += [f"  {rename(net)} +{number}" for net, number in sorted(gained.items())]
    if builder.port_nets:
        lines += ["", "port nets that take a new driver"]
        lines += [f"  {rename(net)}" for net in sorted(builder.port_nets)]
    lines += ["", "cells removed"]
    lines += [f"  {rename(name)} {base.design.instances[name].master}" for name in removes]
    if lone:
        lines += ["", "base nets left with their driver only"]
        lines += [f"  {entry}" for entry in lone]
    if builder.weak_skipped or builder.support_refused:
        lines += ["", f"matches skipped on weak signatures {builder.weak_skipped}",
                  f"matches refused for other sources {builder.support_refused}"]
    if quiet:
        lines += ["", f"endpoints that toggle in fewer than {args.weak} patterns {len(quiet)}, not checked for rare changes"]
        lines += [f"  {owner(key)}" for key in quiet[:200]]
        if len(quiet) > 200:
            lines.append(f"  and {len(quiet) - 200} more")
    lines += ["", "counts",
              f"  cells_added {len(builder.cells)}",
              f"  cells_removed {len(removes)}",
              f"  nets_added {len(builder.nets)}",
              f"  nets_touched {len(builder.nets) + len(touched - set(builder.nets))}",
              "", f"self check: {count} endpoints of the patched base equal the new netlist",
              f"run time {elapsed:.1f} s"]
    Path(path).write_text("\n".join(lines) + "\n")


def check(args):
    started = time.time()
    masters, base, new = load(args)
    _, count = patch_check(base, new, masters, read_patch(args.patch), args.patch, args, args.seed)
    print(f"eco_patch: check passed, {count} endpoints equal with seed {args.seed} in {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, seed in (("derive", 1), ("check", 7)):
        command = commands.add_parser(name)
        command.add_argument("--base", required=True)
        command.add_argument("--new", required=True)
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--top")
        command.add_argument("--patterns", type=int, default=4096)
        command.add_argument("--seed", type=int, default=seed)
        command.add_argument("--scan-enable", default="scan_en")
        command.add_argument("--scan-ports", nargs="*", default=["scan_in", "scan_out", "ring_scan_in", "ring_scan_out"])
        command.add_argument("--macros", nargs="*", default=["fakeram*"])
        if name == "derive":
            command.add_argument("--out", required=True)
            command.add_argument("--locations")
            command.add_argument("--weak", type=int)
            command.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_R")
            command.add_argument("--plain", dest="rectify", action="store_false")
            command.add_argument("--rectify-depth", type=int, default=200)
            command.add_argument("--rectify-pairs", type=int, default=400)
        else:
            command.add_argument("--patch", required=True)
    args = parser.parse_args()
    if args.patterns < 256:
        parser.error("--patterns must be at least 256")
    if getattr(args, "weak", None) is None:
        args.weak = args.patterns // 256
    try:
        if args.command == "derive":
            derive(args)
        else:
            check(args)
    except EcoError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
