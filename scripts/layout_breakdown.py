#!/usr/bin/env python3
"""Cells that the layout adds to the synthesized netlist, by cause, and power by group.

Reads the synthesized netlist and the final layout's netlist (both flat Verilog), and optionally the
per-instance power table and report of a sign-off run (power/instances.tsv and report.json of its folder).
Prints reStructuredText tables.

A layout cell is one of the final netlist that is not a tap, an end cap, a filler or decap, or an SRAM,
which is what sign-off counts as placed instances. It is "added" when the synthesized netlist has no cell
of its name. Added cells are sorted by the prefix that the layout's repair commands give the instances they
create, and hold buffers further by where their delay goes: forward through hold buffers, buffers and
inverters to the pins they reach. A hold buffer that reaches an SRAM input is an SRAM-input hold buffer;
one that reaches a scan input (SI) and no SRAM is a shift-path hold buffer; the rest are other hold repair.
"""

import argparse
import collections
import json
import re
import sys

# Instance-name prefixes of the cells that the flow's stages create, and the cause that each stands for.
# The clock-tree buffers of flow/cts.tcl (SRAM clock and lane capture buffers) are named after their loads.
PREFIX_CAUSES = [
    (r"^hold", "hold"),
    (r"^clkbuf_", "clock-tree buffers"),
    (r"_clock_buffer$", "clock-tree buffers"),
    (r"^rebuffer", "setup repair: buffers"),
    (r"^remap", "setup repair: gates rebuilt"),
    (r"\$_[A-Z0-9_]+__\d+$", "setup repair: cloned registers"),
    (r"^(fanout|load_slew|split|wire|max_cap|max_length)", "slew, load and fan-out repair"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^unread_", "port buffers"),
    (r"^TIE|^tie", "ties"),
    (r"^spare_", "spare cells"),
]
NOT_PLACED = re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SRAM_PREFIX = "fakeram"


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net}); bus pins are split into bits."""
    text = open(path).read()
    body = text[text.find(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "assign", "endmodule", "module"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"layout_breakdown: unparsed statement in {path}: {statement[:80]}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = value
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        sys.exit(f"layout_breakdown: no instances in {path}")
    return instances


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith(SRAM_PREFIX) and pin.startswith("rd_out"))


def input_loads(instances):
    """Every net's loads, as (instance, pin) pairs, from a read netlist."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and not is_output(cell, pin):
                loads[net].append((name, pin))
    return loads


def cause_of(name, cell):
    for pattern, cause in PREFIX_CAUSES:
        if re.search(pattern, name):
            return cause
    # A tie cell that repair adds for a pin held constant is named after that pin's cell.
    if cell.startswith("TIE"):
        return "ties"
    return None


def hold_kind(name, instances, loads):
    """Where a hold buffer's delay goes: 'sram', 'shift' or 'other'."""
    reached = set()
    stack = [name]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        cell, pins = instances[current]
        for pin, net in pins.items():
            if not is_output(cell, pin):
                continue
            for load, load_pin in loads.get(net, []):
                load_cell = instances[load][0]
                if load.startswith("hold") or re.match(r"(INV|BUF)", load_cell):
                    stack.append(load)
                elif load_cell.startswith(SRAM_PREFIX):
                    reached.add("sram")
                elif load_pin == "SI":
                    reached.add("shift")
                else:
                    reached.add("other")
    if "sram" in reached:
        return "sram"
    if "shift" in reached:
        return "shift"
    return "other"


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final layout netlist")
    parser.add_argument("--signoff", help="a sign-off run's folder for the design, for the power table")
    parser.add_argument("--json", help="also write the figures here")
    arguments = parser.parse_args()

    synthesized = read_netlist(arguments.synth)
    final = read_netlist(arguments.final)
    loads = input_loads(final)

    placed = {name: cell for name, (cell, _) in final.items()
              if not NOT_PLACED.match(name) and not cell.startswith(SRAM_PREFIX)}
    synth_logic = {name for name, (cell, _) in synthesized.items() if not cell.startswith(SRAM_PREFIX)}
    kept = sum(1 for name in placed if name in synth_logic)
    removed = len(synth_logic) - kept
    counts = collections.Counter()
    unknown = []
    for name in placed:
        if name in synth_logic:
            continue
        cause = cause_of(name, placed[name])
        if cause is None:
            unknown.append(name)
            continue
        if cause == "hold":
            cause = {"sram": "hold: SRAM inputs", "shift": "hold: shift paths",
                     "other": "hold: other paths"}[hold_kind(name, final, loads)]
        counts[cause] += 1
    if unknown:
        sys.exit(f"layout_breakdown: {len(unknown)} added cells of no known cause, such as {unknown[:5]}")

    order = ["hold: SRAM inputs", "hold: shift paths", "hold: other paths", "clock-tree buffers",
             "setup repair: buffers", "setup repair: gates rebuilt", "setup repair: cloned registers",
             "slew, load and fan-out repair", "port buffers", "ties", "spare cells"]
    figures = {"synthesized_logic_cells": len(synth_logic), "kept": kept, "removed": removed,
               "placed": len(placed), "added": {cause: counts[cause] for cause in order}}
    print(".. list-table:: Layout cells by cause")
    print("   :header-rows: 1\n")
    print("   * - cause\n     - cells")
    print(f"   * - synthesized logic cells (SRAMs aside)\n     - {len(synth_logic):,}")
    print(f"   * - synthesized cells removed or rebuilt by repair\n     - -{removed:,}")
    for cause in order:
        print(f"   * - added: {cause}\n     - {counts[cause]:,}")
    print(f"   * - placed instances\n     - {len(placed):,}")
    if kept + sum(counts.values()) != len(placed):
        sys.exit("layout_breakdown: the causes do not add up to the placed instances")

    if arguments.signoff:
        table = f"{arguments.signoff}/power/instances.tsv"
        report = json.load(open(f"{arguments.signoff}/report.json"))
        total_mw = report["figures"]["power_mw"]
        macro_mw = report["figures"]["macro_power_mw"]
        clock_nets = set()
        for name, (cell, pins) in final.items():
            if cell.startswith(SRAM_PREFIX) and "clk" in pins:
                clock_nets.add(pins["clk"])
        groups = collections.defaultdict(float)
        leakage = collections.defaultdict(float)
        rows = 0
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                sys.exit(f"layout_breakdown: unexpected header in {table}")
            for line in handle:
                name, cell, internal, switching, leak, total = line.rstrip("\n").split("\t")
                rows += 1
                name = name.replace("\\", "")
                leak = float(leak) * 1e3
                dynamic = (float(internal) + float(switching)) * 1e3
                if cell.startswith(SRAM_PREFIX):
                    continue
                vt = flavour(cell)
                if vt is None:
                    sys.exit(f"layout_breakdown: no threshold flavour for cell {cell}")
                leakage[vt] += leak
                cause = cause_of(name, cell) if name not in synth_logic else None
                if cause == "clock-tree buffers" or cell.startswith("ICG"):
                    group = "clock trees (buffers and gates)"
                elif re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
                    group = "registers"
                elif cause == "hold":
                    group = "hold buffers"
                else:
                    group = "other logic"
                groups[group] += dynamic
        if not rows:
            sys.exit(f"layout_breakdown: {table} is empty")
        listed = sum(groups.values()) + sum(leakage.values())
        print()
        print(".. list-table:: Power at TT with the testbench's workload (mW)")
        print("   :header-rows: 1\n")
        print("   * - group\n     - power")
        print(f"   * - SRAMs (sign-off's macro figure, with the specification's estimate)\n     - {macro_mw:.2f}")
        for group in ["clock trees (buffers and gates)", "registers", "hold buffers", "other logic"]:
            print(f"   * - {group}, dynamic\n     - {groups[group]:.2f}")
        for vt in ["LVT", "RVT", "SLVT"]:
            print(f"   * - leakage, {vt}\n     - {leakage[vt]:.3f}")
        print(f"   * - total (sign-off)\n     - {total_mw:.2f}")
        rest = total_mw - macro_mw - listed
        if abs(rest) > 0.05:
            sys.exit(f"layout_breakdown: groups leave {rest:.2f} mW of the total unaccounted")
        figures["power_mw"] = {"total": total_mw, "srams": macro_mw, **groups,
                               **{f"leakage {vt}": value for vt, value in leakage.items()}}
    if arguments.json:
        json.dump(figures, open(arguments.json, "w"), indent=1)


if __name__ == "__main__":
    main()
