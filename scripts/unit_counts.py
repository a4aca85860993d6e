#!/usr/bin/env python3
"""Cell counts of a flat gansu_fec netlist by unit, from the instance path prefixes."""

import argparse
import re
import sys
from collections import Counter

UNITS = ["u_regs", "u_frame_ctrl", "u_mover", "u_tile", "u_flags", "u_syndrome"]
LANE = re.compile(r"^lane\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
BUFFERS = re.compile(r"__(buf|clkbuf|conb|dlygate|dlymetal|clkdlybuf)")


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if parts[0] in UNITS:
        return parts[0]
    if LANE.match(parts[0]) and len(parts) > 1 and parts[1] == "u_lane":
        return f"{parts[0]}.u_lane"
    return "top"


def count(path, top):
    cells, buffers, macros = Counter(), Counter(), Counter()
    in_top = False
    found = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                found |= in_top
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.groups()
            unit = unit_of(name)
            if cell.startswith("sky130_sram_"):
                macros[unit] += 1
            else:
                cells[unit] += 1
                if BUFFERS.search(cell):
                    buffers[unit] += 1
    if not found:
        sys.exit(f"unit_counts: no module {top} in {path}")
    if not cells:
        sys.exit(f"unit_counts: no cell instance found in {path}")
    return cells, buffers, macros


def order(units):
    lanes = sorted((u for u in units if u.startswith("lane[")), key=lambda u: int(LANE.match(u.split(".")[0]).group(1)))
    return [u for u in UNITS if u in units] + lanes + (["top"] if "top" in units else [])


def table(columns):
    """An RST list-table of cells by unit, one column per LABEL=units.tsv."""
    counts = {}
    for column in columns:
        label, _, path = column.rpartition("=")
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
        if rows[0][:2] != ["unit", "cells"] or rows[-1][0] != "total":
            sys.exit(f"unit_counts: {path} is no unit count")
        counts[label] = {row[0]: int(row[1]) for row in rows[1:]}
    units = order({u for c in counts.values() for u in c if u != "total"}) + ["total"]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - unit")
    for label in counts:
        print(f"     - {label}")
    for unit in units:
        print(f"   * - {unit}")
        for label in counts:
            value = counts[label].get(unit)
            print(f"     - {value:,}" if value is not None else "     -")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--top", default="gansu_fec")
    parser.add_argument("--table", nargs="+", metavar="LABEL=TSV")
    args = parser.parse_args()

    if args.table:
        table(args.table)
        return
    if not args.netlist:
        parser.error("a netlist or --table is needed")
    cells, buffers, macros = count(args.netlist, args.top)
    print("unit\tcells\tbuffers_and_ties\tmacros")
    for unit in order(set(cells) | set(macros)):
        print(f"{unit}\t{cells[unit]}\t{buffers[unit]}\t{macros[unit]}")
    print(f"total\t{sum(cells.values())}\t{sum(buffers.values())}\t{sum(macros.values())}")


if __name__ == "__main__":
    main()
