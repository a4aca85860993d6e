#!/usr/bin/env python3
"""Passes when a clock's skew in a clock tree report is within the bound:
check_clock_skew.py REPORT CLOCK BOUND_NS"""
import sys


def main():
    if len(sys.argv) != 4:
        print("check_clock_skew: FAIL usage: check_clock_skew.py REPORT CLOCK BOUND_NS")
        return 1
    path, clock, bound = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as err:
        print(f"check_clock_skew: FAIL cannot read {path}: {err}")
        return 1
    rows = [line.split() for line in lines if line.split()[:1] == [clock] and line.split()[1:2] != ["cells:"]]
    if len(rows) != 1 or len(rows[0]) < 7:
        print(f"check_clock_skew: FAIL {path} has {len(rows)} rows for {clock}")
        return 1
    try:
        corner, skew = rows[0][1], float(rows[0][6])
    except ValueError:
        print(f"check_clock_skew: FAIL unreadable row for {clock} in {path}")
        return 1
    verdict = "PASS" if skew <= bound else "FAIL"
    print(f"check_clock_skew: {verdict} {clock} skew {skew * 1000:.0f} ps at {corner}, bound {bound * 1000:.0f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
