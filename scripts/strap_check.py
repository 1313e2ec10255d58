#!/usr/bin/env python3
"""Supply straps of one layer in two DEFs: every wire of the special nets on that layer must be the same.

The vias under the straps are left out, since they follow what lies below (the SRAMs' grids and the rows).
"""

import argparse
import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))? \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: \S+)? \)\s*$")


def straps(path, layer):
    text = open(path).read()
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"strap_check: {path} has no SPECIALNETS section")
    found = set()
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        match = WIRE.search(line)
        if match and match.group(1) == layer:
            wire_layer, width, shape, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found.add((net, int(width), shape, int(x0), int(y0), int(x1), int(y1)))
    if not found:
        sys.exit(f"strap_check: no {layer} wire in the special nets of {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="DEF whose straps must stay")
    parser.add_argument("layout", help="DEF to check")
    parser.add_argument("--layer", default="M9")
    arguments = parser.parse_args()

    reference = straps(arguments.reference, arguments.layer)
    layout = straps(arguments.layout, arguments.layer)
    missing = sorted(reference - layout)
    extra = sorted(layout - reference)
    verdict = "pass" if not missing and not extra else "FAIL"
    print(f"{verdict}  {arguments.layer} supply wires as in {arguments.reference}: {len(reference)} there, "
          f"{len(layout)} here, {len(missing)} missing, {len(extra)} extra")
    for label, wires in (("missing", missing), ("extra", extra)):
        for wire in wires[:5]:
            print(f"  {label}: {wire}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
