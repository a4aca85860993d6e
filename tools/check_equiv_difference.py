#!/usr/bin/env python3
"""Reads an eqcheck report.json of a job that must find two netlists different, and passes
only if the verdict is NOT-EQUIVALENT, every difference found is at one of the compare points
given, on both sides, and each point given differs:  check_equiv_difference.py REPORT.json POINT..."""
import json
import sys


def main():
    if len(sys.argv) < 3:
        print("check_equiv_difference: FAIL usage: check_equiv_difference.py REPORT.json POINT...")
        return 1
    path, points = sys.argv[1], sys.argv[2:]
    try:
        with open(path) as f:
            report = json.load(f)
        verdict = report["verdict"]
        comparison = report["comparison"]
        found = comparison["differences_found"]
        truncated = comparison["differences_truncated"]
        differences = comparison["differences"]
    except (OSError, ValueError, KeyError, TypeError) as err:
        print(f"check_equiv_difference: FAIL cannot read {path}: {err!r}")
        return 1
    if verdict != "NOT-EQUIVALENT":
        print(f"check_equiv_difference: FAIL verdict {verdict}, not NOT-EQUIVALENT")
        return 1
    if found < 1 or truncated or len(differences) != found:
        print(f"check_equiv_difference: FAIL {found} differences reported, "
              f"{len(differences)} listed, truncated {truncated}")
        return 1
    others = [d for d in differences if d.get("golden") not in points or d.get("candidate") != d.get("golden")]
    if others:
        names = ", ".join(f"{d.get('golden')} / {d.get('candidate')}" for d in others[:5])
        print(f"check_equiv_difference: FAIL differences other than {', '.join(points)}: {names}")
        return 1
    missing = [point for point in points if point not in {d.get("golden") for d in differences}]
    if missing:
        print(f"check_equiv_difference: FAIL no difference at {', '.join(missing)}")
        return 1
    print(f"check_equiv_difference: PASS the netlists differ at {', '.join(points)} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
