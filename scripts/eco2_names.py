#!/usr/bin/env python3
"""Copies of an ECO 2 netlist for the equivalence proof (specification, section ECO 2).

    eco2_names.py --names NAMES.txt IN.v OUT.v      spare flops renamed to their registers
    eco2_names.py --tie-d REGISTER IN.v OUT.v       REGISTER's D pin tied low (a planted fault)

NAMES.txt holds 'INSTANCE REGISTER' lines, as the ECO stage writes them. The copy differs
from its input in those names alone; the proof pairs registers by name, and a spare flop
used by the change keeps its spare name in the layout.
"""

import argparse
import re
import sys


def stop(message):
    print(f"eco2_names: FAIL: {message}")
    sys.exit(1)


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names")
    parser.add_argument("--tie-d")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    if args.names:
        pairs = [line.split() for line in open(args.names) if line.strip()]
        if not pairs:
            stop(f"no names in {args.names}")
        for instance, register in pairs:
            pattern = re.compile(r"^(\s*sky130_\w+\s+)(\\?" + re.escape(instance) + r"\s)", re.M)
            text, count = pattern.subn(lambda m: m.group(1) + escaped(register), text)
            if count != 1:
                stop(f"{count} instances named {instance}")
            if re.search(r"\s" + re.escape(escaped(register)), text) is None:
                stop(f"{register} missing after the rename")
    if args.tie_d:
        match = re.search(r"^\s*sky130_\w+\s+" + re.escape(escaped(args.tie_d)) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            stop(f"no register {args.tie_d}")
        body, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", match.group(1))
        if count != 1:
            stop(f"{args.tie_d} has {count} D pins")
        text = text[:match.start(1)] + body + text[match.end(1):]
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
