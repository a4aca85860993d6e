#!/usr/bin/env python3
"""ECO 2's cone mapped onto a routed netlist (specification, section ECO 2).

Every net of the start netlist gets a signature: its value over random words at the cut
points (ports, register and macro outputs, tie cells, clock gate outputs), computed with
the cells' Liberty functions. Each term of the change, written in the RTL's signals, is
looked up among those signatures, in either polarity, and only what no net carries is
built from new cells: spare cells of the start layout (--spares) or new instances. The
result is a plan for the layout's ECO stage, and a random-simulation comparison of the
planned netlist with the patched RTL's synthesis, register by register and port by port.

    eco2_map.py --netlist START.v --def START.def --liberty LIB --synth PATCHED.v --plan OUT.tsv
        [--fault refused_clear]
"""

import argparse
import functools
import random
import re
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SEED = 2026
# signature matches checked exactly for a term, nearest first
CANDIDATES = 12
# a port's own net as a candidate, in database units: after every driven net
PORT_DISTANCE = 1e8
# microns of wire from a start net's driver that count as one more cell
FAR_STEP = 250


def stop(message):
    print(f"eco2_map: FAIL: {message}")
    sys.exit(1)


def plain(name):
    """A netlist or DEF name without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


# Liberty: output functions and which cells hold state
def read_liberty(path):
    cells = {}
    text = open(path).read()
    starts = [m.start() for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    starts.append(len(text))
    for a, b in zip(starts, starts[1:]):
        block = text[a:b]
        name = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', block).group(1)
        sequential = bool(re.search(r'^\s*(ff|latch|statetable)\s*\(', block, re.M))
        pins = {}
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block, re.M):
            body = block[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
            cut = body.find("pin (")
            if function and cut >= 0 and function.start() > cut:
                function = None
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


@functools.lru_cache(maxsize=None)
def compile_function(expression):
    """Liberty function to a Python expression over a dict v."""
    if expression.strip() in ("0", "1"):
        return compile("MASK" if expression.strip() == "1" else "0", expression, "eval")
    expr = expression.replace("!", " ~ ").replace("+", "|").replace("*", "&")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expr)
    # adjacent operands mean AND
    expr = re.sub(r'(\]|\))\s+(v\[|\(|~)', r"\1 & \2", expr)
    return compile(expr, expression, "eval")


# Netlist
class Netlist:
    def __init__(self, path, liberty):
        text = open(path).read()
        self.inputs, self.outputs = [], []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            bits = [""]
            if width:
                hi, lo = map(int, width.strip("[]").split(":"))
                bits = [f"[{i}]" for i in range(lo, hi + 1)]
            for name in names.split(","):
                name = plain(name)
                (self.inputs if kind == "input" else self.outputs).extend(name + bit for bit in bits)
        self.cells = {}   # instance -> (master, {pin: net})
        for master, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                net = net.strip()
                if net:
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (master, pins)
        self.liberty = liberty
        self.index()

    def direction(self, master, pin):
        lib = self.liberty.get(master)
        if lib is None:
            # a macro: its read data pins are its outputs
            return "output" if re.match(r"dout", pin) else "input"
        return lib["pins"].get(pin, ("", None))[0]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def is_state(self, master):
        lib = self.liberty.get(master)
        return lib is None or lib["sequential"]

    def simulate(self, values):
        """Signatures of every net, from the values at the cut points (keyed by cut name)."""
        sig = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            sig[port] = values(("port", port))
        order = []
        waiting = {}
        ready = []
        consumers = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            lib = self.liberty.get(master)
            if self.is_state(master):
                for pin, net in pins.items():
                    if self.direction(master, pin) == "output":
                        function = lib["pins"][pin][1] if lib else None
                        if lib is None:
                            sig[net] = values(("output", name, pin))
                        elif function in ("IQN", "!IQ"):
                            sig[net] = ~values(("state", name)) & MASK
                        elif lib and lib["pins"][pin][1] and re.search(r"[&|^]", lib["pins"][pin][1]):
                            # a clock gate's output, say
                            sig[net] = values(("output", name, pin))
                        else:
                            sig[net] = values(("state", name)) if pin in ("Q", "IQ") else values(("output", name, pin))
                continue
            inputs = [net for pin, net in pins.items() if lib["pins"].get(pin, ("", None))[0] == "input"]
            waiting[name] = len(set(inputs))
            for net in set(inputs):
                consumers[net].append(name)
        for net in self.loads:
            if net not in self.driver and net not in sig:
                sig[net] = 0
        known = set(sig)
        for name, count in waiting.items():
            pins = self.cells[name][1]
            lib = self.liberty[self.cells[name][0]]
            inputs = {net for pin, net in pins.items() if lib["pins"].get(pin, ("", None))[0] == "input"}
            waiting[name] = len([net for net in inputs if net not in known])
            if waiting[name] == 0:
                ready.append(name)
        compiled = {}
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            lib = self.liberty[master]
            v = {pin: sig.get(net, 0) for pin, net in pins.items() if lib["pins"].get(pin, ("", None))[0] == "input"}
            for pin, (direction, function) in lib["pins"].items():
                if direction != "output" or pin not in pins:
                    continue
                if function is None:
                    value = 0
                else:
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(function)
                    for p in re.findall(r"\b([A-Za-z_]\w*)\b", function):
                        v.setdefault(p, 0)
                    value = eval(compiled[key], {"MASK": MASK}, {"v": v}) & MASK
                net = pins[pin]
                sig[net] = value
                for consumer in consumers.get(net, []):
                    waiting[consumer] -= 1
                    if waiting[consumer] == 0:
                        ready.append(consumer)
            order.append(name)
        unresolved = [name for name, count in waiting.items() if count > 0]
        return sig, unresolved


    # Exact values over a cone: every cut point under the nets, all of their combinations
    def cut_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        if net in self.inputs:
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        master = self.cells[name][0]
        if not self.is_state(master):
            return None
        lib = self.liberty.get(master)
        function = lib["pins"][pin][1] if lib else None
        if lib is not None and pin in ("Q", "IQ") and function == "IQ":
            return ("state", name)
        if lib is not None and function in ("IQN", "!IQ"):
            return ("state", name)
        return ("output", name, pin)

    def support(self, nets, keys=None, stops=None):
        """Cut points under nets; a net in stops (net -> key) stands as a cut point itself."""
        keys = set() if keys is None else keys
        stops = stops or {}
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stops:
                keys.add(stops[net])
                continue
            key = self.cut_key(net)
            if key is not None:
                keys.add(key)
                continue
            driver = self.driver.get(net)
            if driver is None:
                continue
            master, pins = self.cells[driver[0]]
            stack.extend(n for p, n in pins.items() if self.direction(master, p) == "input")
        return keys

    def exact(self, net, words, mask, aliases, memo, stops=None):
        """The value of net with words[cut key] at the cut points (and at the nets of stops)."""
        for stop_net, key in (stops or {}).items():
            memo.setdefault(stop_net, words[key])
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top == "1'b1":
                memo[top] = mask
                continue
            key = self.cut_key(top)
            driver = self.driver.get(top)
            if key is not None or driver is None or top == "1'b0":
                if key is None:
                    memo[top] = 0
                else:
                    if key not in words and key[0] == "state":
                        key = ("state", aliases.get(key[1], key[1]))
                    value = words[key]
                    master = self.cells[driver[0]][0] if driver else None
                    lib = self.liberty.get(master) if master else None
                    if lib is not None and lib["pins"][driver[1]][1] in ("IQN", "!IQ"):
                        value = ~value & mask
                    memo[top] = value
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.cells[name]
            lib = self.liberty[master]
            inputs = {p: n for p, n in pins.items() if self.direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = lib["pins"][pin][1]
            v = {p: memo[n] for p, n in inputs.items()}
            for p in re.findall(r"\b([A-Za-z_]\w*)\b", function or ""):
                v.setdefault(p, 0)
            memo[top] = eval(compile_function(function), {"MASK": mask}, {"v": v}) & mask if function else 0
            stack.pop()
        return memo[net]


def truth_words(keys, limit=22):
    """All combinations of the cut points: key -> word over 2**len(keys) cycles, or None."""
    keys = sorted(keys, key=repr)
    if len(keys) > limit:
        return None, 0
    width = 1 << len(keys)
    mask = (1 << width) - 1
    words = {}
    for i, key in enumerate(keys):
        period = 1 << (i + 1)
        block = ((1 << (1 << i)) - 1) << (1 << i)
        words[key] = block * (mask // ((1 << period) - 1))
    return words, mask


class Values:
    """Random words at the cut points, the same for every netlist that names them alike.
    With biased set, each 64-cycle slice of a word is random, all 0 or all 1 (one half, one
    quarter, one quarter), so that decodes of many bits (an address range, say) also come up."""

    def __init__(self, aliases=None, biased=False):
        self.words = {}
        self.aliases = aliases if aliases is not None else {}
        self.biased = biased

    def __call__(self, key):
        if key[0] == "state":
            key = ("state", self.aliases.get(key[1], key[1]))
        if key not in self.words:
            rng = random.Random(f"{SEED}:{self.biased}:{key}")
            if not self.biased:
                self.words[key] = rng.getrandbits(WIDTH)
            else:
                word = 0
                for i in range(WIDTH // 64):
                    mode = rng.randrange(4)
                    chunk = rng.getrandbits(64) if mode < 2 else (0 if mode == 2 else (1 << 64) - 1)
                    word |= chunk << (64 * i)
                self.words[key] = word
        return self.words[key]


# Terms of the change, written in the RTL's signals (rtl/fec_apb_regs.v with eco/eco2.patch)
class Term:
    def __init__(self, op, *args, name=None):
        self.op, self.args, self.name = op, args, name

    def __repr__(self):
        if self.op == "leaf":
            return self.args[0]
        if self.op == "not":
            return f"~{self.args[0]!r}"
        return f"{self.op}({', '.join(map(repr, self.args))})"


def leaf(name):
    return Term("leaf", name)


def NOT(a):
    return Term("not", a)


def AND(*a, name=None):
    return Term("and", *a, name=name)


def OR(*a, name=None):
    return Term("or", *a, name=name)


def MUX(s, a0, a1, name=None):
    return Term("mux", s, a0, a1, name=name)


def evaluate(term, leaves, mask=MASK):
    if term.op == "leaf":
        return leaves[term.args[0]]
    values = [evaluate(arg, leaves, mask) for arg in term.args]
    if term.op == "not":
        return ~values[0] & mask
    if term.op == "and":
        out = mask
        for value in values:
            out &= value
        return out
    if term.op == "or":
        out = 0
        for value in values:
            out |= value
        return out
    if term.op == "mux":
        s, a0, a1 = values
        return (a0 & ~s | a1 & s) & mask
    raise ValueError(term.op)


# New cells: the kinds that a spare group holds, with their pins
KINDS = {
    "inv": ("sky130_fd_sc_hd__inv_1", ["A"], "Y"),
    "nand2": ("sky130_fd_sc_hd__nand2_1", ["A", "B"], "Y"),
    "nor2": ("sky130_fd_sc_hd__nor2_1", ["A", "B"], "Y"),
    "a21oi": ("sky130_fd_sc_hd__a21oi_1", ["A1", "A2", "B1"], "Y"),
    "o21ai": ("sky130_fd_sc_hd__o21ai_1", ["A1", "A2", "B1"], "Y"),
    "mux2": ("sky130_fd_sc_hd__mux2_1", ["A0", "A1", "S"], "X"),
    "ff": ("sky130_fd_sc_hd__sdfrtp_1", ["D"], "Q"),
}


class Mapper:
    def __init__(self, netlist, values, anchor, places):
        self.netlist = netlist
        self.values = values
        self.anchor = anchor
        self.places = places
        self.gates = []        # [id, kind, {pin: net}, output net, term]
        self.moves = []        # (instance, pin, old net, new net, why)
        self.used_nets = []    # (term, net, polarity)
        self.count = 0
        self.leaf_nets = {}
        self.too_wide = 0
        self.false_matches = 0
        self.found_memo = {}
        self.cost_memo = {}
        self.built = {}
        self.family_memo = {}
        self.output_ports = set(netlist.outputs)
        self.input_ports = set(netlist.inputs)
        self.resimulate()

    def resimulate(self):
        self.found_memo = {}
        self.family_memo = {}
        self.built = {}
        sig, unresolved = self.netlist.simulate(self.values)
        if unresolved:
            stop(f"{len(unresolved)} cells never evaluated (a loop or an undriven input), e.g. {unresolved[:3]}")
        self.sig = sig
        self.by_sig = defaultdict(list)
        for net, value in sig.items():
            if net.startswith("1'b"):
                continue
            self.by_sig[value].append(net)

    def distance(self, net):
        """How far the net's driver stands from the register block; a port's own net, which
        runs from the pin to its input buffer, comes last."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return PORT_DISTANCE if net in self.netlist.inputs else 1e9
        x, y = self.places.get(driver[0], (1e9, 1e9))
        return abs(x - self.anchor[0]) + abs(y - self.anchor[1])

    def far(self, net):
        """A start net whose driver stands far from the register block costs as many cells as
        the buffers its wire would need (one for each FAR_STEP microns)."""
        distance = self.distance(net)
        if distance >= PORT_DISTANCE:
            return 1
        return int(distance / 1000 / FAR_STEP)

    def usable(self, net):
        if net.startswith("clknet") or net.startswith("spare_g") or net.startswith("eco2_"):
            return net.startswith("eco2_")
        # a port's own net would carry a new load to the pin (an output), or meet logic with no
        # buffer between (an input): sign-off asks for a buffer at every port
        if net in self.output_ports or net in self.input_ports:
            return False
        driver = self.netlist.driver.get(net)
        if driver is not None:
            master = self.netlist.cells[driver[0]][0]
            # tie cells and clock gates; clock buffers drive data too (repair uses them), and
            # the clock nets are left out by name
            if re.search(r"__(conb|sdlclkp|dlclkp)_", master):
                return False
        return True

    def term_leaves(self, term, out):
        if term.op == "leaf":
            out.add(self.leaf_nets[term.args[0]])
        else:
            for arg in term.args:
                self.term_leaves(arg, out)
        return out

    def family(self, net):
        """The nets joined to net through buffers and inverters alone: {net: inverted}."""
        if net in self.family_memo:
            return self.family_memo[net]
        members = {net: False}
        stack = [net]
        while stack:
            here = stack.pop()
            links = []
            driver = self.netlist.driver.get(here)
            if driver is not None:
                master, pins = self.netlist.cells[driver[0]]
                kind = re.search(r"__(buf|inv|clkbuf|clkinv)_", master)
                if kind and "A" in pins:
                    links.append((pins["A"], "inv" in kind.group(1)))
            for inst, pin in self.netlist.loads.get(here, []):
                master, pins = self.netlist.cells[inst]
                kind = re.search(r"__(buf|inv|clkbuf|clkinv)_", master)
                if kind and pin == "A":
                    out = pins.get("X", pins.get("Y"))
                    if out:
                        links.append((out, "inv" in kind.group(1)))
            for other, inverts in links:
                if other not in members:
                    members[other] = members[here] ^ inverts
                    stack.append(other)
        self.family_memo[net] = members
        return members

    def exact_equal(self, net, term):
        """1 if net carries term for every value of the cut points, -1 for its complement,
        0 if neither, None if the cone is too wide to enumerate. The term's leaf nets stand as
        cut points, so a net that computes a leaf again from further back is not matched."""
        leaves = self.term_leaves(term, set())
        stops = {}
        for leaf_net in leaves:
            for member, inverted in self.family(leaf_net).items():
                stops.setdefault(member, (("leaf", leaf_net), inverted))
        keys = self.netlist.support([net], stops={n: k for n, (k, _) in stops.items()}) | {k for k, _ in stops.values()}
        words, mask = truth_words(keys)
        if words is None:
            self.too_wide += 1
            return None
        memo = {n: (~words[k] & mask if inverted else words[k]) for n, (k, inverted) in stops.items()}
        ours = self.netlist.exact(net, words, mask, self.values.aliases, memo)
        leaf_values = {name: words[("leaf", leaf_net)] for name, leaf_net in self.leaf_nets.items() if leaf_net in leaves}
        want = evaluate(term, leaf_values, mask)
        if ours == want:
            return 1
        if ours == ~want & mask:
            return -1
        return 0

    def find(self, value, term, positive_only=False):
        """The nearest start net that carries term, or its complement, for every value of the
        cut points: (net, polarity) or None. The random signature picks the candidates."""
        wants = (value,) if positive_only else (value, ~value & MASK)
        candidates = [net for want in wants for net in self.by_sig.get(want, []) if self.usable(net)]
        for net in sorted(set(candidates), key=lambda n: (self.distance(n), n))[:CANDIDATES]:
            verdict = self.exact_equal(net, term)
            if verdict == 1:
                return net, True
            if verdict == -1:
                return net, False
            if verdict == 0:
                self.false_matches += 1
        return None

    def new_net(self, hint):
        self.count += 1
        return f"eco2_n{self.count}_{hint}"

    def gate(self, kind, inputs, term, hint):
        out = self.new_net(hint)
        self.gates.append([f"g{len(self.gates)}", kind, dict(zip(KINDS[kind][1], inputs)), out, repr(term)])
        self.netlist.cells[f"__plan_g{len(self.gates) - 1}"] = (KINDS[kind][0], dict(
            list(zip(KINDS[kind][1], inputs)) + [(KINDS[kind][2], out)]))
        return out

    def positive(self, realized, term, hint):
        net, polarity = realized
        if polarity:
            return net
        return self.gate("inv", [net], term, hint)

    def negative(self, realized, term, hint):
        net, polarity = realized
        if not polarity:
            return net
        return self.gate("inv", [net], NOT(term), hint)

    # Mapping: each term gets the fewest new cells for each polarity, found over the ways of
    # building it (a start net, NAND2, NOR2, AND-OR-invert, OR-AND-invert, a multiplexer, an
    # inverter), and is then built, a shared term once for each polarity.
    def lookup(self, term, leaves):
        key = repr(term)
        if key not in self.found_memo:
            if term.op == "leaf":
                self.found_memo[key] = (self.leaf_nets[term.args[0]], True)
            else:
                self.found_memo[key] = self.find(evaluate(term, leaves), term)
        return self.found_memo[key]

    def splits(self, term):
        args = list(term.args)
        if len(args) <= 2:
            return [args]
        make = AND if term.op == "and" else OR
        out = []
        n = len(args)
        for mask in range(1, 1 << (n - 1)):
            left = [args[i] for i in range(n) if mask >> i & 1]
            right = [args[i] for i in range(n) if not mask >> i & 1]
            out.append([left[0] if len(left) == 1 else make(*left), right[0] if len(right) == 1 else make(*right)])
        return out[:64]

    def options(self, term, leaves):
        """{polarity: (cost, recipe)} for term."""
        key = repr(term)
        if key in self.cost_memo:
            return self.cost_memo[key]
        best = {True: (float("inf"), None), False: (float("inf"), None)}

        def offer(polarity, cost, recipe):
            if cost < best[polarity][0]:
                best[polarity] = (cost, recipe)

        found = self.lookup(term, leaves)
        if term.op == "leaf":
            # a leaf in either polarity from its buffers and inverters, the nearest copy
            for member, inverted in sorted(self.family(found[0]).items(), key=lambda m: (self.distance(m[0]), m[0])):
                if self.usable(member):
                    offer(not inverted, self.far(member), ("net", member))
        elif found:
            offer(found[1], self.far(found[0]), ("net", found[0]))
        elif term.op == "not":
            inner = self.options(term.args[0], leaves)
            for polarity in (True, False):
                offer(not polarity, inner[polarity][0], ("same", term.args[0], polarity))
        elif term.op == "mux":
            sel, a0, a1 = term.args
            o = [self.options(arg, leaves) for arg in term.args]
            for polarity in (True, False):
                offer(polarity, 1 + o[0][True][0] + o[1][polarity][0] + o[2][polarity][0],
                      ("mux2", [(a0, polarity), (a1, polarity), (sel, True)]))
                offer(polarity, 1 + o[0][False][0] + o[1][polarity][0] + o[2][polarity][0],
                      ("mux2", [(a1, polarity), (a0, polarity), (sel, False)]))
        elif term.op in ("and", "or"):
            for left, right in self.splits(term):
                l, r = self.options(left, leaves), self.options(right, leaves)
                if term.op == "and":
                    offer(False, 1 + l[True][0] + r[True][0], ("nand2", [(left, True), (right, True)]))
                    offer(True, 1 + l[False][0] + r[False][0], ("nor2", [(left, False), (right, False)]))
                else:
                    offer(True, 1 + l[False][0] + r[False][0], ("nand2", [(left, False), (right, False)]))
                    offer(False, 1 + l[True][0] + r[True][0], ("nor2", [(left, True), (right, True)]))
                for inner, other in ((left, right), (right, left)):
                    if term.op == "or" and inner.op == "and" and len(inner.args) == 2:
                        x, y = inner.args
                        ox, oy, oz = self.options(x, leaves), self.options(y, leaves), self.options(other, leaves)
                        offer(False, 1 + ox[True][0] + oy[True][0] + oz[True][0],
                              ("a21oi", [(x, True), (y, True), (other, True)]))
                    if term.op == "and" and inner.op == "or" and len(inner.args) == 2:
                        x, y = inner.args
                        ox, oy, oz = self.options(x, leaves), self.options(y, leaves), self.options(other, leaves)
                        offer(False, 1 + ox[True][0] + oy[True][0] + oz[True][0],
                              ("o21ai", [(x, True), (y, True), (other, True)]))
        elif term.op == "leaf":
            stop(f"no net carries {term!r}")
        # an inverter turns one polarity into the other
        for polarity in (True, False):
            if best[not polarity][0] + 1 < best[polarity][0]:
                best[polarity] = (best[not polarity][0] + 1, ("inv", [(term, not polarity)]))
        self.cost_memo[key] = best
        return best

    def build(self, term, polarity, leaves, hint):
        key = (repr(term), polarity)
        if key in self.built:
            return self.built[key]
        cost, recipe = self.options(term, leaves)[polarity]
        if recipe is None:
            stop(f"{term!r} cannot be built")
        kind = recipe[0]
        if kind == "net":
            net = recipe[1]
            self.used_nets.append((term, net, polarity))
        elif kind == "same":
            net = self.build(recipe[1], recipe[2], leaves, hint)
        else:
            inputs = [self.build(arg, pol, leaves, term.name or hint) for arg, pol in recipe[1]]
            net = self.gate(kind, inputs, term if polarity else NOT(term), term.name or hint)
        self.built[key] = net
        return net

    def realize(self, term, leaves, hint="t"):
        """A net that carries term."""
        self.cost_memo = {}
        return self.build(term, True, leaves, hint)

    def connect(self, instance, pin, net, why):
        master, pins = self.netlist.cells[instance]
        old = pins.get(pin)
        pins[pin] = net
        self.moves.append((instance, pin, old, net, why))
        self.netlist.index()


def find_instance(netlist, pattern):
    names = [name for name in netlist.cells if re.fullmatch(pattern, name)]
    if len(names) != 1:
        stop(f"{len(names)} instances match {pattern}")
    return names[0]


def read_places(path):
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        places[plain(name)] = (int(x), int(y))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--fault", choices=["refused_clear"],
                        help="plan a wrong term on purpose, which the comparison must catch")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    start = Netlist(args.netlist, liberty)
    places = read_places(args.def_file)

    # RTL terms of the start netlist: ports, and registers and cells that the RTL names
    error_q = find_instance(start, r"u_regs\.error_q\$\S*")
    busy = find_instance(start, r"u_regs\.busy\$\S*")
    read5 = find_instance(start, r"u_regs\.read_q\[5\]\$\S*")
    regs = [name for name in start.cells if name.startswith("u_regs.") and name in places]
    if not regs:
        stop("no placed cell of u_regs")
    anchor = (sum(places[n][0] for n in regs) / len(regs), sum(places[n][1] for n in regs) / len(regs))

    # The two new registers stand as cut points under the names that synthesis gives them.
    patched = Netlist(args.synth, liberty)
    refused_name = find_instance(patched, r"u_regs\.refused_q\$\S*")
    sticky_name = find_instance(patched, r"u_regs\.start_refused\$\S*")
    values = Values()
    mapper = Mapper(start, values, anchor, places)
    sig = mapper.sig

    refused_q = "eco2_refused_q"
    start_refused = "eco2_start_refused"
    start.cells["__plan_ff_refused"] = ("sky130_fd_sc_hd__sdfrtp_1", {"Q": refused_q})
    start.cells["__plan_ff_sticky"] = ("sky130_fd_sc_hd__sdfrtp_1", {"Q": start_refused})
    values.aliases["__plan_ff_refused"] = refused_name
    values.aliases["__plan_ff_sticky"] = sticky_name
    start.index()
    mapper.resimulate()
    sig = mapper.sig

    port = lambda name: leaf(name)
    leaves = {}
    mapper.leaf_nets = {name: name for name in start.inputs}
    mapper.leaf_nets.update({
        "BUSY": start.cells[busy][1]["Q"], "ERROR_Q": start.cells[error_q][1]["Q"],
        "REFUSED_Q": refused_q, "START_REFUSED": start_refused, "OLD_READ5": start.cells[read5][1]["D"],
        "OLD_ERROR": start.cells[error_q][1]["D"]})
    # The reset synchronizers' outputs on apb_clk: the second stage, or the reset port in test
    # mode (the bypass multiplexer, a kit cell in the RTL or rebuilt by the floorplan stage)
    for name, sync, reset_port in (("READY", "u_apb_rst_apb", "apb_rst_n"), ("CORE_READY", "u_core_rst_apb", "core_rst_n")):
        stage2 = find_instance(start, re.escape(sync) + r"\.stage2\$\S*")
        mapper.leaf_nets[f"{name}_STAGE2"] = start.cells[stage2][1]["Q"]
        output = MUX(leaf("scan_mode"), leaf(f"{name}_STAGE2"), leaf(reset_port), name=name.lower())
        leaves_now = {n: sig[net] for n, net in mapper.leaf_nets.items() if net in sig}
        found = mapper.find(evaluate(output, leaves_now), output, positive_only=True)
        if not found or not found[1]:
            stop(f"no net carries {sync}'s output {output!r}")
        mapper.leaf_nets[name] = found[0]
    for name, net in mapper.leaf_nets.items():
        leaves[name] = sig[net]
    if leaves["READY"] == leaves["CORE_READY"]:
        stop("the two reset synchronizers' outputs carry the same function")

    psel, penable, pwrite = port("apb_psel"), port("apb_penable"), port("apb_pwrite")
    ready, core = leaf("READY"), leaf("CORE_READY")
    word0 = AND(NOT(port("apb_paddr[4]")), NOT(port("apb_paddr[3]")), NOT(port("apb_paddr[2]")), name="ctrl")
    word1 = AND(NOT(port("apb_paddr[4]")), NOT(port("apb_paddr[3]")), port("apb_paddr[2]"), name="status")
    unmapped = OR(*(port(f"apb_paddr[{i}]") for i in range(5, 12)), name="unmapped")
    sample = AND(psel, NOT(AND(penable, ready)), name="sample")
    access_ready = AND(psel, penable, ready, name="access_ready")
    refused = AND(pwrite, word0, port("apb_pwdata[0]"), OR(leaf("BUSY"), NOT(core)), name="refused")
    blocked = OR(leaf("ERROR_Q"), leaf("REFUSED_Q"), name="blocked")
    write_ok = AND(access_ready, pwrite, NOT(blocked), name="write_ok")
    start_ok = AND(write_ok, word0, port("apb_pwdata[0]"), name="start_ok")
    refused_clear = AND(write_ok, word1, port("apb_pwdata[5]"), name="refused_clear")
    if args.fault == "refused_clear":
        refused_clear = AND(write_ok, word1, name="refused_clear")
    refusal_done = AND(access_ready, leaf("REFUSED_Q"), name="refusal_done")
    sticky_next = MUX(start_ok, OR(refusal_done, AND(leaf("START_REFUSED"), NOT(refused_clear))), NOT(core),
                      name="sticky_next")
    read_status5 = AND(sample, NOT(pwrite), NOT(unmapped), word1, leaf("START_REFUSED"), name="read_status")

    # 1. The write block takes the refusal: every load of error_q that the write logic reads
    # (not the scan path, not the route to apb_pslverr) reads error_q | refused_q instead.
    error_value = leaves["ERROR_Q"]
    family = {start.cells[error_q][1]["Q"]}
    frontier = list(family)
    to_port = set()
    while frontier:
        net = frontier.pop()
        for inst, pin in start.loads.get(net, []):
            master, pins = start.cells[inst]
            if re.search(r"__(buf|inv|clkbuf|clkinv)_", master):
                out = pins.get("X", pins.get("Y"))
                if out and sig.get(out) in (error_value, ~error_value & MASK) and out not in family:
                    family.add(out)
                    frontier.append(out)
    # nets on the way to the port
    for net in family:
        if net == "apb_pslverr":
            to_port.add(net)
    changed = True
    while changed:
        changed = False
        for net in family - to_port:
            for inst, pin in start.loads.get(net, []):
                out = start.cells[inst][1].get("X", start.cells[inst][1].get("Y"))
                if out in to_port:
                    to_port.add(net)
                    changed = True
    if "apb_pslverr" not in to_port:
        stop("apb_pslverr is not driven from error_q through buffers and inverters")
    block_loads = []
    for net in sorted(family):
        for inst, pin in start.loads.get(net, []):
            out = start.cells[inst][1].get("X", start.cells[inst][1].get("Y"))
            if pin in ("SCD", "SCE") or out in family:
                continue
            block_loads.append((inst, pin, net))
    if not block_loads:
        stop("no load of error_q outside the scan path and the route to apb_pslverr")
    mapper.cost_memo = {}
    for inst, pin, net in block_loads:
        want = sig[net] == error_value
        target = mapper.build(blocked, want, leaves, "blocked")
        mapper.connect(inst, pin, target, "write block: error_q or the refusal")
    mapper.resimulate()
    sig = mapper.sig

    # 2. error_q keeps the unmapped address alone; the refusal flop takes the refused START.
    # Both come from error_q's present input, sample & (unmapped | refused), which the address
    # decode splits.
    error_next = AND(leaf("OLD_ERROR"), unmapped, name="error_next")
    d = mapper.realize(error_next, leaves, "error_next")
    mapper.connect(error_q, "D", d, "error_q: an unmapped address alone")
    mapper.resimulate()
    refusal_next = AND(leaf("OLD_ERROR"), NOT(unmapped), name="refusal_next")
    d = mapper.realize(refusal_next, leaves, "refusal_next")
    mapper.connect("__plan_ff_refused", "D", d, "refused_q")
    mapper.resimulate()

    # 3. START_REFUSED
    d = mapper.realize(sticky_next, leaves, "sticky_next")
    mapper.connect("__plan_ff_sticky", "D", d, "start_refused")
    mapper.resimulate()

    # 4. STATUS bit 5 into the read data flop
    read_next = OR(leaf("OLD_READ5"), read_status5, name="read5_next")
    old_read5 = start.cells[read5][1]["D"]
    d = mapper.realize(read_next, leaves, "read5_next")
    mapper.connect(read5, "D", d, "read_q[5]: STATUS bit 5")
    mapper.resimulate()
    sig = mapper.sig

    # The APB reset net for START_REFUSED: the reset pin net of the nearest u_regs flop whose
    # reset is the APB reset synchronizer's output alone
    ready_value = leaves["READY"]
    resets = []
    for name in regs:
        master, pins = start.cells[name]
        net = pins.get("RESET_B")
        if net and sig.get(net) == ready_value:
            x, y = places[name]
            resets.append((abs(x - anchor[0]) + abs(y - anchor[1]), net, name))
    if not resets:
        stop("no u_regs flop with the APB reset alone on its reset pin")
    reset_net = min(resets)[1]

    # Check: the planned netlist against the patched synthesis, register by register and port
    # by port, over plain and biased random cycles
    ours = {"u_regs.refused_q": "__plan_ff_refused", "u_regs.start_refused": "__plan_ff_sticky"}
    compared = 0
    for run_values in (values, Values(values.aliases, biased=True)):
        planned, _ = start.simulate(run_values)
        reference, unresolved = patched.simulate(run_values)
        if unresolved:
            stop(f"the patched synthesis has {len(unresolved)} cells never evaluated")
        compared = 0
        differ = []
        for name, (master, pins) in patched.cells.items():
            if not patched.is_state(master) or "D" not in pins:
                continue
            key = ours.get(name.split("$")[0], name)
            if key not in start.cells or "D" not in start.cells[key][1]:
                continue
            compared += 1
            if planned.get(start.cells[key][1]["D"]) != reference.get(pins["D"]):
                differ.append(name)
        # the scan outputs come from the chains, which synthesis has not stitched
        for port_name in patched.outputs:
            if port_name.startswith("scan_out"):
                continue
            compared += 1
            if planned.get(port_name) != reference.get(port_name):
                differ.append(port_name)
        if compared < 1000:
            stop(f"only {compared} registers and ports compared")
        if differ:
            stop(f"{len(differ)} registers or ports differ from the patched synthesis"
                 f"{' (biased cycles)' if run_values.biased else ''}: {differ[:10]}")

    # The register block's registers and the APB ports exactly, over every value of their cut points
    def aliased(keys):
        return {("state", values.aliases.get(k[1], k[1])) if k[0] == "state" else k for k in keys}

    exact_compared = 0
    exact_differ = []
    wide = []
    pairs = []
    for name, (master, pins) in patched.cells.items():
        if name.startswith("u_regs.") and patched.is_state(master) and "D" in pins:
            key = ours.get(name.split("$")[0], name) if False else {
                "u_regs.refused_q": "__plan_ff_refused", "u_regs.start_refused": "__plan_ff_sticky"}.get(name.split("$")[0], name)
            if key in start.cells and "D" in start.cells[key][1]:
                pairs.append((name, start.cells[key][1]["D"], pins["D"]))
    for port_name in patched.outputs:
        if port_name.startswith("apb_") or port_name == "irq_done":
            pairs.append((port_name, port_name, port_name))
    for name, ours_net, their_net in pairs:
        keys = aliased(start.support([ours_net])) | aliased(patched.support([their_net]))
        words, mask = truth_words(keys)
        if words is None:
            wide.append(name)
            continue
        a = start.exact(ours_net, words, mask, values.aliases, {})
        b = patched.exact(their_net, words, mask, values.aliases, {})
        exact_compared += 1
        if a != b:
            exact_differ.append(name)
    if exact_compared < 60:
        stop(f"only {exact_compared} register block registers and APB ports compared exactly")
    if exact_differ:
        stop(f"{len(exact_differ)} register block registers or APB ports differ exactly: {exact_differ[:10]}")
    if differ:
        stop(f"{len(differ)} registers or ports differ from the patched synthesis: {differ[:10]}")

    # Plan
    with open(args.plan, "w") as out:
        out.write("# ECO 2 plan, written by scripts/eco2_map.py\n")
        out.write(f"anchor\t{anchor[0]:.0f}\t{anchor[1]:.0f}\n")
        out.write(f"flop\trefused_q\t{refused_name}\t{refused_q}\ttied\n")
        out.write(f"flop\tstart_refused\t{sticky_name}\t{start_refused}\t{reset_net}\n")
        for gid, kind, inputs, output, term in mapper.gates:
            pins = " ".join(f"{pin}={net}" for pin, net in inputs.items())
            out.write(f"gate\t{gid}\t{kind}\t{KINDS[kind][0]}\t{KINDS[kind][2]}={output}\t{pins}\t{term}\n")
        for inst, pin, old, new, why in mapper.moves:
            inst = {"__plan_ff_refused": "refused_q", "__plan_ff_sticky": "start_refused"}.get(inst, inst)
            out.write(f"connect\t{inst}\t{pin}\t{old}\t{new}\t{why}\n")
        for term, net, polarity in mapper.used_nets:
            out.write(f"uses\t{net}\t{'+' if polarity else '-'}\t{term!r}\n")
    print(f"eco2_map: {len(mapper.gates)} gates and 2 flip-flops; {len(mapper.moves)} pins reconnected; "
          f"{len(set(n for _, n, _ in mapper.used_nets))} start nets used; {compared} registers and ports agree "
          f"with the patched synthesis over {WIDTH} plain and {WIDTH} biased random cycles; {exact_compared} register "
          f"block registers and APB ports over every value of their cut points, {len(wide)} with too many cut points "
          f"to enumerate ({', '.join(wide[:4])}{' ...' if len(wide) > 4 else ''}); {mapper.false_matches} signature matches refuted, "
          f"{mapper.too_wide} cones too wide to enumerate")
    print("eco2_map: PASS")


if __name__ == "__main__":
    main()
