#!/usr/bin/env python3
"""Map of the gcells over capacity against the met4 straps (ImageMagick's convert):

    overflow_map.py PICTURE.png PDN.def CONGESTION.rpt OUT.png [--boxes "X1 Y1 X2 Y2 ..."]

PICTURE is a layout picture of flow/picture.tcl (one pixel a micron, die in the middle). Each
gcell of the congestion report is filled red, the met4 straps from the grid's DEF are drawn
in blue, each density box in yellow and each area of straps without via stacks in light
blue. Prints how many gcells lie within one gcell of a met4 strap, and the share of the gcell
columns across the tile channel (x 0 to the die's width) that do.
"""

import argparse
import re
import subprocess
import sys

SHAPE = re.compile(r"met4 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")


def read_grid(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        sys.exit("overflow_map: no DIEAREA in " + path)
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = []
    for line in section.splitlines():
        shape = SHAPE.search(line)
        if shape:
            width, x, y1, _, y2 = (int(value) / 1000 for value in shape.groups())
            if width >= 1.0:
                straps.append((x, min(y1, y2), max(y1, y2)))
    return int(die.group(1)) / 1000, int(die.group(2)) / 1000, straps


def read_report(path):
    gcells = []
    for line in open(path):
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if box:
            gcells.append(tuple(float(value) for value in box.groups()))
    if not gcells:
        sys.exit("overflow_map: no gcell in " + path)
    return gcells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("grid_def")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--boxes", default="", help="density boxes, x1 y1 x2 y2 um each")
    parser.add_argument("--unfed", default="", help="areas of straps without via stacks, x1 y1 x2 y2 um each")
    parser.add_argument("--width", default="1200")
    args = parser.parse_args()
    die_w, die_h, straps = read_grid(args.grid_def)
    gcells = read_report(args.report)
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    pic_w, pic_h = map(int, size.stdout.split())
    margin_x, margin_y = (pic_w - die_w) / 2, (pic_h - die_h) / 2

    def pixel(x, y):
        return margin_x + x, margin_y + die_h - y

    draws = ["-fill", "none", "-stroke", "blue", "-strokewidth", "3"]
    for x, y1, y2 in straps:
        (px, py1), (_, py2) = pixel(x, y1), pixel(x, y2)
        draws += ["-draw", f"line {px:.0f},{py1:.0f} {px:.0f},{py2:.0f}"]
    for colour, boxes in (("yellow", args.boxes), ("deepskyblue", args.unfed)):
        values = [float(value) for value in boxes.split()]
        if len(values) % 4:
            sys.exit("overflow_map: a box needs four figures")
        draws += ["-stroke", colour, "-strokewidth", "4"]
        for index in range(0, len(values), 4):
            (px1, py1), (px2, py2) = pixel(values[index], values[index + 1]), pixel(values[index + 2], values[index + 3])
            draws += ["-draw", f"rectangle {px1:.0f},{py2:.0f} {px2:.0f},{py1:.0f}"]
    draws += ["-stroke", "red", "-fill", "red", "-strokewidth", "2"]
    near = 0
    for x1, y1, x2, y2 in gcells:
        (px1, py1), (px2, py2) = pixel(x1, y1), pixel(x2, y2)
        # Drawn three gcells wide so that one gcell shows at the reduced size
        draws += ["-draw", f"rectangle {px1 - 7:.0f},{py2 - 7:.0f} {px2 + 7:.0f},{py1 + 7:.0f}"]
        pitch, middle = x2 - x1, (y1 + y2) / 2
        if any(x1 - pitch <= x <= x2 + pitch and low <= middle <= high for x, low, high in straps):
            near += 1
    pitch = gcells[0][2] - gcells[0][0]
    columns = int(die_w // pitch)
    channel = [x for x, low, high in straps if low < 600 < high]
    close = sum(1 for column in range(columns)
                if any(column * pitch - pitch <= x <= (column + 1) * pitch + pitch for x in channel))
    subprocess.run(["convert", args.picture, *draws, "-resize", f"{args.width}x{args.width}", "-colors", "128",
                    args.out], check=True)
    print(f"overflow_map: {len(gcells)} gcells over capacity, {near} within one gcell of a met4 strap; "
          f"{close} of {columns} gcell columns at y = 600 um lie as close; {args.out}")


if __name__ == "__main__":
    main()
