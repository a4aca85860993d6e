#!/usr/bin/env python3
"""Run the bench with the AXI trace monitor on the ECO 3 RTL and on the ECO 2 RTL, and compare the traces run by run."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)

ECO2_RTL = "build/src/eco2/rtl"
BENCH_FILES = ["tb/tile_checks.sv", "tests/models/sky130_fd_sc_hd__mux2_1.v", f"{HERE}/axi_trace.sv"]
REQUIRE = "tile checks:"


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",")


def read_lines(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith("#")]


def without_lanes(plusargs):
    return " ".join(word for word in plusargs.split() if not word.startswith("+lanes="))


def read_expected(path):
    """Rows of lanes | run | first differing line | cause for the runs whose traces ECO 3 changes.
    A first line of "empty" marks a run whose compared span holds no handshake."""
    expected = {}
    for line in read_lines(path):
        lanes, run, first, cause = [field.strip() for field in line.split("|", 3)]
        for count in lanes.split():
            expected[(count, without_lanes(run))] = (first, cause)
    return expected


def read_results(out):
    """Verdict of every run from the runner's results.rst."""
    results = {}
    path = os.path.join(out, "results.rst")
    if not os.path.exists(path):
        return results
    with open(path) as handle:
        for line in handle:
            fields = re.split(r"\s{2,}", line.strip())
            if len(fields) >= 2 and fields[1].startswith(("PASS", "FAIL")):
                results[fields[0]] = fields[1]
    return results


def read_trace(log):
    """The traced handshakes of a run and the core cycle at which it ended."""
    if not os.path.exists(log):
        return None, None
    with open(log, errors="replace") as handle:
        text = handle.read()
    trace = re.findall(r"^axi .*$", text, re.M)
    ends = re.findall(r"^checks: \d+, failed: \d+, core cycles: (\d+)$", text, re.M)
    if ends:
        return trace, int(ends[-1])

    # Verilator stops at a failed assertion before the bench's summary, so the end is the
    # last core_clk edge before the error's time stamp (ps), the first edge at half a period.
    errors = re.findall(r"^\[(\d+)\] %Error", text, re.M)
    if not errors:
        return trace, None
    period = 12.5
    with open(log + ".cmd") as handle:
        found = re.search(r"\+period_ns=([0-9.]+)", handle.read())
    if found:
        period = float(found.group(1))
    return trace, int(int(errors[0]) / 1000.0 / period - 0.5)


def cycle_of(line):
    return int(line.split()[1])


def first_difference(eco2, eco3):
    for index, (line2, line3) in enumerate(zip(eco2, eco3)):
        if line2 != line3:
            return index, line2, line3
    if len(eco2) == len(eco3):
        return None
    index = min(len(eco2), len(eco3))
    return (index, eco2[index] if index < len(eco2) else "(end of trace)",
            eco3[index] if index < len(eco3) else "(end of trace)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", action="append", default=[],
                        help="design file whose listed runs are compared; both hand-offs when none is given")
    parser.add_argument("--runs", action="append", default=[], help="file of further runs for every design")
    parser.add_argument("--expected", default=f"{HERE}/expected_differences.txt")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--simulator", help="simulator command for the runner, in place of Verilator; it carries the "
                        "grade's lane define, so it goes with a single --design")
    parser.add_argument("--no-run", action="store_true", help="compare the logs already under --out")
    args = parser.parse_args()

    os.chdir(ROOT)
    designs = args.design or ["designs/gansu_fec_lp2.json", "designs/gansu_fec_lanes2_lp2.json"]
    expected = read_expected(args.expected)
    out = os.path.abspath(args.out)
    tool = ["--simulator", args.simulator] if args.simulator else ["--verilator", args.verilator]

    rows = []
    for design_path in designs:
        with open(design_path) as handle:
            design = json.load(handle)
        grade = os.path.splitext(os.path.basename(design_path))[0]
        lanes = design.get("defines", {}).get("GANSU_FEC_LANES", "1")
        grade_out = os.path.join(out, grade)
        os.makedirs(grade_out, exist_ok=True)

        runs = list(design["bench"]["plusargs"])
        for path in args.runs:
            runs += read_lines(path)
        runs_path = os.path.join(grade_out, "runs.txt")

        # the same design with the ECO 2 RTL, as tests/eco2/eco2.mk's design_from makes it
        eco2 = dict(design)
        eco2["files"] = [ECO2_RTL + "/" + name.split("/")[-1] for name in design["files"]]
        eco2_path = os.path.join(grade_out, "eco2_design.json")

        if not args.no_run:
            with open(runs_path, "w") as handle:
                handle.write("\n".join(runs) + "\n")
            with open(eco2_path, "w") as handle:
                json.dump(eco2, handle, indent=2)
            missing = [name for name in eco2["files"] + BENCH_FILES + design["bench"]["files"]
                       if not os.path.exists(name)]
            if missing:
                print(f"missing sources (make eco3-sources): {' '.join(missing)}")
                return 1
            for rtl, path in (("eco3", design_path), ("eco2", eco2_path)):
                command = [sys.executable, "tests/long/run_bench.py", "--design", path, "--runs", runs_path,
                           "--out", os.path.join(grade_out, rtl), "--jobs", str(args.jobs), "--require", REQUIRE] \
                    + [word for name in BENCH_FILES for word in ("--bench-file", name)] + tool
                if lanes != "1":
                    command += ["--append", f"+lanes={lanes}"]
                print(shlex.join(command), flush=True)
                # runs that fail the bench are still compared; the verdicts go into the table
                subprocess.run(command)

        verdicts = {rtl: read_results(os.path.join(grade_out, rtl)) for rtl in ("eco2", "eco3")}
        for plusargs in runs:
            if lanes != "1" and f"+lanes={lanes}" not in plusargs.split():
                plusargs += f" +lanes={lanes}"
            name = run_name(plusargs)
            traces, ends = {}, {}
            for rtl in ("eco2", "eco3"):
                traces[rtl], ends[rtl] = read_trace(os.path.join(grade_out, rtl, name + ".log"))
            first, cause = expected.get((lanes, without_lanes(plusargs)), (None, None))
            row = {"run": without_lanes(plusargs), "lanes": lanes,
                   "eco2": verdicts["eco2"].get(name, "no result"), "eco3": verdicts["eco3"].get(name, "no result"),
                   "lines": "", "identical": "", "difference": "", "verdict": "ok"}

            # A run that the bench stopped early is compared only up to the cycle it reached.
            if None not in ends.values() and ends["eco2"] != ends["eco3"]:
                end = min(ends.values())
                for rtl in ("eco2", "eco3"):
                    traces[rtl] = [line for line in traces[rtl] if cycle_of(line) < end]
                shorter = "ECO 2" if ends["eco2"] == end else "ECO 3"
                row["cut"] = f"compared to core cycle {end}, where the {shorter} run ended"

            if traces["eco2"] is None or traces["eco3"] is None:
                row["identical"] = "no log"
                row["verdict"] = "FAIL: log missing"
                rows.append(row)
                continue
            row["lines"] = f"{len(traces['eco2'])}/{len(traces['eco3'])}"
            difference = first_difference(traces["eco2"], traces["eco3"])
            if difference:
                index, line2, line3 = difference
                row["identical"] = "no"
                row["difference"] = f"line {index + 1}: ECO 2 '{line2}', ECO 3 '{line3}'"
            else:
                row["identical"] = "yes"

            if not traces["eco2"] and not traces["eco3"]:
                row["identical"] = "nothing compared"
                row["verdict"] = f"not compared ({cause})" if first == "empty" else "FAIL: no AXI handshake to compare"
            elif first == "empty":
                row["verdict"] = "FAIL: listed as empty, but has handshakes to compare"
            elif first is None:
                row["verdict"] = "FAIL: differs, not expected to" if difference else "ok"
            elif not difference:
                row["verdict"] = f"FAIL: identical, expected to differ from line {first}"
            elif str(difference[0] + 1) != first:
                row["verdict"] = f"FAIL: first difference at line {difference[0] + 1}, expected at line {first}"
            else:
                row["verdict"] = f"ok, expected ({cause})"
            rows.append(row)

    failed = [row for row in rows if row["verdict"].startswith("FAIL")]
    report = []
    for row in rows:
        report.append(f"{row['run']} (lanes {row['lanes']}): ECO 2 {row['eco2']}, ECO 3 {row['eco3']}, "
                      f"handshakes {row['lines'] or 'none'}" + (f", {row['cut']}" if row.get("cut") else "")
                      + f", identical {row['identical']}")
        if row["difference"]:
            report.append(f"    first difference at {row['difference']}")
        report.append(f"    {row['verdict']}")
    unchecked = sum(1 for row in rows if row["verdict"].startswith("not compared"))
    report.append(f"{len(rows) - len(failed)} of {len(rows)} runs as expected, {unchecked} of them not compared")
    with open(os.path.join(out, "comparison.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
