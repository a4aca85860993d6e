#!/usr/bin/env python3
"""Reset-domain crossings of a flat gate netlist in functional mode."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

NAME = "check_reset_crossings"
EMPTY = frozenset()
PHYSICAL = re.compile(r"__(fill|tap|decap|diode|antenna)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
BIT = re.compile(r"\[\d+\]")
SCAN_SIGNALS = {"test_scan_in", "test_scan_in_inverted", "test_scan_enable", "test_scan_enable_inverted"}


class Unreadable(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"function {text!r} not understood")
        token = match.group(1)
        # A space between two operands is an AND.
        if tokens and tokens[-1] not in "!&*|+^(" and token not in "'&*|+^)":
            tokens.append("&")
        tokens.append(token)
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def both():
        terms = [exclusive()]
        while peek() in ("&", "*"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def unary():
        if peek() == "!":
            take()
            return ("!", unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise Unreadable(f"function {text!r} not understood")
        elif token in ("0", "1"):
            node = ("c", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("v", token)
        else:
            raise Unreadable(f"function {text!r} not understood")
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    tree = either()
    if index != len(tokens):
        raise Unreadable(f"function {text!r} not understood")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "v":
        found.add(tree[1])
    elif tree[0] == "!":
        variables(tree[1], found)
    elif tree[0] != "c":
        for term in tree[1]:
            variables(term, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "v":
        return values[tree[1]]
    if kind == "c":
        return tree[1]
    if kind == "!":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "&":
        return int(all(results))
    if kind == "|":
        return int(any(results))
    return sum(results) & 1


# Liberty reading

GROUP = re.compile(r"\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?(.*?)"?\s*;?\s*$')
KEEP = {
    None: {"library"},
    "library": {"cell"},
    "cell": {"pin", "bus", "ff", "latch", "test_cell", "memory", "statetable"},
    "bus": {"pin"},
    "test_cell": {"pin", "ff", "latch"},
}


class Group:
    __slots__ = ("kind", "name", "attributes", "children", "keep")

    def __init__(self, kind, name, keep):
        self.kind, self.name, self.keep = kind, name, keep
        self.attributes, self.children = {}, []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = Group(None, "", True)
    stack = [root]
    for line in text.splitlines():
        opens, closes = line.count("{"), line.count("}")
        if opens:
            match = GROUP.match(line)
            kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("?", "")
            parent = stack[-1]
            keep = parent.keep and kind in KEEP.get(parent.kind, ())
            group = Group(kind, name, keep)
            if keep:
                parent.children.append(group)
            stack.append(group)
            for _ in range(opens - 1):
                stack.append(Group("?", "", False))
        elif stack[-1].keep and ":" in line:
            match = ATTRIBUTE.match(line)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip()
        for _ in range(closes):
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
    cells = [cell for library in root.find("library") for cell in library.find("cell")]
    if not cells:
        raise Unreadable(f"{path}: no cell read")
    return cells


class Cell:
    """Kind is comb, register, clock_gate, macro or physical."""

    def __init__(self, group):
        self.name = group.name
        self.inputs, self.outputs = set(), set()
        self.functions, self.support = {}, {}
        self.clock_pins, self.async_pins, self.scan_pins, self.data_pins = set(), set(), set(), set()
        self.tristate = False
        clock_flagged = set()
        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.add(pin.name)
            elif direction in ("output", "inout"):
                self.outputs.add(pin.name)
                if direction == "inout":
                    self.inputs.add(pin.name)
            if pin.attributes.get("clock") == "true":
                clock_flagged.add(pin.name)
            if "function" in pin.attributes and direction == "output":
                tree = parse_function(pin.attributes["function"])
                self.functions[pin.name] = tree
                support = variables(tree)
                if "three_state" in pin.attributes:
                    self.tristate = True
                    support |= variables(parse_function(pin.attributes["three_state"]))
                self.support[pin.name] = tuple(sorted(support))
        for test in group.find("test_cell"):
            for pin in test.find("pin"):
                if pin.attributes.get("signal_type") in SCAN_SIGNALS:
                    self.scan_pins.add(pin.name)
        states = group.find("ff") + group.find("latch")
        if "clock_gating_integrated_cell" in group.attributes:
            self.kind = "clock_gate"
            self.clock_pins = clock_flagged & self.inputs
        elif states:
            self.kind = "register"
            for state in states:
                for key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                    if key in state.attributes:
                        self.clock_pins |= variables(parse_function(state.attributes[key]))
                for key in ("clear", "preset"):
                    if key in state.attributes:
                        self.async_pins |= variables(parse_function(state.attributes[key]))
            self.clock_pins |= clock_flagged
            self.clock_pins &= self.inputs
            self.async_pins &= self.inputs
            self.data_pins = self.inputs - self.clock_pins - self.async_pins - self.scan_pins
        elif group.find("memory"):
            self.kind = "macro"
        elif not self.outputs:
            self.kind = "physical"
        elif set(self.functions) == self.outputs:
            self.kind = "comb"
            for output, support in self.support.items():
                unknown = set(support) - self.inputs
                if unknown:
                    raise Unreadable(f"cell {self.name}: {output} reads unknown pins {sorted(unknown)}")
        else:
            raise Unreadable(f"cell {self.name}: outputs {sorted(set(self.outputs) - set(self.functions))} "
                             "have no function and the cell is neither sequential nor a memory")


def read_cells(paths):
    cells = {}
    for path in paths:
        for group in read_liberty(path):
            cells.setdefault(group.name, Cell(group))
    return cells


# Verilog reading

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*"
                   r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "supply0", "supply1", "reg"}


def identifier(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


def display(key):
    return key[1:] if key.startswith("\\") else key


def written(key):
    return key + " " if key.startswith("\\") else key


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip().lower()
    width = int(size) if size else 32
    if any(digit in "xz?" for digit in digits):
        if base != "b":
            return ["#x"] * width
        bits = ["#x" if digit in "xz?" else "#" + digit for digit in digits]
    else:
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        bits = ["#1" if value >> index & 1 else "#0" for index in range(width - 1, -1, -1)]
    bits = bits[-width:]
    return ["#0"] * (width - len(bits)) + bits


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as stream:
                self.text = stream.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}") from None
        self.tokens = [token for token in TOKEN.findall(self.text) if token[:2] not in ("//", "/*", "(*")]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.modules = set()
        found = False
        while self.position < len(self.tokens):
            if self.take() != "module":
                continue
            name = identifier(self.take())
            self.modules.add(name)
            if name == top:
                self.read_module()
                found = True
            else:
                while self.position < len(self.tokens) and self.take() != "endmodule":
                    pass
        if not found:
            raise Unreadable(f"{path}: no module {top}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Unreadable("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise Unreadable(f"netlist token {self.position}: {expected!r} expected, {token!r} found")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def read_module(self):
        if self.peek() == "#":
            raise Unreadable("parameterized top module")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.peek()
                if token in DECLARATIONS:
                    self.read_declaration()
                else:
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise Unreadable("no endmodule")
            if token == "endmodule":
                self.take()
                return
            if token in DECLARATIONS:
                self.read_declaration()
                self.take(";")
            elif token == "assign":
                self.take()
                while True:
                    left = self.read_expression()
                    self.take("=")
                    right = self.read_expression()
                    if len(left) != len(right):
                        raise Unreadable(f"assign of {len(right)} bits to {len(left)}")
                    self.assigns.extend(zip(left, right))
                    if self.take() == ";":
                        break
            else:
                self.read_instance()

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_declaration(self):
        direction = self.take()
        while self.peek() in ("wire", "reg", "signed", "logic"):
            self.take()
        bounds = self.read_range() if self.peek() == "[" else None
        while True:
            name = identifier(self.take())
            if bounds:
                self.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            # In a port list the next declaration follows the comma.
            if self.peek() != "," or self.tokens[self.position + 1] in DECLARATIONS:
                return
            self.take()

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.read_expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.read_expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Unreadable(f"concatenation not understood at {separator!r}")
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits("32'd" + token)
        if not (token.startswith("\\") or token[0].isalpha() or token[0] == "_"):
            raise Unreadable(f"expression not understood at {token!r}")
        name = identifier(token)
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_instance(self):
        master = identifier(self.take())
        if self.peek() == "#":
            raise Unreadable(f"parameterized instance of {master}")
        name = identifier(self.take())
        self.take("(")
        pins = {}
        if self.peek() != ")":
            while True:
                if self.take() != ".":
                    raise Unreadable(f"instance {display(name)}: connection by position")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.read_expression()
                self.take(")")
                if self.peek() == ",":
                    self.take()
                    continue
                break
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))


# Connectivity

class Design:
    def __init__(self, netlist, cells, ties):
        self.names, self.masters, self.cells, self.pins = [], [], [], []
        self.driver = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_bits = {}
        self.errors = []
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.assigns:
            left, right = root(left), root(right)
            if left == right:
                continue
            if left.startswith("#"):
                left, right = right, left
            if left.startswith("#") and left != right:
                self.errors.append(f"assign ties {left} to {right}")
                continue
            alias[left] = right

        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                bit = root(bit)
                self.port_bits[display(bit)] = bit
                if direction in ("input", "inout"):
                    self.driver[bit].append(("port", display(bit)))
                if direction in ("output", "inout"):
                    self.loads[bit].append(("port", display(bit)))

        unknown = Counter()
        for master, name, pins in netlist.instances:
            if master in netlist.modules:
                self.errors.append(f"instance {display(name)} is of module {master}: hierarchy is not read")
                continue
            cell = cells.get(master)
            if cell is None:
                if PHYSICAL.search(master):
                    continue
                unknown[master] += 1
                continue
            if cell.kind == "physical":
                continue
            index = len(self.names)
            self.names.append(display(name))
            self.masters.append(master)
            self.cells.append(cell)
            connections = {}
            for pin, bits in pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    self.errors.append(f"instance {display(name)}: {master} has no pin {pin}")
                    continue
                bits = [root(bit) for bit in bits]
                if cell.kind != "macro" and len(bits) > 1:
                    self.errors.append(f"instance {display(name)}: {len(bits)} bits on pin {pin}")
                    continue
                connections[pin] = bits
                for bit in bits:
                    if pin in cell.outputs:
                        self.driver[bit].append((index, pin))
                    if pin in cell.inputs:
                        self.loads[bit].append((index, pin))
            self.pins.append(connections)
        for master, count in sorted(unknown.items()):
            self.errors.append(f"unknown cell type {master} ({count} instances)")

        self.constant = {"#0": 0, "#1": 1}
        for port, value in ties.items():
            if port not in self.port_bits:
                self.errors.append(f"tied port {port} is not a port of the netlist")
                continue
            self.constant[self.port_bits[port]] = value
        self.live_cache = {}
        self.propagate_constants()

    def net(self, index, pin):
        bits = self.pins[index].get(pin)
        return bits[0] if bits else None

    def propagate_constants(self):
        pending = list(self.constant)
        for index, cell in enumerate(self.cells):
            if cell.kind == "comb" and not cell.tristate and any(not cell.support[out] for out in cell.outputs):
                pending.extend(self.settle(index))
        while pending:
            net = pending.pop()
            for index, pin in self.loads.get(net, ()):
                if index != "port" and self.cells[index].kind == "comb" and not self.cells[index].tristate:
                    pending.extend(self.settle(index))

    def settle(self, index):
        cell, changed = self.cells[index], []
        for output, tree in cell.functions.items():
            net = self.net(index, output)
            if net is None or net in self.constant:
                continue
            support = cell.support[output]
            known = {pin: self.constant.get(self.net(index, pin)) for pin in support}
            free = [pin for pin in support if known[pin] is None]
            if len(free) == len(support) and support:
                continue
            values = set()
            for code in range(1 << len(free)):
                for place, pin in enumerate(free):
                    known[pin] = code >> place & 1
                values.add(evaluate(tree, known))
                if len(values) > 1:
                    break
            if len(values) == 1:
                self.constant[net] = values.pop()
                changed.append(net)
        return changed

    def live_inputs(self, index, output):
        """Input pins on which the output still depends once the tied nets are fixed."""
        key = (index, output)
        if key in self.live_cache:
            return self.live_cache[key]
        cell = self.cells[index]
        support = cell.support[output]
        known = {pin: self.constant.get(self.net(index, pin)) for pin in support}
        if cell.tristate or all(value is None for value in known.values()):
            live = support
        else:
            free = [pin for pin in support if known[pin] is None]
            live = []
            for pin in free:
                others = [other for other in free if other != pin]
                for code in range(1 << len(others)):
                    for place, other in enumerate(others):
                        known[other] = code >> place & 1
                    known[pin] = 0
                    low = evaluate(cell.functions[output], known)
                    known[pin] = 1
                    if evaluate(cell.functions[output], known) != low:
                        live.append(pin)
                        break
            live = tuple(live)
        self.live_cache[key] = live
        return live


class Cone:
    """Startpoints reached backward from a net through combinational cells, memoized per net."""

    def __init__(self, design, through_clock_gates=False, keep=None):
        self.design, self.through_clock_gates, self.keep = design, through_clock_gates, keep
        self.memo = {}
        self.loops = 0

    def sources(self, net):
        design = self.design
        if net in design.constant or net.startswith("#"):
            return EMPTY, ()
        drivers = design.driver.get(net)
        if not drivers:
            return self.filter({("undriven", display(net))}), ()
        leaves, predecessors = set(), []
        for index, pin in drivers:
            if index == "port":
                leaves.add(("port", pin))
                continue
            cell = design.cells[index]
            if cell.kind == "comb":
                predecessors.extend(design.net(index, source) for source in design.live_inputs(index, pin))
            elif cell.kind == "register":
                leaves.add(("register", index))
            elif cell.kind == "clock_gate" and self.through_clock_gates:
                predecessors.extend(design.net(index, source) for source in cell.clock_pins)
            elif cell.kind == "macro":
                leaves.add(("macro", index))
        return self.filter(leaves), [p for p in predecessors if p is not None]

    def filter(self, leaves):
        if self.keep is None:
            return frozenset(leaves)
        return frozenset(leaf for leaf in leaves if self.keep(leaf))

    def __call__(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack, open_nets, expansions = [(net, False)], set(), {}
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if not expanded:
                if current in open_nets:
                    continue
                leaves, predecessors = self.sources(current)
                if not predecessors:
                    memo[current] = leaves
                    continue
                expansions[current] = (leaves, predecessors)
                open_nets.add(current)
                stack.append((current, True))
                for predecessor in predecessors:
                    if predecessor in open_nets:
                        self.loops += 1
                    elif predecessor not in memo:
                        stack.append((predecessor, False))
                continue
            open_nets.discard(current)
            leaves, predecessors = expansions.pop(current)
            parts = [memo.get(predecessor, EMPTY) for predecessor in predecessors]
            if leaves:
                parts.append(leaves)
            parts = [part for part in parts if part]
            if not parts:
                result = EMPTY
            else:
                parts.sort(key=len, reverse=True)
                result = parts[0]
                if any(not part <= result for part in parts[1:]):
                    result = result.union(*parts[1:])
            memo[current] = result
        return memo[net]


# Allowed list

def read_allowed(path):
    rows = []
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3:
            raise Unreadable(f"{path} line {number}: a row needs FROM, TO and a reason")
        rows.append((number, fields[0], fields[1], fields[2], glob(fields[0]), glob(fields[1])))
    return rows


def glob(pattern):
    """Only * and ? are wild, because register names hold brackets."""
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(text + r"\Z")


# Report

def described(ports):
    return "(" + (", ".join(sorted(ports)) if ports else "none") + ")"


def prefix(name):
    return name.rsplit(".", 1)[0] + ".*" if "." in name else "*"


def collapse(name):
    return BIT.sub("[*]", name)


def summary_lines(violations, verdict, pair_limit):
    groups = defaultdict(list)
    for source, source_set, target, target_set, reason in violations:
        source, target = collapse(source), collapse(target)
        groups[(prefix(source), source_set, prefix(target), target_set, reason)].append((source, target))
    lines = []
    for (source_prefix, source_set, target_prefix, target_set, reason), pairs in sorted(
            groups.items(), key=lambda item: (item[0][2], item[0][0], sorted(item[0][1]), sorted(item[0][3]))):
        tail = f": {reason}" if reason else ""
        collapsed = Counter(pairs)
        if len(collapsed) <= pair_limit:
            for (source, target), count in sorted(collapsed.items()):
                paths = f" [{count} paths]" if count > 1 else ""
                lines.append(f"{NAME}: {verdict}: {source} {described(source_set)} -> "
                             f"{target} {described(target_set)}{paths}{tail}")
        else:
            sources = len({source for source, _ in pairs})
            targets = len({target for _, target in pairs})
            lines.append(f"{NAME}: {verdict}: {source_prefix} {described(source_set)} -> {target_prefix} "
                         f"{described(target_set)} [{len(pairs)} paths, {sources} names into {targets}]{tail}")
    return lines


# Planted fault

def plant_fault(netlist, design, pairs, out):
    def single(pattern, kinds):
        matcher = glob(pattern)
        found = [index for index, name in enumerate(design.names)
                 if design.cells[index].kind in kinds and matcher.match(name)]
        return found[0] if len(found) == 1 else None

    chosen = net = None
    for register, source in pairs:
        chosen, driver = single(register, ("register",)), single(source, ("register", "comb"))
        if chosen is None or driver is None:
            continue
        outputs = [design.net(driver, pin) for pin in sorted(design.cells[driver].outputs)]
        outputs = [output for output in outputs if output is not None]
        if outputs:
            source, net = design.names[driver], outputs[0]
            break
    if net is None:
        raise Unreadable("no --plant pair matches one register and one driving instance")
    data = design.cells[chosen].data_pins
    pin = "D" if "D" in data else sorted(data)[0]
    name = design.names[chosen]
    text = netlist.text
    head = re.compile(re.escape(design.masters[chosen]) + r"\s+\\?" + re.escape(name) + r"\s*\(")
    located = head.search(text)
    if not located:
        raise Unreadable(f"instance {name} not found in the netlist text")
    end = text.index(";", located.end())
    statement = text[located.start():end]
    connection = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s+|[^()\s]*)\s*\)")
    if len(connection.findall(statement)) != 1:
        raise Unreadable(f"instance {name}: pin {pin} not found once")
    statement = connection.sub(lambda _: f".{pin}({written(net)})", statement)
    with open(out, "w") as stream:
        stream.write(text[:located.start()] + statement + text[end:])
    print(f"{NAME}: planted: {pin} of {name} now on {display(net)} ({source})")


# Check

def first_stage(design, index, clock_roots):
    """A register whose outputs reach exactly one data pin of a register on the same clock."""
    cell = design.cells[index]
    ends, seen = [], set()
    pending = [design.net(index, output) for output in cell.outputs]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, ()):
            if load == "port":
                ends.append((load, pin))
                continue
            target = design.cells[load]
            if target.kind == "register" and pin in target.scan_pins:
                continue
            if target.kind != "comb":
                ends.append((load, pin))
                continue
            for output in target.outputs:
                live = design.live_inputs(load, output)
                if pin not in live:
                    continue
                if len(live) == 1 and len(target.outputs) == 1:
                    pending.append(design.net(load, output))
                else:
                    ends.append((load, pin))
    if len(ends) != 1:
        return False
    load, pin = ends[0]
    if load == "port" or design.cells[load].kind != "register" or pin not in design.cells[load].data_pins:
        return False
    mine = clock_roots(index)
    return bool(mine) and mine == clock_roots(load)


def check(args):
    started = time.time()
    cells = read_cells(args.liberty)
    netlist = Netlist(args.netlist, args.top)
    ties = {}
    for tie in args.tie:
        port, _, value = tie.partition("=")
        if value not in ("0", "1"):
            raise Unreadable(f"--tie {tie}: PORT=0 or PORT=1")
        ties[port] = int(value)
    design = Design(netlist, cells, ties)
    if design.errors:
        for error in design.errors:
            print(f"{NAME}: ERROR: {error}")
        raise Unreadable(f"{len(design.errors)} netlist errors")

    if args.plant_out:
        plant_fault(netlist, design, args.plant, args.plant_out)
        return 0
    rows = read_allowed(args.allowed)

    registers = [index for index, cell in enumerate(design.cells) if cell.kind == "register"]
    if not registers:
        raise Unreadable("no register in the netlist")

    every = Cone(design)
    asyncsets, busy = {}, set()

    def asyncset(index):
        if index in asyncsets:
            return asyncsets[index]
        if index in busy:
            return EMPTY
        busy.add(index)
        ports = set()
        for pin in design.cells[index].async_pins:
            net = design.net(index, pin)
            if net is None:
                continue
            for kind, item in every(net):
                if kind == "port":
                    ports.add(item)
                elif kind == "register":
                    ports |= asyncset(item)
        busy.discard(index)
        asyncsets[index] = frozenset(ports)
        return asyncsets[index]

    for index in registers:
        asyncset(index)
    reset_ports = frozenset().union(*asyncsets.values())

    def keep(leaf):
        kind, item = leaf
        return (kind == "port" and item in reset_ports) or (kind == "register" and asyncsets[item]) \
            or kind == "undriven"

    data_cone = Cone(design, keep=keep)
    clock_cone = Cone(design, through_clock_gates=True)
    roots = {}

    def clock_roots(index):
        if index not in roots:
            found = set()
            for pin in design.cells[index].clock_pins:
                net = design.net(index, pin)
                if net is not None:
                    found |= clock_cone(net)
            roots[index] = frozenset(found)
        return roots[index]

    # Registers without an asynchronous reset hold no state through a reset: a value one
    # takes as a reset asserts is replaced before anything reads it, so only the registers
    # that a reset clears are checked, unless --all-registers asks for every one.
    violations, exempt, paths, unreset = [], [], 0, 0
    for index in registers:
        cell, target_set = design.cells[index], asyncsets[index]
        if not target_set and not args.all_registers:
            unreset += 1
            continue
        sources = set()
        for pin in cell.data_pins:
            net = design.net(index, pin)
            if net is not None:
                sources |= data_cone(net)
        paths += sum(1 for kind, _ in sources if kind == "register")
        found = []
        for kind, item in sources:
            if kind == "port" and item not in target_set:
                found.append((item, frozenset([item])))
            elif kind == "register" and not asyncsets[item] <= target_set:
                found.append((design.names[item], asyncsets[item]))
        if not found:
            continue
        if first_stage(design, index, clock_roots):
            exempt.append(design.names[index])
            continue
        for source, source_set in found:
            violations.append((source, source_set, design.names[index], target_set))

    used = set()
    failed, allowed = [], []
    for source, source_set, target, target_set in violations:
        row = next((row for row in rows if row[4].match(source) and row[5].match(target)), None)
        if row:
            used.add(row[0])
            allowed.append((source, source_set, target, target_set, row[3]))
        else:
            failed.append((source, source_set, target, target_set, None))

    for line in summary_lines(failed, "FAIL", args.pair_limit):
        print(line)
    for line in summary_lines(allowed, "allowed", args.pair_limit):
        print(line)
    if exempt:
        names = Counter(collapse(name) for name in exempt)
        listed = ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(names.items()))
        print(f"{NAME}: note: {len(exempt)} synchronizer first stages take asynchronous data: {listed}")
    if unreset:
        print(f"{NAME}: note: {unreset} registers without an asynchronous reset not checked")
    undriven = {item for cone in (every.memo, data_cone.memo) for leaves in cone.values()
                for kind, item in leaves if kind == "undriven"}
    if undriven:
        print(f"{NAME}: note: {len(undriven)} undriven nets in the traced cones, e.g. {sorted(undriven)[0]}")
    loops = every.loops + data_cone.loops + clock_cone.loops
    if loops:
        print(f"{NAME}: note: {loops} combinational loops cut while tracing")
    if args.report:
        with open(args.report, "w") as stream:
            for source, source_set, target, target_set, reason in failed + allowed:
                stream.write(f"{'allowed' if reason else 'FAIL'}\t{source}\t{described(source_set)}\t"
                             f"{target}\t{described(target_set)}\t{reason or ''}\n")
    print(f"{NAME}: reset ports {', '.join(sorted(reset_ports)) or 'none'}, "
          f"tied {', '.join(f'{port}={value}' for port, value in sorted(ties.items()))}, "
          f"{time.time() - started:.1f} s")

    unmatched = [row for row in rows if row[0] not in used]
    for row in unmatched:
        print(f"{NAME}: ERROR: {args.allowed} line {row[0]} ({row[1]} {row[2]}) matches no violation")
    if unmatched:
        print(f"{NAME}: FAIL: {len(unmatched)} allowed rows match no violation")
        return 2
    if failed:
        print(f"{NAME}: FAIL: {len(failed)} data paths cross reset domains "
              f"({len(registers)} registers, {paths} data paths from asynchronously cleared registers, "
              f"{len(allowed)} allowed)")
        return 1
    print(f"{NAME}: PASS: {len(registers)} registers, {paths} data paths from asynchronously cleared registers "
          f"checked, {len(allowed)} allowed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--allowed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tie", action="append", default=None, metavar="PORT=VALUE",
                        help="functional-mode port value (default scan_mode=0 and scan_en=0)")
    parser.add_argument("--all-registers", action="store_true",
                        help="check registers without an asynchronous reset as well")
    parser.add_argument("--report", help="every violation, one a line")
    parser.add_argument("--pair-limit", type=int, default=4,
                        help="register pairs a group lists before it is summed up by hierarchy")
    parser.add_argument("--plant", nargs=2, action="append", default=[], metavar=("REGISTER", "SOURCE"),
                        help="planted fault: the register's data input moves to the source instance's output "
                             "(first pair in which each glob matches one instance)")
    parser.add_argument("--plant-out", metavar="FILE", help="write the netlist with the planted fault and stop")
    args = parser.parse_args()
    if args.tie is None:
        args.tie = ["scan_mode=0", "scan_en=0"]
    if args.plant_out and not args.plant:
        parser.error("--plant-out needs --plant")
    if not args.plant_out and not args.allowed:
        parser.error("--allowed is required")
    # Exit 1 stands for crossings alone, so every other failure ends here with 2.
    try:
        return check(args)
    except Unreadable as error:
        print(f"{NAME}: FAIL: cannot check: {error}")
    except OSError as error:
        print(f"{NAME}: FAIL: cannot check: {error.filename}: {error.strerror}")
    except Exception as error:
        print(f"{NAME}: FAIL: cannot check: {type(error).__name__}: {error}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
