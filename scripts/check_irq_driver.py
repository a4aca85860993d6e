#!/usr/bin/env python3
"""Checks that a port of a flat netlist is driven by a flip-flop through buffers only."""

import argparse
import re
import sys

BUFFER = re.compile(r"__(clk)?buf_\d+$")
FLOP = re.compile(r"__s?df[a-z]*_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", default="irq_done")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    driver = {}
    for master, name, pins in INSTANCE.findall(text):
        connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = (master, name.strip(), pin, connections)
    if not driver:
        print(f"check_irq_driver: FAIL, no cell read from {args.netlist}")
        return 1

    net = args.port
    path = []
    while True:
        if net not in driver:
            print(f"check_irq_driver: FAIL, net {net} has no driving cell")
            return 1
        master, name, pin, connections = driver[net]
        path.append(f"{name} ({master.replace('sky130_fd_sc_hd__', '')})")
        if BUFFER.search(master):
            net = connections.get("A")
            continue
        break
    print(f"check_irq_driver: {args.port} <- " + " <- ".join(path))
    if FLOP.search(master) and pin == "Q":
        print(f"check_irq_driver: PASS, {args.port} comes from flip-flop {name} through {len(path) - 1} buffers")
        return 0
    print(f"check_irq_driver: FAIL, {args.port} comes from {name} ({master}, pin {pin}) through {len(path) - 1} buffers")
    return 1


if __name__ == "__main__":
    sys.exit(main())
