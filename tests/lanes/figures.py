#!/usr/bin/env python3
"""Throughput figures of the top-level bench runs at two and three lanes, against the sign-off goals."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIMITS = ROOT / "signoff" / "gansu_fec.limits.toml"
FRAME_ROWS = 1024
FIGURES = {
    "lanes": int,
    "dut_lanes": int,
    "rows": int,
    "row_cycles": float,
    "frame_cycles": int,
}
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
DECIMAL = re.compile(r"^-?\d+(\.\d+)?$")
INTEGER = re.compile(r"^-?\d+$")


class Broken(Exception):
    pass


def sign_off_limits():
    limits = tomllib.loads(LIMITS.read_text())
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    try:
        row_max = float(goals["row_cycles_times_lanes"]["max"])
        frame_max = float(goals["frame_1024_ms_at_two_lanes"]["max"])
    except KeyError as missing:
        raise Broken(f"{LIMITS.name}: no goal or max for {missing}")
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "core_clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        raise Broken(f"{LIMITS.name}: {len(periods)} functional core_clk periods")
    return row_max, frame_max, float(periods[0])


def read_text(path):
    if not path.is_file():
        raise Broken(f"{path.name} is missing")
    return path.read_text()


def read_run(folder):
    """Figures of one run folder, named TEST-LANES."""
    match = re.fullmatch(r"(\w+)-(\d+)", folder.name)
    if not match:
        raise Broken("folder name is not TEST-LANES")
    run = {"name": folder.name, "test": match.group(1), "requested": int(match.group(2))}

    status = read_text(folder / "status").strip()
    wall = read_text(folder / "wall").strip()
    commit = read_text(folder / "commit").split("\n")
    run["commit"] = commit[0].strip() + (" with local changes" if any(line.strip() for line in commit[1:]) else "")
    log = read_text(folder / "sim.log").splitlines()
    if not re.fullmatch(r"\d+", status):
        raise Broken(f"unreadable exit status {status!r}")
    if not DECIMAL.match(wall):
        raise Broken(f"unreadable wall time {wall!r}")
    run["wall"] = float(wall)

    problems = []
    if status != "0":
        problems.append(f"the simulator exited {status}")
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        problems.append("no BENCH PASS line")

    found = {}
    for line in log:
        figure = FIGURE_LINE.match(line)
        if line.startswith("FIGURE") and not figure:
            problems.append(f"unparsed figure line {line!r}")
            continue
        if not figure or figure.group(1) not in FIGURES:
            continue
        name, value = figure.groups()
        if name in found:
            problems.append(f"figure {name} printed twice")
        elif not (INTEGER if FIGURES[name] is int else DECIMAL).match(value):
            problems.append(f"figure {name} is not a number of its kind: {value!r}")
        else:
            found[name] = FIGURES[name](value)
    for name in FIGURES:
        if name not in found:
            problems.append(f"figure {name} missing")
    run.update(found)

    run["complete"] = False
    if len(found) == len(FIGURES):
        if not run["lanes"] == run["dut_lanes"] == run["requested"]:
            problems.append(f"lanes {run['requested']} requested, the bench ran {run['lanes']}, "
                            f"the DUT was built with {run['dut_lanes']}")
        if run["row_cycles"] <= 0 or run["frame_cycles"] <= 0 or run["rows"] > FRAME_ROWS:
            problems.append("a cycle count is not positive, or rows out of range")
        else:
            run["complete"] = True
    run["problems"] = problems
    return run


def judge(run, row_max, frame_max, period_ns):
    """Adds the frame time and the verdict on each goal that applies at the run's lane count."""
    lanes = run["requested"]
    if lanes < 1:
        return
    run["row_goal"] = math.ceil(row_max / lanes)
    run["frame_goal"] = frame_max if lanes == 2 else None
    if not run.get("complete"):
        return
    if run["rows"] == FRAME_ROWS:
        cycles = run["frame_cycles"]
        run["frame_kind"] = "measured"
    else:
        cycles = run["frame_cycles"] + (FRAME_ROWS - run["rows"]) * run["row_cycles"]
        run["frame_kind"] = "projected"
    run["frame_ms"] = cycles * period_ns * 1e-6
    run["misses"] = []
    if run["row_cycles"] > run["row_goal"]:
        run["misses"].append(f"row_cycles {run['row_cycles']:.2f} over {run['row_goal']}")
    if run["frame_goal"] is not None and run["frame_ms"] >= run["frame_goal"]:
        run["misses"].append(f"frame {run['frame_ms']:.3f} ms not under {run['frame_goal']} ms")


def table(runs):
    header = ["run", "LANES", "test", "rows", "row_cycles", "frame_cycles", "1024-row frame",
              "goal", "verdict", "wall (s)", "commit"]
    lines = [header]
    for run in runs:
        goal = f"{run.get('row_goal', '?')} cycles a row"
        if run.get("frame_goal") is not None:
            goal += f", {run['frame_goal']} ms"
        verdict = ", ".join(word for word, flag in [
            ("FAILED", run["problems"]),
            ("missed", run.get("misses")),
            ("met", run.get("complete") and not run["problems"] and not run.get("misses")),
        ] if flag)
        frame = f"{run['frame_ms']:.3f} ms {run['frame_kind']}" if "frame_ms" in run else "-"
        lines.append([
            run["name"], str(run["requested"]), run["test"], str(run.get("rows", "-")),
            f"{run['row_cycles']:.2f}" if "row_cycles" in run else "-",
            str(run.get("frame_cycles", "-")), frame, goal, verdict,
            f"{run['wall']:.1f}" if "wall" in run else "-", run.get("commit", "-"),
        ])
    widths = [max(len(row[i]) for row in lines) for i in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="run folders, named TEST-LANES")
    parser.add_argument("--out", type=Path, help="also write the report here")
    args = parser.parse_args()

    row_max, frame_max, period_ns = sign_off_limits()
    runs = []
    for folder in args.folders:
        try:
            run = read_run(folder)
        except Broken as error:
            run = {"name": folder.name, "test": "?", "requested": 0, "problems": [str(error)]}
        judge(run, row_max, frame_max, period_ns)
        runs.append(run)

    report = [table(runs), ""]
    failed = False
    for run in runs:
        for problem in run["problems"]:
            report.append(f"lanes: {run['name']}: FAIL, {problem}")
            failed = True
        for miss in run.get("misses", []):
            report.append(f"lanes: {run['name']}: MISS, {miss}")
            failed = True
    report.append(f"lanes: {'FAIL' if failed else 'PASS'} ({len(runs)} run{'' if len(runs) == 1 else 's'}, {period_ns} ns a cycle)")
    text = "\n".join(report)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
