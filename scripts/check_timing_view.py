"""Compare the block's Liberty model at one corner with flat timing of the routed block."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--flat", required=True, help="figures of the routed netlist with its parasitics")
parser.add_argument("--model", required=True, help="the same figures with the Liberty model in its place")
parser.add_argument("--liberty", required=True)
parser.add_argument("--optimistic", type=float, required=True, help="ns the model may promise more than flat timing")
parser.add_argument("--pessimistic", type=float, required=True, help="ns the model may ask more than flat timing")
parser.add_argument("--capacitance-tolerance", type=float, required=True, help="relative, on clock pin loads")
parser.add_argument("--capacitance-floor", type=float, default=0.0, help="pF, the least tolerance on a clock pin load")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["kind"], row["port"], row["clock"], row["transition"])
            figures[key] = row
    if not figures:
        sys.exit(f"check_timing_view: no figures in {path}")
    return figures


flat = read_figures(args.flat)
model = read_figures(args.model)

# Clock pins of the model: load, and insertion delay at zero input transition
with open(args.liberty) as stream:
    liberty = stream.read()


def group(text, head):
    start = text.find(head)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    return None


for (kind, port, clock, transition), row in list(flat.items()):
    if kind != "capacitance":
        continue
    pin = group(liberty, f'pin("{port}")') or group(liberty, f"pin({port})")
    if pin is None:
        continue
    found = re.search(r"\n\s*capacitance : ([0-9.eE+-]+);", pin)
    if found:
        model[(kind, port, clock, transition)] = {"value": found.group(1), "end": "liberty"}
    for timing in re.findall(r"timing\(\) \{.*?\n      \}", pin, re.S):
        tree = re.search(r"timing_type : (min|max)_clock_tree_path;", timing)
        values = re.search(r"cell_rise\(\w+\) \{\s*values\(\"([-0-9.eE+]+)", timing)
        if tree and values:
            model[(f"latency_{tree.group(1)}", port, clock, "rise")] = {"value": values.group(1), "end": "liberty"}

# Sign of a pessimistic difference (model minus flat): a larger setup or hold requirement, a
# later latest arrival, an earlier earliest arrival.
PESSIMISTIC = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1}

rows = []
failures = 0
for key in sorted(set(flat) | set(model)):
    kind, port, clock, transition = key
    flat_row, model_row = flat.get(key), model.get(key)
    if flat_row is not None and flat_row.get("end") == "path_delay":
        rows.append((kind, port, clock, transition, float(flat_row["value"]),
                     model_row and float(model_row["value"]), None, "not compared: set_max_delay in the SDC"))
        continue
    if flat_row is None or model_row is None:
        rows.append((kind, port, clock, transition, flat_row and float(flat_row["value"]),
                     model_row and float(model_row["value"]), None,
                     "missing in " + ("flat timing" if flat_row is None else "the model")))
        failures += 1
        continue
    flat_value, model_value = float(flat_row["value"]), float(model_row["value"])
    difference = model_value - flat_value
    if kind == "capacitance":
        ok = abs(difference) <= max(args.capacitance_tolerance * abs(flat_value), args.capacitance_floor)
    elif kind.startswith("latency"):
        ok = abs(difference) <= args.optimistic
    else:
        signed = difference * PESSIMISTIC[kind]
        ok = -args.optimistic <= signed <= args.pessimistic
    verdict = "ok" if ok else "beyond tolerance"
    failures += not ok
    rows.append((kind, port, clock, transition, flat_value, model_value, difference, verdict))

with open(args.report, "w") as stream:
    stream.write("kind\tport\tclock\ttransition\tflat\tmodel\tdifference\tverdict\n")
    for row in rows:
        stream.write("\t".join("" if value is None else f"{value:.4f}" if isinstance(value, float) else str(value)
                               for value in row) + "\n")

# Summary by kind
print(f"check_timing_view: {args.corner}: {len(rows)} figures, model at most {args.optimistic} ns optimistic "
      f"and {args.pessimistic} ns pessimistic, insertion delay within {args.optimistic} ns, "
      f"clock pin load within {args.capacitance_tolerance:.0%} or {args.capacitance_floor * 1000:g} fF")
for kind in sorted({row[0] for row in rows}):
    differences = [row[6] for row in rows if row[0] == kind and row[6] is not None]
    missing = sum(1 for row in rows if row[0] == kind and row[7].startswith("missing"))
    excepted = sum(1 for row in rows if row[0] == kind and row[7].startswith("not compared"))
    beyond = sum(1 for row in rows if row[0] == kind and row[7] == "beyond tolerance")
    if differences:
        worst = max(differences, key=abs)
        print(f"check_timing_view: {args.corner}: {kind:20s} {len(differences):4d} compared, worst difference "
              f"{worst:+.4f}, mean {sum(differences) / len(differences):+.4f}, {beyond} beyond, {missing} missing, "
              f"{excepted} not compared")
    else:
        print(f"check_timing_view: {args.corner}: {kind:20s} none compared, {missing} missing, {excepted} not compared")
for row in [row for row in rows if row[7] != "ok"][:12]:
    print(f"check_timing_view: {args.corner}: {row[7]}: {row[0]} {row[1]} {row[2]} {row[3]} flat {row[4]} model {row[5]}")
if failures:
    print(f"check_timing_view: {args.corner}: FAIL, {failures} figures missing or beyond tolerance")
    sys.exit(1)
print(f"check_timing_view: {args.corner}: PASS")
