#!/usr/bin/env python3
"""Hold cells on the SRAM inputs of a final netlist, per SRAM data input, against a bound.

A hold cell is one that the layout's hold repair added (its name starts with "hold") whose delay reaches an
SRAM input, as the layout breakdown counts it. The inputs are every connected input pin of every SRAM but
its clock.
"""

import argparse
import sys

from layout_breakdown import SRAM_PREFIX, hold_kind, input_loads, is_output, read_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final layout netlist")
    parser.add_argument("--max", type=float, required=True, help="most hold cells per SRAM input")
    arguments = parser.parse_args()

    final = read_netlist(arguments.netlist)
    loads = input_loads(final)
    inputs = 0
    macros = 0
    for name, (cell, pins) in final.items():
        if cell.startswith(SRAM_PREFIX):
            macros += 1
            inputs += sum(1 for pin, net in pins.items() if net and pin != "clk" and not is_output(cell, pin))
    if not macros or not inputs:
        sys.exit(f"sram_hold: no SRAM inputs found in {arguments.netlist}")

    held = sum(1 for name in final if name.startswith("hold") and hold_kind(name, final, loads) == "sram")
    ratio = held / inputs
    verdict = "pass" if ratio <= arguments.max else "FAIL"
    print(f"{verdict}  SRAM-input hold cells {held} on {inputs} inputs of {macros} SRAMs, "
          f"{ratio:.2f} per input (at most {arguments.max})")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
