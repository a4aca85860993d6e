#!/usr/bin/env python3
"""Gcell edges over capacity in the global route's congestion report, against a bound.

An entry names one gcell and one direction, with the tracks over capacity summed over that
direction's layers, so it stands for one edge over capacity or more (at most one a layer).
The verdict takes the larger count. Exit 1 over the bound, 2 on a report that can't be read.
"""

import argparse
import re
import sys

TYPE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SRCS = re.compile(r"^\s+srcs:( .*)?$")
COMMENT = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BBOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def parse(path):
    """Returns a list of (direction, tracks over, bbox) or raises ValueError."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    entries = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        kind = TYPE.match(line)
        if not kind:
            raise ValueError(f"line {index + 1}: not an entry's first line: {line!r}")
        try:
            srcs, comment, bbox = lines[index + 1], lines[index + 2], lines[index + 3]
        except IndexError:
            raise ValueError(f"line {index + 1}: entry cut short") from None
        if not SRCS.match(srcs):
            raise ValueError(f"line {index + 2}: no srcs line: {srcs!r}")
        figures = COMMENT.match(comment)
        if not figures:
            raise ValueError(f"line {index + 3}: no capacity, usage and congestion: {comment!r}")
        box = BBOX.match(bbox)
        if not box:
            raise ValueError(f"line {index + 4}: no bbox: {bbox!r}")
        tracks = int(figures.group(3))
        if tracks < 1:
            raise ValueError(f"line {index + 3}: an entry with no track over capacity")
        entries.append((kind.group(1), tracks, tuple(float(box.group(n)) for n in range(1, 5))))
        index += 4
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("bound", type=int)
    parser.add_argument("--layers-per-direction", type=int, default=2,
                        help="routing layers in each direction (met1 to met4: two)")
    args = parser.parse_args()
    try:
        entries = parse(args.report)
    except OSError as error:
        print(f"check_groute_overflow: FAIL: cannot read the report: {error}")
        return 2
    except ValueError as error:
        print(f"check_groute_overflow: FAIL: {args.report}: {error}")
        return 2
    if not entries:
        # The router writes the report only with something to report; an empty file is read
        # as a report that was cut off, not as zero overflow.
        print(f"check_groute_overflow: FAIL: {args.report} has no entry")
        return 2
    fewest = len(entries)
    most = sum(min(tracks, args.layers_per_direction) for _, tracks, _ in entries)
    tracks = sum(tracks for _, tracks, _ in entries)
    horizontal = sum(1 for direction, _, _ in entries if direction == "Horizontal")
    print(f"check_groute_overflow: {args.report}: {fewest} gcells over capacity "
          f"({horizontal} horizontal, {fewest - horizontal} vertical), {tracks} tracks over, "
          f"{fewest} to {most} gcell edges")
    if most > args.bound:
        print(f"check_groute_overflow: FAIL: up to {most} gcell edges over capacity against a bound of {args.bound}")
        return 1
    print(f"check_groute_overflow: PASS: at most {most} gcell edges over capacity, bound {args.bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
