#!/usr/bin/env python3
"""ECO 2, metal only: the wires of the changed nets from the scratch route, taken into the
patched DEF, whose every other net keeps the start layout's wires (specification, section
ECO 2). Vias that the scratch route defined are added to the VIAS section.

    eco2_splice.py PATCHED.def SCRATCH.def CHANGED.txt OUT.def
"""

import re
import sys


def stop(message):
    print(f"eco2_splice: FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        stop(f"no {name} section")
    return match


def entries(body):
    """Entries of a DEF section: name -> text, in order."""
    out = {}
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", body, re.M | re.S):
        out[match.group(1)] = match.group(0)
    return out


def main():
    patched_path, scratch_path, changed_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read()
    scratch = open(scratch_path).read()
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    if not changed:
        stop("no changed nets")

    patched_nets = section(patched, "NETS")
    scratch_nets = entries(section(scratch, "NETS").group(2))
    ours = entries(patched_nets.group(2))
    replaced = 0
    body = patched_nets.group(2)
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in ours else name
        if key not in ours:
            stop(f"net {name} is not in the patched DEF")
        if key not in scratch_nets:
            stop(f"net {name} is not a net of the scratch route")
        new = scratch_nets[key]
        if "+ ROUTED" not in new:
            stop(f"net {name} has no wires in the scratch route")
        if "+ ROUTED" in ours[key]:
            stop(f"net {name} already has wires in the patched DEF")
        pins_ours = sorted(re.findall(r"\( (\S+ \S+) \)", ours[key].split("+")[0]))
        pins_new = sorted(re.findall(r"\( (\S+ \S+) \)", new.split("+")[0]))
        if pins_ours != pins_new:
            stop(f"net {name} joins other pins in the scratch route")
        body = body.replace(ours[key], new, 1)
        replaced += 1
    text = patched[:patched_nets.start(2)] + body + patched[patched_nets.end(2):]

    # vias
    added = 0
    if re.search(r"^VIAS \d+ ;", scratch, re.M):
        scratch_vias = entries(section(scratch, "VIAS").group(2))
        if re.search(r"^VIAS \d+ ;", text, re.M):
            vias = section(text, "VIAS")
            known = entries(vias.group(2))
            extra = [via for name, via in scratch_vias.items() if name not in known]
            for name in scratch_vias:
                if name in known and known[name].split() != scratch_vias[name].split():
                    stop(f"via {name} differs between the patched DEF and the scratch route")
            if extra:
                count = len(known) + len(extra)
                text = (text[:vias.start()] + f"VIAS {count} ;\n" + vias.group(2) + "\n".join(extra) + "\n"
                        + "END VIAS\n" + text[vias.end():])
                added = len(extra)
        else:
            stop("the scratch route has vias of its own and the patched DEF no VIAS section")
    open(out_path, "w").write(text)
    print(f"eco2_splice: {replaced} nets take the scratch route's wires, {added} vias added")


if __name__ == "__main__":
    main()
