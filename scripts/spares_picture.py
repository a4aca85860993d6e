#!/usr/bin/env python3
"""The routed layout's picture with each spare group ringed (ImageMagick's convert):

    spares_picture.py FINAL.png SPARES.rpt DEF OUT.png [WIDTH]

The picture (flow/picture.tcl, one pixel a micron) has the die in its middle; each group of
spares.rpt is ringed at its centre, those at the register block in another colour.
"""

import re
import subprocess
import sys


def main():
    picture, report, def_file, out = sys.argv[1:5]
    width = sys.argv[5] if len(sys.argv) > 5 else "640"
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", open(def_file).read(), re.M)
    if not die:
        sys.exit("spares_picture: no DIEAREA")
    die_w, die_h = int(die.group(1)) / 1000, int(die.group(2)) / 1000
    size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True)
    pic_w, pic_h = map(int, size.stdout.split())
    margin_x, margin_y = (pic_w - die_w) / 2, (pic_h - die_h) / 2
    draws = []
    groups = 0
    for line in open(report):
        match = re.match(r"^(spare_g\d+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+\s+\d+\s+(.*?)\s{2,}", line)
        if not match:
            continue
        x, y = float(match.group(2)), float(match.group(3))
        px, py = margin_x + x, margin_y + (die_h - y)
        colour = "yellow" if "register" in match.group(4) else "cyan"
        draws += ["-stroke", colour, "-strokewidth", "8", "-fill", "none",
                  "-draw", f"circle {px:.0f},{py:.0f} {px + 28:.0f},{py:.0f}"]
        groups += 1
    if groups == 0:
        sys.exit("spares_picture: no group in " + report)
    subprocess.run(["convert", picture, *draws, "-resize", f"{width}x{width}", "-colors", "128", out], check=True)
    print(f"spares_picture: {groups} groups ringed in {out}")


if __name__ == "__main__":
    main()
