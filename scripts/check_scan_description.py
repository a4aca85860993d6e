"""Check the scan chain description against the connections of the delivered netlist."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--description", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"check_scan_description: FAIL {message}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Netlist: cells with their pin connections, and the top's ports
with open(args.netlist) as stream:
    text = re.sub(r"//[^\n]*", "", stream.read())
module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule", text, re.S)
if module is None:
    sys.exit(f"check_scan_description: no module {args.top} in {args.netlist}")

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
inputs, outputs = set(), set()
cells = {}
alias = {}
for statement in module.group(1).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    if declaration:
        kind, _, high, low, names = declaration.groups()
        for name in re.findall(IDENTIFIER, names + " "):
            name = plain(name)
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (inputs if kind == "input" else outputs if kind == "output" else set()).update(bits)
        continue
    assignment = re.match(r"assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"\s*$", statement + " ", re.S)
    if assignment:
        alias[plain(assignment.group(1))] = plain(assignment.group(2))
        continue
    instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
    if instance is None or instance.group(1) == "module":
        if not statement.startswith(args.top) and not statement.startswith("("):
            fail(f"netlist statement not understood: {statement[:80]}")
        continue
    master, name, body = instance.groups()
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
    cells[plain(name)] = (master, pins)


def root(net):
    while net in alias:
        net = alias[net]
    return net


loads = {}
drivers = {}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        net = root(net)
        if pin in OUTPUT_PINS or pin.startswith("dout"):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
port_of_net = {}
for port in outputs:
    port_of_net.setdefault(root(port), []).append(port)

BUFFER = re.compile(r"__(bufbuf|bufinv|buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")


def reached(net, inversions=0):
    """Inputs and output ports that a net reaches through buffers and inverters."""
    net = root(net)
    found = [("port", port, inversions) for port in port_of_net.get(net, [])]
    for cell, pin in loads.get(net, []):
        kind = BUFFER.search(cells[cell][0])
        if kind:
            output = next((cells[cell][1][p] for p in ("X", "Y") if p in cells[cell][1]), None)
            if output is not None:
                found += reached(output, inversions + ("inv" in kind.group(1)))
        else:
            found.append((cell, pin, inversions))
    return found


def source(net):
    """Input port behind a net, through buffers, inverters and clock gates, and the inversions."""
    inversions = 0
    for _ in range(200):
        net = root(net)
        if net in inputs:
            return net, inversions
        if net not in drivers:
            return None, inversions
        cell, pin = drivers[net]
        master, pins = cells[cell]
        if re.search(r"__s?dlclkp_\d+$", master):
            net = pins["CLK"]
        elif BUFFER.search(master):
            inversions += "inv" in BUFFER.search(master).group(1)
            net = pins["A"]
        else:
            return None, inversions
    return None, inversions


with open(args.description) as stream:
    description = json.load(stream)
pins = description["cell_pins"]
enable = description["scan_enable"]["port"]

described = set()
for chain in description["chains"]:
    label = chain["name"]
    order = chain["cells"]
    if len(order) != chain["length"]:
        fail(f"{label}: length {chain['length']} but {len(order)} cells listed")
    for port, kind in ((chain["scan_in"], inputs), (chain["scan_out"], outputs), (chain["clock"], inputs), (enable, inputs)):
        if port not in kind:
            fail(f"{label}: no such port {port} in the netlist")
    net = chain["scan_in"]
    for position, cell in enumerate(order):
        if cell not in cells:
            fail(f"{label}: cell {position} {cell} is not in the netlist")
            break
        if cell in described:
            fail(f"{label}: cell {cell} is in more than one chain")
        described.add(cell)
        targets = [(c, p, i) for c, p, i in reached(net) if c == cell and p == pins["scan_in"]]
        if len(targets) != 1 or targets[0][2] % 2:
            fail(f"{label}: cell {position} {cell} is not the next {pins['scan_in']} after net {net}")
            break
        cell_pins = cells[cell][1]
        clock, inversions = source(cell_pins[pins["clock"]])
        if clock != chain["clock"] or inversions % 2:
            fail(f"{label}: cell {position} {cell} is clocked from {clock} ({inversions} inversions), not {chain['clock']}")
        scan_enable, inversions = source(cell_pins[pins["scan_enable"]])
        if scan_enable != enable or inversions % 2:
            fail(f"{label}: cell {position} {cell} has its scan enable from {scan_enable}, not {enable}")
        net = cell_pins[pins["scan_out"]]
    else:
        ends = [(c, p, i) for c, p, i in reached(net) if c == "port" and p == chain["scan_out"]]
        if len(ends) != 1 or ends[0][2] % 2:
            fail(f"{label}: the last cell does not reach {chain['scan_out']}")

# Every scan cell of the netlist is in a chain, but unused spare flops: a spare group's
# name and the clock on a tie cell's LO
SPARE_FLOP = re.compile(r"spare_g\d+_ff\d+$")


def tied_low(net):
    driver = drivers.get(root(net)) if net else None
    return driver is not None and driver[1] == "LO" and "__conb_" in cells[driver[0]][0]


scan_cells = {name for name, (master, cell_pins) in cells.items() if pins["scan_in"] in cell_pins and pins["clock"] in cell_pins}
spares = sorted(name for name in scan_cells if SPARE_FLOP.match(name) and tied_low(cells[name][1][pins["clock"]]))
if spares:
    print(f"check_scan_description: {len(spares)} unused spare flops, not on chains: {' '.join(spares)}")
for cell in sorted(described.intersection(spares)):
    fail(f"unused spare flop {cell} is in a chain")
missing = sorted(scan_cells - described - set(spares))
for cell in missing[:10]:
    if SPARE_FLOP.match(cell):
        fail(f"scan cell {cell} is in no chain: it has a spare name, but its clock is not on a tie cell's LO")
    elif tied_low(cells[cell][1][pins["clock"]]):
        fail(f"scan cell {cell} is in no chain: its clock is tied low, but it has no spare name")
    else:
        fail(f"scan cell {cell} is in no chain")
if missing:
    fail(f"{len(missing)} scan cells in no chain")

print(f"check_scan_description: {len(description['chains'])} chains, {len(described)} cells described, "
      f"{len(scan_cells) - len(spares)} scan cells and {len(spares)} unused spare flops in the netlist of {len(cells)} cells")
if failures:
    print(f"check_scan_description: FAIL, {len(failures)} faults")
    sys.exit(1)
print("check_scan_description: PASS")
