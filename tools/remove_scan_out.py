#!/usr/bin/env python3
"""Copies a netlist with scan_out taken off the top's ports, as an inner wire, for eqcheck."""

import re
import sys

text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if "scan_out" in head or count != 1:
    sys.exit("remove_scan_out: scan_out could not be taken off " + sys.argv[1])
open(sys.argv[2], "w").write(head + sep + body)
