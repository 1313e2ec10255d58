#!/usr/bin/env python3
"""Pins of two abstracts: every PIN of the reference LEF must stand in the other, word for word, and no other."""

import argparse
import re
import sys


def pins(path):
    text = open(path).read()
    found = {match.group(1): " ".join(match.group(2).split())
             for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s", text, re.S | re.M)}
    if not found:
        sys.exit(f"lef_pins: no PIN in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract whose pins must stay")
    parser.add_argument("abstract", help="abstract to check")
    arguments = parser.parse_args()

    reference = pins(arguments.reference)
    abstract = pins(arguments.abstract)
    differ = sorted(name for name in reference if abstract.get(name) != reference[name])
    extra = sorted(set(abstract) - set(reference))
    verdict = "pass" if not differ and not extra else "FAIL"
    print(f"{verdict}  abstract pins as in {arguments.reference}: {len(reference)} there, {len(abstract)} here, "
          f"{len(differ)} missing or different, {len(extra)} extra {differ[:5] + extra[:5]}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
