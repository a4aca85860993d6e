#!/usr/bin/env python3
"""Hand model of the power grid of a routed block against its sign-off static IR analysis."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

import numpy as np

# The floorplan run record's hand model spread 100 mW over the whole L
OLD_MODEL_DENSITY = 1.69e-8
OLD_MODEL_HEIGHT = 2.72
AREA_MARGIN = 60.0
NEAR_FEED = 6.0


class ModelError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ModelError(f"{where}: cannot read a number from {text!r}") from None


def largest(values, what):
    values = list(values)
    if not values:
        raise ModelError(f"nothing found for {what}")
    return max(values)


def inside(x, y, box):
    return box[0] < x < box[2] and box[1] < y < box[3]


def read_box(text, option):
    name, equals, values = text.partition("=")
    fields = values.split(",")
    if not equals or not name or len(fields) != 4:
        raise ModelError(f"{option} {text!r}: expected NAME=x0,y0,x1,y1")
    box = tuple(number(v, option) for v in fields)
    if not (box[0] < box[2] and box[1] < box[3]):
        raise ModelError(f"{option} {text!r}: empty box")
    return name, box


# Technology
def read_techlef(path):
    layers, sites = {}, {}
    name, site = None, None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.split()
            if len(fields) == 2 and fields[0] == "LAYER":
                name = fields[1]
                layers.setdefault(name, {})
            elif len(fields) == 2 and fields[0] == "SITE":
                site = fields[1]
            elif len(fields) == 2 and fields[0] == "END":
                name, site = None, None
            elif site and fields[:1] == ["SIZE"]:
                if len(fields) < 4 or fields[2] != "BY":
                    raise ModelError(f"{where}: cannot read the site size")
                sites[site] = (number(fields[1], where), number(fields[3], where))
            elif name and fields[:2] == ["RESISTANCE", "RPERSQ"]:
                layers[name]["rpersq"] = number(fields[2] if len(fields) > 2 else "", where)
            elif name and fields[:1] == ["RESISTANCE"] and len(fields) >= 2:
                layers[name]["rcut"] = number(fields[1], where)
            elif name and fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                layers[name]["jdc_ma"] = number(fields[2] if len(fields) > 2 else "", where)
                layers[name]["jdc_note"] = line.split("#", 1)[-1].strip()
    for layer, keys in (("met1", "rpersq jdc_ma"), ("met4", "rpersq jdc_ma"), ("met5", "rpersq jdc_ma"),
                        ("via", "rcut jdc_ma"), ("via2", "rcut jdc_ma"), ("via3", "rcut jdc_ma"),
                        ("via4", "rcut jdc_ma")):
        for key in keys.split():
            if key not in layers.get(layer, {}):
                raise ModelError(f"{path}: no {key} for layer {layer}")
    return layers, sites


def read_lef_sizes(path):
    sizes = {}
    name = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                where = f"{path}:{line_number}"
                if len(fields) < 4 or fields[2] != "BY":
                    raise ModelError(f"{where}: cannot read the macro size")
                sizes[name] = (number(fields[1], where), number(fields[3], where))
                name = None
    return sizes


# DEF
VIA_RULE = re.compile(r"- (\S+) .*\+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) (\S+) (\S+) +\+ CUTSPACING (\d+) (\d+) +"
                      r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) +\+ ROWCOL (\d+) (\d+) +;$")
COMPONENT = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
BLOCKAGE = re.compile(r"- (?:LAYER \S+|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
NET_HEAD = re.compile(r"- (\S+)(?: .*)?$")
WIRE = re.compile(r"(?:\+ ROUTED|NEW) (met\d) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) "
                  r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))(?: ;)?$")


def read_def(path, want_components=True):
    design = {"rows": [], "components": {}, "straps": {}, "rails": {}, "stacks": {}, "via4": {},
              "met5": {}, "blockages": [], "vias": {}}
    cut_places = defaultdict(lambda: defaultdict(list))
    units = None
    section = None
    net = None
    seen = set()
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            text = line.strip()
            if section is None:
                fields = text.split()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = number(fields[3] if len(fields) > 3 else "", where)
                elif units is None and re.match(r"(DIEAREA|ROW|VIAS|COMPONENTS|BLOCKAGES|SPECIALNETS) ", text):
                    raise ModelError(f"{where}: {fields[0]} before UNITS")
                elif text.startswith("DIEAREA"):
                    values = re.findall(r"-?\d+", text)
                    if len(values) != 4:
                        raise ModelError(f"{where}: cannot read the die area")
                    design["die"] = [float(v) / units for v in values]
                elif text.startswith("ROW "):
                    if len(fields) < 12 or fields[6] != "DO" or fields[10] != "STEP":
                        raise ModelError(f"{where}: cannot read the row")
                    x, y = number(fields[3], where) / units, number(fields[4], where) / units
                    count, step = int(number(fields[7], where)), number(fields[11], where) / units
                    design["rows"].append((x, y, x + count * step, fields[5], fields[2]))
                elif re.match(r"(VIAS|COMPONENTS|BLOCKAGES|SPECIALNETS|NETS|PINS) ", text):
                    section = fields[0]
                    seen.add(section)
                elif text == "END DESIGN":
                    seen.add("END DESIGN")
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                match = VIA_RULE.match(text)
                if not match:
                    raise ModelError(f"{where}: cannot read the via")
                cut_x, space_x, enclosure_x = int(match.group(2)), int(match.group(7)), int(match.group(9))
                rows, columns = int(match.group(13)), int(match.group(14))
                width = (columns * cut_x + (columns - 1) * space_x + 2 * enclosure_x) / units
                design["vias"][match.group(1)] = {"cut": match.group(5), "cuts": rows * columns,
                                                  "bottom": match.group(4), "bottom_width": width}
            elif section == "COMPONENTS" and want_components:
                match = COMPONENT.match(text)
                if not match:
                    raise ModelError(f"{where}: cannot read the component")
                name = match.group(1).replace("\\", "")
                design["components"][name] = (match.group(2), float(match.group(3)) / units,
                                              float(match.group(4)) / units, match.group(5))
            elif section == "BLOCKAGES":
                match = BLOCKAGE.match(text)
                if not match:
                    raise ModelError(f"{where}: cannot read the blockage")
                if text.startswith("- PLACEMENT"):
                    design["blockages"].append([float(v) / units for v in match.groups()])
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = NET_HEAD.match(text).group(1)
                    for key in ("straps", "rails", "stacks", "via4", "met5"):
                        design[key][net] = []
                    continue
                if re.match(r"\+ (USE|SOURCE|WEIGHT) \S+ ;?$", text) or text == ";":
                    continue
                match = WIRE.match(text)
                if not match or net is None:
                    raise ModelError(f"{where}: cannot read the special wire")
                layer, width, shape, x1, y1, x2, y2, via = match.groups()
                x1, y1 = float(x1) / units, float(y1) / units
                if via:
                    if via not in design["vias"]:
                        raise ModelError(f"{where}: via {via} is not in VIAS")
                    cut_places[net][design["vias"][via]["cut"]].append((x1, y1))
                    if design["vias"][via]["cut"] == "via4":
                        design["via4"][net].append((x1, y1, via))
                    continue
                x2 = x1 if x2 == "*" else float(x2) / units
                y2 = y1 if y2 == "*" else float(y2) / units
                if layer == "met4" and shape == "STRIPE" and x1 == x2:
                    design["straps"][net].append((x1, min(y1, y2), max(y1, y2), float(width) / units))
                elif layer == "met5" and shape == "STRIPE" and y1 == y2:
                    design["met5"][net].append((y1, min(x1, x2), max(x1, x2), float(width) / units))
                elif layer == "met1" and shape == "FOLLOWPIN":
                    design["rails"][net].append((y1, min(x1, x2), max(x1, x2), float(width) / units))
    for needed in ("SPECIALNETS", "VIAS", "END DESIGN") + (("COMPONENTS",) if want_components else ()):
        if needed not in seen:
            raise ModelError(f"{path}: no {needed} (cut short?)")
    if "die" not in design:
        raise ModelError(f"{path}: no DIEAREA")

    # A stack is a via, via2 and via3 at one place
    for net in ("VDD", "VSS"):
        if net not in design["stacks"]:
            raise ModelError(f"{path}: no special net {net}")
        places = [sorted(cut_places[net][cut]) for cut in ("via", "via2", "via3")]
        if not places[0] or places[0] != places[1] or places[0] != places[2]:
            raise ModelError(f"{path}: {net} via, via2 and via3 do not form whole stacks")
        design["stacks"][net] = list(cut_places[net]["via"])
        if want_components and not (design["straps"][net] and design["rails"][net] and design["via4"][net]):
            raise ModelError(f"{path}: {net} has no met4 straps, met1 rails or via4s")
    return design


def check_header(header, expected, path):
    if header != expected:
        raise ModelError(f"{path}:1: expected the columns {expected}, found {header}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--candidate", action="append", default=[], metavar="NAME=PDN_DEF",
                        help="grid DEF of a candidate, whose via stacks feed the rails")
    parser.add_argument("--area", action="append", default=[], metavar="NAME=x0,y0,x1,y1",
                        help="area (um) for the densities and drops")
    parser.add_argument("--watch", action="append", default=[], metavar="AREA[:DENSITY_AREA]",
                        help="area for the candidates' predictions, with the even load at another area's density")
    parser.add_argument("--label", default="release", help="name of the routed DEF's grid in the tables")
    parser.add_argument("--halo", type=float, default=30.0, help="macro halo (um)")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A"
    techlef = f"{pdk}/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
    cell_lef = f"{pdk}/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
    sram_lef = f"{pdk}/libs.ref/sky130_sram_macros/lef"
    signoff = args.signoff
    release = args.label

    areas = dict(read_box(text, "--area") for text in args.area)
    watched = {}
    for text in args.watch:
        name, _, density_area = text.partition(":")
        for area in (name, density_area or name):
            if area not in areas:
                raise ModelError(f"--watch {text!r}: no --area {area!r}")
        watched[name] = density_area or name
    candidate_paths = {}
    for text in args.candidate:
        name, equals, path = text.partition("=")
        if not equals or not name or not path:
            raise ModelError(f"--candidate {text!r}: expected NAME=PDN_DEF")
        candidate_paths[name] = path

    # Tables are printed only once every input has been read
    lines = []

    def say(text):
        lines.append(text)

    # Technology
    tech, sites = read_techlef(techlef)
    design = read_def(args.def_path)
    site_name = design["rows"][0][4] if design["rows"] else None
    if site_name not in sites:
        raise ModelError(f"{args.def_path}: no rows, or their site {site_name} is not in {techlef}")
    site_width, row_height = sites[site_name]
    rail_width = largest((r[3] for r in design["rails"]["VDD"]), "rail width")
    strap4_width = largest((s[3] for s in design["straps"]["VDD"]), "met4 strap width")
    strap5_width = largest((s[3] for s in design["met5"]["VDD"]), "met5 strap width")
    met5_y = sorted(set(s[0] for s in design["met5"]["VDD"]))
    if len(met5_y) < 2:
        raise ModelError(f"{args.def_path}: fewer than two VDD met5 straps")
    strap5_pitch = round(float(np.median(np.diff(met5_y))), 3)
    rail_ohm_per_um = tech["met1"]["rpersq"] / rail_width
    strap4_ohm_per_um = tech["met4"]["rpersq"] / strap4_width
    strap5_ohm_per_um = tech["met5"]["rpersq"] / strap5_width
    cuts = {}
    for via in design["vias"].values():
        cuts.setdefault(via["cut"], via["cuts"])
    for layer in ("via", "via2", "via3", "via4"):
        if layer not in cuts:
            raise ModelError(f"{args.def_path}: no {layer} in VIAS")
    stack_ohm = sum(tech[layer]["rcut"] / cuts[layer] for layer in ("via", "via2", "via3"))

    say("# technology (kit techlef, nom)")
    for layer in ("met1", "met4", "met5", "via", "via2", "via3", "via4"):
        say(f"  {layer}: {tech[layer]}")
    say(f"  rail {rail_ohm_per_um:.4f} ohm/um, met4 strap {strap4_ohm_per_um:.5f} ohm/um, "
        f"met5 strap {strap5_ohm_per_um:.5f} ohm/um, met1-to-met4 stack {stack_ohm:.3f} ohm")
    say(f"  grid cuts per via: {cuts}; rail {rail_width} um, met4 strap {strap4_width} um, "
        f"met5 strap {strap5_width} um at {strap5_pitch} um a net, rows {row_height} um")

    # Power and supply
    report_path = f"{signoff}/report.json"
    with open(report_path) as stream:
        try:
            figures = json.load(stream)["figures"]
            power_mw, macro_mw = float(figures["power_mw"]), float(figures["macro_power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            raise ModelError(f"{report_path}: cannot read power_mw and macro_power_mw ({error})") from None
    logs = {}
    for net in ("VDD", "VSS"):
        with open(f"{signoff}/ir/{net}.log") as stream:
            logs[net] = stream.read()
    volts_match = re.search(r"Supply voltage\s*:\s*(\S+)", logs["VDD"])
    if not volts_match:
        raise ModelError(f"{signoff}/ir/VDD.log: no supply voltage")
    volts = number(volts_match.group(1), f"{signoff}/ir/VDD.log")
    if volts <= 0:
        raise ModelError(f"{signoff}/ir/VDD.log: supply voltage {volts}")
    logic_mw = power_mw - macro_mw
    logic_a = logic_mw * 1e-3 / volts
    total_a = power_mw * 1e-3 / volts
    say("\n# power")
    say(f"  supply in the IR analysis {volts} V")
    say(f"  total {power_mw:.3f} mW, macros {macro_mw:.3f} mW, logic {logic_mw:.3f} mW")
    say(f"  logic current {logic_a * 1e3:.3f} mA, total current {total_a * 1e3:.3f} mA")

    # Layout
    sizes = read_lef_sizes(cell_lef)
    for name in sorted(os.listdir(sram_lef)):
        if name.endswith(".lef"):
            sizes.update(read_lef_sizes(f"{sram_lef}/{name}"))
    for master in set(c[0] for c in design["components"].values()):
        if master not in sizes:
            raise ModelError(f"no LEF size for {master} (kit {pdk})")
    die = design["die"]
    if len(design["blockages"]) > 1:
        raise ModelError(f"{args.def_path}: more than one placement blockage")
    notch = design["blockages"][0] if design["blockages"] else None
    l_area = (die[2] - die[0]) * (die[3] - die[1])
    if notch:
        l_area -= (notch[2] - notch[0]) * (notch[3] - notch[1])
    rows_area = sum((r[2] - r[0]) * row_height for r in design["rows"])
    macros = {name: c for name, c in design["components"].items() if c[0].startswith("sky130_sram")}
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    halo_area = 0.0
    for master, x, y, orient in macros.values():
        width, height = sizes[master]
        x0, y0 = max(x - args.halo, die[0]), max(y - args.halo, die[1])
        x1, y1 = min(x + width + args.halo, die[2]), min(y + height + args.halo, die[3])
        halo_area += (x1 - x0) * (y1 - y0) - width * height
    say("\n# areas (um2)")
    say(f"  L {l_area:.0f}, macros {macro_area:.0f} ({len(macros)}), halos {halo_area:.0f}, "
        f"rows {rows_area:.0f} ({len(design['rows'])} rows), rest {l_area - macro_area - halo_area - rows_area:.0f}")
    say(f"  L minus macros and halos {l_area - macro_area - halo_area:.0f}")

    def rows_area_in(box):
        area = 0.0
        for x0, y, x1, orient, site in design["rows"]:
            if y >= box[1] and y + row_height <= box[3] + 1e-6:
                area += max(0.0, min(x1, box[2]) - max(x0, box[0])) * row_height
        return area

    # Cell loads on their VDD and VSS rails
    power = {}
    power_path = f"{signoff}/power/instances.tsv"
    with open(power_path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            raise ModelError(f"{power_path}:1: no instance and total_w columns")
        for line_number, row in enumerate(reader, 2):
            if row["total_w"] is None:
                raise ModelError(f"{power_path}:{line_number}: line cut short")
            power[row["instance"]] = number(row["total_w"], f"{power_path}:{line_number}")
    cells = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("sky130_sram"):
            continue
        width, height = sizes[master]
        if name not in power:
            raise ModelError(f"{power_path}: no power for {name}")
        flipped = orient in ("FS", "S")
        vdd_y = y if flipped else y + height
        vss_y = y + height if flipped else y
        cells.append((x + width / 2, y + height / 2, width * height, power[name] / volts, vdd_y, vss_y, name))
    if not cells:
        raise ModelError(f"{args.def_path}: no standard cells")
    cell_x = np.array([c[0] for c in cells])
    cell_y = np.array([c[1] for c in cells])
    cell_area = np.array([c[2] for c in cells])
    cell_amps = np.array([c[3] for c in cells])
    logic = np.array([not re.search(r"__(fill|decap)", design["components"][c[6]][0]) for c in cells])
    say(f"\n# cells: {len(cells)} standard cells, {cell_amps.sum() * 1e3:.3f} mA in instances.tsv (logic)")

    j_rows = logic_a / rows_area
    say(f"  rows' mean density {j_rows:.3e} A/um2 (old model's L mean {OLD_MODEL_DENSITY})")
    say(f"  L mean of the whole power {total_a / l_area:.3e} A/um2")
    say(f"  placed cell area {cell_area.sum():.0f} um2 with fill and decap, {100 * cell_area[logic].sum() / rows_area:.1f}% "
        f"of rows without")
    order = np.argsort(cell_amps)[::-1]
    say("  largest cells: " + ", ".join(f"{cells[k][6]} {cell_amps[k] * 1e6:.1f} uA at ({cell_x[k]:.1f}, {cells[k][4]:.2f})"
                                         for k in order[:6]))

    def cells_in(box):
        return (cell_x > box[0]) & (cell_x < box[2]) & (cell_y > box[1]) & (cell_y < box[3])

    density = {}
    for label, box in areas.items():
        mask = cells_in(box)
        area = rows_area_in(box)
        if area <= 0 or not mask.any():
            raise ModelError(f"--area {label}: no rows or no cells in {box}")
        amps = cell_amps[mask].sum()
        density[label] = amps / area
        say(f"  {label}: rows {area:.0f} um2, {mask.sum()} cells, {amps * 1e3:.3f} mA, "
            f"J {amps / area:.3e} A/um2 ({amps / area / j_rows:.2f} x rows' mean), "
            f"cells {100 * cell_area[mask & logic].sum() / area:.1f}% of rows; largest cell "
            f"{cell_amps[mask].max() * 1e6:.1f} uA")

    # Rails, FOLLOWPIN pieces merged at each y
    def rails_of(net):
        by_y = defaultdict(list)
        for y, x0, x1, width in design["rails"][net]:
            by_y[round(y, 3)].append((x0, x1))
        rails = []
        for y, pieces in sorted(by_y.items()):
            pieces.sort()
            start, end = pieces[0]
            for x0, x1 in pieces[1:]:
                if x0 <= end + 0.01:
                    end = max(end, x1)
                else:
                    rails.append((y, start, end))
                    start, end = x0, x1
            rails.append((y, start, end))
        return rails

    def solve_wire(x0, x1, load_x, load_amps, feeds, ohm_per_um=rail_ohm_per_um, step=site_width):
        """Drop along one wire fed at ideal points: bin x, drop, feed currents and the largest wire current."""
        bins = int(np.ceil((x1 - x0) / step)) + 1
        q = np.zeros(bins)
        np.add.at(q, np.clip(((load_x - x0) / step).astype(int), 0, bins - 1), load_amps)
        feed_bins = sorted(set(int(round((f - x0) / step)) for f in feeds if x0 - 1 <= f <= x1 + 1))
        feed_bins = [min(max(b, 0), bins - 1) for b in feed_bins]
        if not feed_bins:
            return None
        drop = np.zeros(bins)
        feed_amps = {}
        biggest = 0.0

        # dangling ends
        first, last = feed_bins[0], feed_bins[-1]
        if first > 0:
            flow = np.cumsum(q[:first])
            drop[:first] = ohm_per_um * step * np.cumsum(flow[::-1])[::-1]
            feed_amps[first] = feed_amps.get(first, 0.0) + flow[-1]
            biggest = max(biggest, flow.max())
        if last < bins - 1:
            flow = np.cumsum(q[last + 1:][::-1])[::-1]
            drop[last + 1:] = ohm_per_um * step * np.cumsum(flow)
            feed_amps[last] = feed_amps.get(last, 0.0) + flow[0]
            biggest = max(biggest, flow.max())

        # spans between feeds
        for b in feed_bins:
            feed_amps[b] = feed_amps.get(b, 0.0) + q[b]
        for a, b in zip(feed_bins, feed_bins[1:]):
            if b - a < 2:
                continue
            inner = q[a + 1:b]
            position = np.arange(a + 1, b)
            from_a = (inner * (b - position)).sum() / (b - a)
            flow = from_a - np.concatenate(([0.0], np.cumsum(inner)))
            drop[a + 1:b] = ohm_per_um * step * np.cumsum(flow[:-1])
            feed_amps[a] += from_a
            feed_amps[b] += inner.sum() - from_a
            biggest = max(biggest, np.abs(flow).max())
        xs = x0 + step * np.arange(bins)
        return xs, drop, {x0 + step * b: amps for b, amps in feed_amps.items()}, biggest

    def stacks_by_y(stacks):
        table = defaultdict(list)
        for x, y in stacks:
            table[round(y, 3)].append(x)
        return table

    strap_x = {net: sorted(set(s[0] for s in design["straps"][net])) for net in ("VDD", "VSS")}
    strap_pitch = float(np.bincount(np.round(np.diff(strap_x["VDD"]) * 100).astype(int)).argmax()) / 100

    def feeding_straps(net, box):
        """The net's straps over the box and the nearest one on each side."""
        straps = strap_x[net]
        west = [x for x in straps if x <= box[0]]
        east = [x for x in straps if x >= box[2]]
        return west[-1:] + [x for x in straps if box[0] < x < box[2]] + east[:1]

    # Candidates' stacks from their grid DEFs
    candidates = {release: {net: design["stacks"][net] for net in ("VDD", "VSS")}}
    say("\n# via stacks")
    for name, path in candidate_paths.items():
        if name in candidates:
            raise ModelError(f"--candidate {name}: name given twice")
        drawn = read_def(path, want_components=False)
        if drawn["die"] != die:
            raise ModelError(f"{path}: die {drawn['die']} differs from {args.def_path}'s {die}")
        candidates[name] = {net: drawn["stacks"][net] for net in ("VDD", "VSS")}
    for name, stacks in candidates.items():
        source = args.def_path if name == release else candidate_paths[name]
        for net in ("VDD", "VSS"):
            fed = []
            for area in watched:
                box = areas[area]
                xs = sorted(set(x for x, y in stacks[net] if box[1] < y < box[3]
                                and any(abs(x - s) < 0.01 for s in feeding_straps(net, box))))
                fed.append(f"{area} rows fed at x {xs}")
            say(f"  {name} {net}: {len(stacks[net])} stacks ({source}); " + "; ".join(fed))
    say("\n# stacks per candidate: " + ", ".join(
        f"{name} {len(c['VDD'])}+{len(c['VSS'])}" for name, c in candidates.items()))

    # Sign-off's per pin voltages
    pin_drop = {"VDD": {}, "VSS": {}}
    for net, pin in (("VDD", "VPWR"), ("VSS", "VGND")):
        path = f"{signoff}/ir/{net}.voltage.csv"
        with open(path) as stream:
            reader = csv.reader(stream)
            check_header(next(reader, None), ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"], path)
            for line_number, row in enumerate(reader, 2):
                if len(row) != 6:
                    raise ModelError(f"{path}:{line_number}: expected 6 fields, found {len(row)}")
                if row[1] != pin:
                    continue
                value = number(row[5], f"{path}:{line_number}")
                # The analysis writes bus names escaped (lane\[0\]), the DEF reader unescapes them
                pin_drop[net][row[0].replace("\\", "")] = volts - value if net == "VDD" else value
        absent = [c[6] for c in cells if c[6] not in pin_drop[net]]
        if absent:
            raise ModelError(f"{path}: no {pin} voltage for {len(absent)} standard cells ({absent[0]}, ...)")
    say(f"\n# sign-off worst pin drop: VDD {max(pin_drop['VDD'].values()) * 1e3:.3f} mV, "
        f"VSS {max(pin_drop['VSS'].values()) * 1e3:.3f} mV")
    for net in pin_drop:
        name = max(pin_drop[net], key=pin_drop[net].get)
        say(f"  {net} worst at {name} {design['components'].get(name)}")
    for label, box in areas.items():
        for net in pin_drop:
            values = [pin_drop[net][c[6]] for c in cells if inside(c[0], c[1], box)]
            say(f"  {label} {net}: sign-off drop {min(values) * 1e3:.3f} to {max(values) * 1e3:.3f} mV")

    # Rail solve for every candidate
    loads = {}
    for net, index in (("VDD", 4), ("VSS", 5)):
        loads[net] = defaultdict(list)
        for c in cells:
            loads[net][round(c[index], 3)].append((c[0], c[3], c[6]))
    rails = {net: rails_of(net) for net in ("VDD", "VSS")}

    def solve_candidate(stacks, net):
        feeds = stacks_by_y(stacks)
        result = []
        for y, x0, x1 in rails[net]:
            here = [load for load in loads[net].get(y, []) if x0 - 1 <= load[0] <= x1 + 1]
            solved = solve_wire(x0, x1, np.array([load[0] for load in here]),
                                np.array([load[1] for load in here]), feeds.get(y, []))
            if solved is not None:
                result.append((y, x0, x1, here, solved))
        if not result:
            raise ModelError(f"no {net} rail has a stack")
        return result

    solutions = {name: {net: solve_candidate(stacks[net], net) for net in ("VDD", "VSS")}
                 for name, stacks in candidates.items()}

    def columns_of(xs, box):
        return (xs > box[0] - AREA_MARGIN) & (xs < box[2] + AREA_MARGIN)

    say("\n# rail solve with placed cell currents (ideal straps)")
    worst_point = {}
    for name in solutions:
        for net in ("VDD", "VSS"):
            worst_box, worst_all, rail_amps, stack_amps = 0.0, 0.0, 0.0, 0.0
            where = None
            for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[name][net]:
                worst_all = max(worst_all, drop.max())
                rail_amps = max(rail_amps, biggest)
                stack_amps = max(stack_amps, max(feed_amps.values()))
                for area in watched:
                    box = areas[area]
                    mask = columns_of(xs, box)
                    if not (box[1] < y < box[3]) or not mask.any():
                        continue
                    peak = drop[mask].max()
                    if peak > worst_point.get((name, net, area), (-1.0,))[0]:
                        worst_point[(name, net, area)] = (peak, y, xs[mask][np.argmax(drop[mask])])
                    if peak > worst_box:
                        worst_box = peak
                        where = (y, xs[mask][np.argmax(drop[mask])])
            boxes = f", in the boxes {worst_box * 1e3:.3f} mV at {where}" if watched else ""
            say(f"  {name} {net}: worst rail drop {worst_all * 1e3:.3f} mV{boxes}, "
                f"largest rail current {rail_amps * 1e6:.2f} uA, largest stack {stack_amps * 1e6:.2f} uA")

    # Candidates' new feed spans in each watched area
    def pairs_in(stacks, box):
        """Neighbouring feeds (y, a, b) on the area's rails, where a to b crosses the area."""
        pairs = set()
        for y, xs in stacks_by_y(stacks).items():
            if box[1] < y < box[3]:
                xs = sorted(xs)
                pairs.update((y, a, b) for a, b in zip(xs, xs[1:]) if a < box[2] and b > box[0])
        return pairs

    changed = {}
    for name, stacks in candidates.items():
        if name == release:
            continue
        for area in watched:
            box = areas[area]
            gaps, shares = [], []
            for net in ("VDD", "VSS"):
                new = pairs_in(stacks[net], box) - pairs_in(candidates[release][net], box)
                rails_here = stacks_by_y(stacks[net])
                for y, a, b in new:
                    gaps.append(round(b - a, 2))
                    xs = sorted(rails_here[y])
                    for feed in (a, b):
                        index = xs.index(feed)
                        left = xs[index] - xs[index - 1] if index > 0 else 0.0
                        right = xs[index + 1] - xs[index] if index + 1 < len(xs) else 0.0
                        shares.append(((left + right) / 2, (round(left, 2), round(right, 2))))
            if gaps:
                changed[(name, area)] = (max(gaps), max(shares))

    # Uniform hand model
    def rail_drop(i_per_um, span):
        return i_per_um * rail_ohm_per_um * span ** 2 / 8

    say("\n# uniform hand model")
    spans = {f"{strap_pitch:g} (every strap)": strap_pitch}
    for value in sorted(set(longest for longest, share in changed.values())):
        names = "/".join(dict.fromkeys(name for (name, area), (longest, share) in changed.items() if longest == value))
        spans[f"{names} {value:g}"] = value
    uniform_areas = list(dict.fromkeys(area for pair in watched.items() for area in pair[::-1]))
    for label, j in [(f"old model (L mean, {OLD_MODEL_HEIGHT} um)", OLD_MODEL_DENSITY), ("rows' mean", j_rows)] + \
            [(area, density[area]) for area in uniform_areas]:
        height = OLD_MODEL_HEIGHT if label.startswith("old") else 2 * row_height
        i = j * height
        parts = ", ".join(f"{span}: {rail_drop(i, value) * 1e3:.3f} mV" for span, value in spans.items())
        say(f"  {label}: J {j:.3e}, i {i:.3e} A/um; rail drop {parts}")
        for span, value in spans.items():
            say(f"    stack at {span} spacing {i * value * 1e6:.2f} uA, rail end current {i * value / 2 * 1e6:.2f} uA "
                f"({i * value / 2 / rail_width * 1e3:.4f} mA/um)")
    met4_cases = [("old", OLD_MODEL_DENSITY, strap_pitch), ("rows' mean", j_rows, strap_pitch)]
    for area, density_area in watched.items():
        met4_cases.append((area, density[density_area], strap_pitch))
    for (name, area), (longest, (share, (left, right))) in changed.items():
        i_area = density[watched[area]] * 2 * row_height
        say(f"  {name} {area} largest strap share ({left:g} + {right:g}) / 2 = {share:g} um, "
            f"stack {i_area * share * 1e6:.2f} uA at {watched[area]} J")
        met4_cases.append((f"{name} {area}", density[watched[area]], share))
    for label, j, width in met4_cases:
        via4 = j * width * strap5_pitch
        i4 = j * width
        say(f"  met4 {label}: i {i4:.3e} A/um of strap, via4 {via4 * 1e6:.1f} uA, strap next to via {via4 / 2 * 1e6:.1f} uA "
            f"({via4 / 2 / strap4_width * 1e3:.4f} mA/um), drop {i4 * strap4_ohm_per_um * strap5_pitch ** 2 / 8 * 1e3:.4f} mV")
    long_arm = largest((s[2] - s[1] for s in design["met5"]["VDD"]), "met5 straps")
    west_arm = notch[0] - die[0] if notch else None
    for label, j in (("old", OLD_MODEL_DENSITY), (f"{release} ({power_mw:.2f} mW)", total_a / l_area)):
        i5 = j * strap5_pitch
        long = i5 * strap5_ohm_per_um * long_arm ** 2 / 8
        if west_arm:
            west = i5 * strap5_ohm_per_um * west_arm ** 2 / 2
            say(f"  met5 {label}: J {j:.3e}, i {i5:.3e} A/um, west arm one end {west * 1e3:.2f} mV, long arm both ends "
                f"{long * 1e3:.2f} mV, end current west {i5 * west_arm * 1e3:.3f} mA, long {i5 * long_arm / 2 * 1e3:.3f} mA")
        else:
            say(f"  met5 {label}: J {j:.3e}, i {i5:.3e} A/um, both ends {long * 1e3:.2f} mV, "
                f"end current {i5 * long_arm / 2 * 1e3:.3f} mA")

    # Sign-off's resistor currents
    say("\n# sign-off resistor currents")
    signoff_largest = {}
    for net in ("VDD", "VSS"):
        path = f"{signoff}/ir/{net}.current.csv"
        count = re.search(r"Number of resistors\s*:\s*(\d+)", logs[net])
        if not count:
            raise ModelError(f"{signoff}/ir/{net}.log: no resistor count")
        rows = []
        with open(path) as stream:
            reader = csv.reader(stream)
            check_header(next(reader, None), ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                              "Node1 X location", "Node1 Y location", "Current"], path)
            for line_number, r in enumerate(reader, 2):
                where = f"{path}:{line_number}"
                if len(r) != 7:
                    raise ModelError(f"{where}: expected 7 fields, found {len(r)}")
                rows.append((r[0], number(r[1], where), number(r[2], where), r[3], number(r[4], where),
                             number(r[5], where), abs(number(r[6], where))))
        if len(rows) != int(count.group(1)):
            raise ModelError(f"{path}: {len(rows)} resistors, its log has {count.group(1)} (cut short?)")
        kinds = defaultdict(list)
        for r in rows:
            kinds[f"{r[0]}-{r[3]}"].append(r)

        def top_of(group, what):
            if not group:
                raise ModelError(f"{path}: no {what} resistors")
            return max(group, key=lambda r: r[6])

        for kind in ("met1-met1", "met1-met2", "met2-met3", "met3-met4", "met4-met4", "met4-met5", "met5-met5"):
            top = top_of(kinds[kind], kind)
            say(f"  {net} {kind}: {len(kinds[kind])} resistors, largest {top[6] * 1e6:.2f} uA at {top[:6]}")
        core4 = [r for r in kinds["met4-met4"] if round(r[1], 2) in strap_x[net]]
        macro4 = [r for r in kinds["met4-met4"] if round(r[1], 2) not in strap_x[net]]
        core45 = [r for r in kinds["met4-met5"] if round(r[1], 2) in strap_x[net]]
        macro45 = [r for r in kinds["met4-met5"] if round(r[1], 2) not in strap_x[net]]
        top = top_of(core4, "met4 core strap")
        say(f"  {net} met4 core straps: largest {top[6] * 1e6:.2f} uA at {top[:6]}")
        top = top_of(macro4, "met4 macro strip")
        say(f"  {net} met4 macro strips: largest {top[6] * 1e6:.2f} uA at {top[:6]}")
        top = top_of(core45, "met4-met5 core strap")
        say(f"  {net} met4-met5 at core straps: largest {top[6] * 1e6:.2f} uA at {top[:6]}")
        signoff_largest[net] = {kind: top_of(kinds[kind], kind)[6] for kind in kinds}
        signoff_largest[net].update({"core4": top_of(core4, "")[6], "macro4": top_of(macro4, "")[6],
                                     "core45": top_of(core45, "")[6], "macro45": top_of(macro45, "via4 macro")[6]})

        for area in watched:
            box = areas[area]
            straps = feeding_straps(net, box)
            inbox = [r for r in kinds["met1-met1"] if inside((r[1] + r[4]) / 2, r[2], box)]
            top = top_of(inbox, f"met1 in {area}")
            say(f"  {net} met1 in {area}: largest {top[6] * 1e6:.2f} uA at {top[:6]}")

            # stacks at the straps that feed the area
            for kind in ("met1-met2", "met3-met4"):
                per_strap = defaultdict(list)
                for r in kinds[kind]:
                    if box[1] < r[5] < box[3] and any(abs(r[4] - s) < 0.01 for s in straps):
                        per_strap[r[4]].append(r[6])
                if kind == "met1-met2":
                    for x in sorted(per_strap):
                        values = per_strap[x]
                        say(f"  {net} stacks at x {x}: {len(values)}, mean {np.mean(values) * 1e6:.2f} uA, "
                            f"largest {max(values) * 1e6:.2f} uA, sum {sum(values) * 1e3:.3f} mA")
                else:
                    say(f"  {net} met3-met4 stack sums at {area} straps: " + ", ".join(
                        f"{x}: {sum(v) * 1e3:.3f} mA" for x, v in sorted(per_strap.items())))

            # model's stack currents at the same straps
            model = defaultdict(list)
            for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[release][net]:
                if box[1] < y < box[3]:
                    for x, amps in feed_amps.items():
                        if any(abs(x - s) < site_width for s in straps):
                            model[round(x, 2)].append(amps)
            say(f"  {net} model stack currents ({release} solve): " + ", ".join(
                f"{x}: mean {np.mean(v) * 1e6:.2f} max {max(v) * 1e6:.2f} uA" for x, v in sorted(model.items())))
        big = top_of(kinds["met1-met1"], "met1")
        say(f"  {net} largest met1 overall {big[6] * 1e6:.2f} uA = {big[6] / rail_width * 1e3:.4f} mA/um")

    # Candidate worst drop: strap level from sign-off plus the rail, stack and met4 parts
    def strap_level(net):
        """Sign-off pin drop less the release's rail drop, per cell."""
        level = {}
        for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[release][net]:
            for x, amps, name in here:
                level[name] = (x, y, pin_drop[net][name] - drop[min(int((x - x0) / site_width), len(drop) - 1)])
        return level

    if watched:
        say("\n# candidate worst drop (sign-off strap level at the feeds + extra stack drop + rail drop)")
    worst_of = {}
    for net in ("VDD", "VSS"):
        by_rail = defaultdict(list)
        for x, y, value in strap_level(net).values():
            by_rail[y].append((x, value))
        base_feeds = {y: feed_amps for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[release][net]}
        for name in solutions:
            for area in watched:
                box = areas[area]
                worst, where, parts = 0.0, None, None
                rail_drops = []
                for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[name][net]:
                    if not (box[1] < y < box[3]) or y not in by_rail:
                        continue
                    points = np.array(by_rail[y])
                    feeds = np.array(sorted(feed_amps))
                    columns = np.nonzero(columns_of(xs, box))[0]
                    if not len(columns):
                        continue
                    rail_drops.append(drop[columns].max())

                    def near(f):
                        close = points[np.abs(points[:, 0] - f) < NEAR_FEED]
                        return close[:, 1].max() if len(close) else points[:, 1].max()

                    for index in columns[::2]:
                        x = xs[index]
                        left = feeds[feeds <= x].max() if (feeds <= x).any() else feeds[0]
                        right = feeds[feeds >= x].min() if (feeds >= x).any() else feeds[-1]
                        extra = max((feed_amps[f] - base_feeds[y].get(f, 0.0)) * stack_ohm for f in (left, right))
                        level_here = max(near(left), near(right))
                        total = level_here + extra + drop[index]
                        if total > worst:
                            worst, where, parts = total, (y, round(x, 1), round(left, 2), round(right, 2)), \
                                (level_here, extra, drop[index])
                if parts is None:
                    raise ModelError(f"{name} {net}: no rail with cells in {area}")
                worst_of[(name, net, area)] = (worst, parts)
                say(f"  {name} {net} {area}: worst {worst * 1e3:.3f} mV at (y, x, feeds) {where}, strap level "
                    f"{parts[0] * 1e3:.3f}, extra stack {parts[1] * 1e3:.3f}, rail {parts[2] * 1e3:.3f} mV; rail drops over "
                    f"{len(rail_drops)} rails median {np.median(rail_drops) * 1e3:.3f}, largest {max(rail_drops) * 1e3:.3f} mV")

    # met4 at the straps that take the rails' current: the areas' outer feeding straps, and the release's largest stack
    outer = {net: [] for net in ("VDD", "VSS")}
    for net in outer:
        for area in watched:
            straps = feeding_straps(net, areas[area])
            outer[net] += [x for x in (straps[0], straps[-1]) if x not in outer[net]]
    heaviest = {}
    for net in ("VDD", "VSS"):
        amps, x = max((a, x) for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[release][net]
                      for x, a in feed_amps.items())
        heaviest[net] = min(strap_x[net], key=lambda s: abs(s - x))
    strap_cases = [(net, x) for net in ("VDD", "VSS") for x in outer[net]] + \
        [(net, heaviest[net]) for net in ("VDD", "VSS") if heaviest[net] not in outer[net]]
    say("\n# met4 at the straps feeding the areas' rails")
    strap_em = {}
    for name in candidates:
        for net, x_feed in strap_cases:
            ys, amps = [], []
            for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[name][net]:
                for x, a in feed_amps.items():
                    if abs(x - x_feed) < 0.3:
                        ys.append(y)
                        amps.append(a)
            if not ys:
                continue
            vias = sorted(v[1] for v in design["via4"][net] if abs(v[0] - x_feed) < 0.3)
            strap = [s for s in design["straps"][net] if abs(s[0] - x_feed) < 0.3]
            y0, y1 = min(s[1] for s in strap), max(s[2] for s in strap)
            solved = solve_wire(y0, y1, np.array(ys), np.array(amps), vias, ohm_per_um=strap4_ohm_per_um, step=0.5)
            if solved is None:
                raise ModelError(f"{args.def_path}: {net} strap at x {x_feed} has no via4")
            ys_grid, drop, via_amps, biggest = solved
            mask = np.zeros(len(ys_grid), bool)
            for area in watched:
                mask |= (ys_grid > areas[area][1]) & (ys_grid < areas[area][3])
            in_boxes = f", met4 drop in the boxes {drop[mask].max() * 1e3:.4f} mV" if mask.any() else ""
            previous = strap_em.get(name, (0.0, 0.0))
            strap_em[name] = (max(previous[0], biggest), max(previous[1], max(via_amps.values())))
            say(f"  {name} {net} strap {x_feed}: stacks {len(ys)}, largest stack {max(amps) * 1e6:.1f} uA, "
                f"largest via4 {max(via_amps.values()) * 1e6:.1f} uA, largest strap current {biggest * 1e6:.1f} uA "
                f"({biggest / strap4_width * 1e3:.4f} mA/um){in_boxes}")

    # Hand rail drop at the solve's worst span, and at the span of the area's largest cell
    def hand_rail(on_span, a, b, j, at):
        i = j * 2 * row_height
        uniform = i * rail_ohm_per_um * (at - a) * (b - at) / 2
        points = sum(amps * rail_ohm_per_um * (min(at, x) - a) * (b - max(at, x)) / (b - a) for x, amps in on_span)
        return uniform, points

    def span_around(stacks, y, x):
        xs = sorted(stacks_by_y(stacks).get(y, []))
        west = [f for f in xs if f <= x]
        east = [f for f in xs if f >= x]
        return (west[-1], east[0]) if west and east else None

    if watched:
        say("\n# hand rail drop: uniform part i R L^2 / 8 plus point loads I R (x - a)(b - x) / L")
    for name in candidates:
        for area, density_area in watched.items():
            if name != release and (name, area) not in changed:
                continue
            box = areas[area]
            for net, index in (("VDD", 4), ("VSS", 5)):
                cases = []
                if (name, net, area) in worst_point:
                    peak, y, x = worst_point[(name, net, area)]
                    cases.append(("solve's worst", y, x))
                if name == release:
                    mask = cells_in(box)
                    k = np.flatnonzero(mask)[np.argmax(cell_amps[mask])]
                    cases.append(("largest cell", round(cells[k][index], 3), cell_x[k]))
                done = set()
                for reason, y, x in cases:
                    span = span_around(candidates[name][net], y, x)
                    if span is None or (y, span) in done:
                        continue
                    done.add((y, span))
                    a, b = span
                    on_rail = [(c[0], c[3]) for c in cells if abs(c[index] - y) < 0.01 and a < c[0] < b]
                    big = sorted(on_rail, key=lambda t: -t[1])[:3]
                    best = None
                    for at in [x for x, amps in big] + [(a + b) / 2]:
                        uniform, points = hand_rail(big, a, b, density[density_area], at)
                        if best is None or uniform + points > best[0] + best[1]:
                            best = (uniform, points, at)
                    say(f"  {name} {area} {net} rail {y} fed at {a} and {b} ({reason}): cells on the span "
                        f"{sum(t[1] for t in on_rail) * 1e6:.1f} uA, largest "
                        f"{', '.join(f'{amps * 1e6:.1f} uA at {x:.1f}' for x, amps in big)}; at x {best[2]:.1f} uniform "
                        f"{best[0] * 1e3:.3f} + points {best[1] * 1e3:.3f} = {(best[0] + best[1]) * 1e3:.3f} mV")

    # Placement bound: the area's two largest cells at the middle of its longest span
    if changed:
        say("\n# bound with the largest cells at mid-span (I R L / 4 each), strap level and stack from the worst net")
    for (name, area), (longest, share) in changed.items():
        box = areas[area]
        net = max(("VDD", "VSS"), key=lambda n: worst_of[(name, n, area)][0])
        parts = worst_of[(name, net, area)][1]
        level = parts[0] + parts[1]
        biggest = np.sort(cell_amps[cells_in(box)])[::-1][:2]
        uniform = rail_drop(density[watched[area]] * 2 * row_height, longest)
        points = biggest.sum() * rail_ohm_per_um * longest / 4
        say(f"  {name} {area} ({net}, span {longest:g} um): two largest cells {biggest[0] * 1e6:.1f} and "
            f"{biggest[-1] * 1e6:.1f} uA, uniform {uniform * 1e3:.3f} + points {points * 1e3:.3f} mV; with strap level "
            f"and stack {level * 1e3:.2f} mV: {(uniform + points + level) * 1e3:.2f} mV")

    # Largest stack by area
    say("\n# largest stack by area (solve)")
    solve_em = {}
    for name in solutions:
        for net in ("VDD", "VSS"):
            best = {}
            for y, x0, x1, here, (xs, drop, feed_amps, biggest) in solutions[name][net]:
                for x, amps in feed_amps.items():
                    for label, box in [("anywhere", None)] + [(area, areas[area]) for area in watched]:
                        near_box = box is None or (box[1] < y < box[3] and box[0] - AREA_MARGIN < x < box[2] + AREA_MARGIN)
                        if near_box and amps > best.get(label, (0,))[0]:
                            best[label] = (amps, round(x, 2), y)
                rail = max(solve_em.get(name, (0.0, 0.0))[0], biggest)
                solve_em[name] = (rail, max(solve_em.get(name, (0.0, 0.0))[1], max(feed_amps.values())))
            say(f"  {name} {net}: " + ", ".join(f"{label} {v[0] * 1e6:.1f} uA at ({v[1]}, {v[2]})"
                                                 for label, v in best.items()))

    # Electromigration against the kit's average current limits
    say(f"\n# electromigration (kit techlef DCCURRENTDENSITY AVERAGE, {tech['met1']['jdc_note']}; "
        f"cut layers read per via, as the techlef's comment gives)")
    macro_widths = sorted(set(design["vias"][v[2]]["bottom_width"] for net in ("VDD", "VSS") for v in design["via4"][net]
                              if round(v[0], 2) not in strap_x[net]))
    if not macro_widths:
        raise ModelError(f"{args.def_path}: no via4 on a macro strip")
    worst_signoff = {key: max(signoff_largest["VDD"][key], signoff_largest["VSS"][key])
                     for key in ("met1-met1", "met1-met2", "core4", "macro4", "core45", "macro45", "met5-met5")}
    i_rows = j_rows * 2 * row_height
    hand_stack = i_rows * strap_pitch
    hand_via4 = j_rows * strap_pitch * strap5_pitch
    west_end = total_a / l_area * strap5_pitch * (west_arm or long_arm / 2)
    elements = (
        ("met1 rail", f"{rail_width:g} um", tech["met1"]["jdc_ma"] * rail_width, 1, hand_stack / 2,
         worst_signoff["met1-met1"], 0),
        ("via, stack", f"{cuts['via']} cuts", tech["via"]["jdc_ma"], cuts["via"], hand_stack,
         worst_signoff["met1-met2"], 1),
        ("via2 and via3, stack", f"{cuts['via2']} cuts", min(tech["via2"]["jdc_ma"], tech["via3"]["jdc_ma"]),
         min(cuts["via2"], cuts["via3"]), hand_stack, worst_signoff["met1-met2"], 1),
        ("met4 core strap", f"{strap4_width:g} um", tech["met4"]["jdc_ma"] * strap4_width, 1, hand_via4 / 2,
         worst_signoff["core4"], 2),
        ("met4 macro strip", f"{macro_widths[0]:g} um", tech["met4"]["jdc_ma"] * macro_widths[0], 1, None,
         worst_signoff["macro4"], None),
        ("via4 at a core strap", f"{cuts['via4']} cuts", tech["via4"]["jdc_ma"], cuts["via4"], hand_via4,
         worst_signoff["core45"], 3),
        ("via4 at a macro strip", f"{cuts['via4']} cuts", tech["via4"]["jdc_ma"], cuts["via4"], None,
         worst_signoff["macro45"], None),
        ("met5 strap", f"{strap5_width:g} um", tech["met5"]["jdc_ma"] * strap5_width, 1, west_end,
         worst_signoff["met5-met5"], None),
    )
    say("  element | limit (mA, per cut for vias) | hand (per cut) | sign-off largest (per cut) | share of limit | "
        "solve largest by candidate (share)")
    for label, size, limit_ma, count, hand, measured, solve_index in elements:
        hand_text = f"{hand / count * 1e6:.1f} uA" if hand is not None else "-"
        share = measured / count / (limit_ma * 1e-3)
        solved = "-"
        if solve_index is not None:
            values = []
            for name in candidates:
                figure = (solve_em[name][0], solve_em[name][1], strap_em.get(name, (None, None))[0],
                          strap_em.get(name, (None, None))[1])[solve_index]
                if figure is not None:
                    values.append(f"{name} {figure / count * 1e6:.1f} uA ({100 * figure / count / (limit_ma * 1e-3):.1f}%)")
            solved = ", ".join(values)
        say(f"  {label}, {size} | {limit_ma:.3g} | {hand_text} | {measured / count * 1e6:.1f} uA | {100 * share:.1f}% | "
            f"{solved}")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError) as error:
        sys.exit(f"grid_model: {error}")
