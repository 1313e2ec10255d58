#!/usr/bin/env python3
"""Incremental synthesis of a change: a base netlist with the changed cones of a new synthesis grafted in.

Both netlists are flat gate-level Verilog of one module, as synthesis writes them: one instance a statement,
pins by name, nets that are port bits or plain identifiers, concatenations only on bus pins. Registers, clock
gates and macros (cells with a flip-flop, latch, clock-gating or memory group in the Liberty) are the
boundaries of the combinational cones, and they and the ports are matched between the netlists by name.

A boundary or output port bit of the new netlist is changed when it is new or when its inputs' cones reach the
output of a new boundary. Each changed one takes the new netlist's cones: the combinational gates are copied
under new names, their leaves joined to the base's boundaries of the same name, to new boundaries copied in
whole, or to the ports. Every other boundary and port keeps the base netlist's gates, and base gates that
nothing reads any more are swept. The result is only as good as that rule: it has to be proved equal to the
new source (the ECO's own equivalence check does that in full).

Usage: graft_cones.py --base BASE.v --patched NEW.v --liberty LIB.. -o OUT.v --report REPORT.txt
       [--keep-base NAME..]   changed boundaries that keep the base's cones anyway, for a bad result that the
                              proof has to refuse
       [--take PATTERN..]     boundaries (glob on the name) that take the new cones as well, for a change that
                              rewrites logic in place and adds no boundary, which the rule above cannot see
       [--prefix TEXT]        prefix of the copied gates' names, so that a second ECO's differ from the first's
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import OrderedDict

PREFIX = "eco_"


def fail(message):
    raise SystemExit(f"graft_cones: {message}")


# Liberty: pin directions and the boundary cells

def read_liberty(paths):
    """For each cell: its output pins (pins and buses) and whether it is a boundary (sequential or memory)."""
    outputs, boundary = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M))
        if not cells:
            fail(f"no cell in the Liberty file {path}")
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            pins = set()
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body, re.M):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if direction is None:
                    fail(f"pin {pin.group(1)} of {name} has no direction in {path}")
                if direction.group(1) == "output":
                    pins.add(pin.group(1))
            outputs[name] = pins
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(|clock_gating_integrated_cell",
                         body, re.M):
                boundary.add(name)
    return outputs, boundary


# Netlist

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = re.compile(r"^(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\[\d+\])?$")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"^\s*module\s+(\S+)\s*\(", text, re.M)
        if module is None or text.count("endmodule") != 1:
            fail(f"{path} is not a single flat module")
        self.top = module.group(1)
        first_statement = re.search(r"^\s*(wire|assign)\b|^\s*\S+\s+" + NAME + r"\s*\(\s*$", text, re.M)
        if first_statement is None:
            fail(f"{path} has no wires or instances")
        self.header = text[:first_statement.start()]
        self.ports = OrderedDict()
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", self.header, re.M):
            direction, msb, lsb, name = match.groups()
            if direction == "inout":
                fail(f"inout port {name} is not handled")
            bits = [name] if msb is None else [f"{name}[{i}]" for i in self._range(int(msb), int(lsb))]
            self.ports[name] = (direction, bits)
        self.input_bits = {bit for d, bits in self.ports.values() if d == "input" for bit in bits}
        self.output_bits = [bit for d, bits in self.ports.values() if d == "output" for bit in bits]
        self.bus_ports = {name for name, (d, bits) in self.ports.items() if len(bits) > 1}

        body = text[first_statement.start():text.index("endmodule")]
        self.instances = OrderedDict()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire ") or statement.startswith("//"):
                continue
            if statement.startswith("assign"):
                fail(f"assign statements are not handled: {statement[:80]}")
            head = re.match(r"(\S+)\s+(" + NAME + r")\s*\((.*)\)$", statement, re.S)
            if head is None:
                fail(f"unparsed statement in {path}: {statement[:120]}")
            cell, name, connections = head.groups()
            name = name.strip()
            pins = OrderedDict()
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
                pins[pin.group(1)] = self._bits(pin.group(2), path)
            if connections.count(".") != len(pins):
                fail(f"unparsed connections of {name} in {path}")
            if name in self.instances:
                fail(f"instance {name} twice in {path}")
            self.instances[name] = [cell, pins]

    @staticmethod
    def _range(msb, lsb):
        return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)

    def _bits(self, expression, path):
        expression = expression.strip()
        if expression == "":
            return [None]
        if expression.startswith("{"):
            items = [item.strip() for item in expression[1:-1].split(",")]
        else:
            items = [expression]
        for item in items:
            if not (BIT.match(item) or re.match(r"^1'b[01]$", item)):
                fail(f"unparsed net '{item}' in {path}")
            if item in self.bus_ports:
                fail(f"a whole bus port ({item}) on a pin is not handled, in {path}")
        return items


def index(netlist, outputs):
    """Driver and readers of each net."""
    driver, readers = {}, {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no Liberty file")
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if net is None or net.startswith("1'b"):
                    continue
                if pin in outputs[cell]:
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = (name, pin, position)
                else:
                    readers.setdefault(net, []).append((name, pin, position))
    return driver, readers


def inputs_of(netlist, outputs, name):
    cell, pins = netlist.instances[name]
    return [(pin, position, net) for pin, bits in pins.items() if pin not in outputs[cell]
            for position, net in enumerate(bits)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--keep-base", nargs="*", default=[])
    parser.add_argument("--take", nargs="*", default=[])
    parser.add_argument("--prefix", default=PREFIX)
    args = parser.parse_args()

    outputs, boundary_cells = read_liberty(args.liberty)
    base = Netlist(args.base)
    new = Netlist(args.patched)
    if base.top != new.top or list(base.ports.items()) != list(new.ports.items()):
        fail("the two netlists differ in their module or ports")
    base_driver, base_readers = index(base, outputs)
    new_driver, _ = index(new, outputs)

    def is_boundary(netlist, name):
        return netlist.instances[name][0] in boundary_cells

    base_boundaries = {n for n in base.instances if is_boundary(base, n)}
    new_boundaries = [n for n in new.instances if is_boundary(new, n)]
    removed = sorted(base_boundaries - set(new_boundaries))
    if removed:
        fail(f"{len(removed)} boundaries of the base are not in the new netlist, which is not handled: {removed[:5]}")
    added = [n for n in new_boundaries if n not in base_boundaries]
    added_set = set(added)
    for name in new_boundaries:
        if name in base_boundaries and base.instances[name][0].split("x")[0] != new.instances[name][0].split("x")[0]:
            fail(f"boundary {name} changes its kind: {base.instances[name][0]} to {new.instances[name][0]}")

    # Nets of the new netlist that depend on a new boundary, through combinational gates only
    tainted = {}

    def is_tainted(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            source = new_driver.get(current)
            if source is None:
                tainted[current] = False
                stack.pop()
                continue
            instance = source[0]
            if is_boundary(new, instance):
                tainted[current] = instance in added_set
                stack.pop()
                continue
            pending = [n for _, _, n in inputs_of(new, outputs, instance)
                       if n is not None and not n.startswith("1'b") and n not in tainted]
            if pending:
                stack.extend(pending)
                continue
            tainted[current] = any(tainted.get(n, False) for _, _, n in inputs_of(new, outputs, instance))
            stack.pop()
        return tainted[net]

    changed_boundaries = [n for n in new_boundaries if n in added_set or any(
        net is not None and not net.startswith("1'b") and is_tainted(net)
        for _, _, net in inputs_of(new, outputs, n))]
    for name in args.keep_base:
        if name not in changed_boundaries or name in added_set:
            fail(f"--keep-base {name} is not a changed boundary of the base")
    changed_boundaries = [n for n in changed_boundaries if n not in args.keep_base]
    taken = [n for n in new_boundaries if n not in changed_boundaries
             and any(fnmatch.fnmatchcase(n.lstrip("\\"), pattern) for pattern in args.take)]
    if args.take and not taken:
        fail(f"--take {' '.join(args.take)} matches no boundary that is not already changed")
    changed_boundaries += taken
    changed_outputs = [bit for bit in new.output_bits if is_tainted(bit)]
    changed_output_set = set(changed_outputs)

    # Copy of the new netlist's cones into the base
    grafted = OrderedDict((name, [cell, OrderedDict((p, list(b)) for p, b in pins.items())])
                          for name, (cell, pins) in base.instances.items())
    copied_gates = []
    net_map = {}

    def new_name(name):
        return "\\" + args.prefix + name[1:] if name.startswith("\\") else args.prefix + name

    def name_outputs(bits):
        """The result's names for the output nets of a copied gate or a new boundary, entered in net_map; a
        changed output port keeps its own name."""
        named = [None if n is None else (n if n in changed_output_set else new_name(n)) for n in bits]
        for n, m in zip(bits, named):
            if n is not None:
                net_map[n] = m
        return named

    # A changed output port keeps its net name; the base's driver of it now drives a net of its own, with
    # the base's readers of the port, which only unchanged logic (copied or swept) can be.
    for bit in changed_outputs:
        dead = new_name(bit.replace("[", "_").replace("]", "_")) + "dead"
        for name, pin, position in [base_driver[bit]] + base_readers.get(bit, []):
            grafted[name][1][pin][position] = dead

    def map_net(net):
        """The grafted netlist's net for a net of the new netlist, copying its driving cone where needed."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            if current.startswith("1'b"):
                net_map[current] = current
                stack.pop()
                continue
            source = new_driver.get(current)
            if source is None:
                if current not in new.input_bits:
                    fail(f"net {current} of the new netlist has no driver")
                net_map[current] = current
                stack.pop()
                continue
            instance, pin, position = source
            if current in new.output_bits and current not in changed_output_set:
                net_map[current] = current
                stack.pop()
                continue
            if is_boundary(new, instance) and instance not in added_set:
                bits = grafted[instance][1].get(pin)
                if bits is None or bits[position] is None:
                    fail(f"output {pin} of {instance} is not connected in the base")
                net_map[current] = bits[position]
                stack.pop()
                continue
            if is_boundary(new, instance):
                # A new boundary: its outputs get names here, its inputs are joined below.
                net_map[current] = current if current in changed_output_set else new_name(current)
                stack.pop()
                continue
            pending = [n for _, _, n in inputs_of(new, outputs, instance) if n is not None and n not in net_map]
            if pending:
                stack.extend(pending)
                continue
            cell, pins = new.instances[instance]
            copy = OrderedDict()
            for p, bits in pins.items():
                if p in outputs[cell]:
                    copy[p] = name_outputs(bits)
                else:
                    copy[p] = [None if n is None else net_map[n] for n in bits]
            copy_name = new_name(instance)
            if copy_name in grafted:
                fail(f"copied gate {copy_name} clashes with a base instance")
            grafted[copy_name] = [cell, copy]
            copied_gates.append(copy_name)
            stack.pop()
        return net_map[net]

    # New boundaries (all of them among the changed ones) get their outputs named before any cone is copied,
    # so that cones that read them find their nets; their inputs are joined with the others' below.
    for name in added:
        cell, pins = new.instances[name]
        if name in grafted:
            fail(f"new boundary {name} clashes with a base instance")
        grafted[name] = [cell, OrderedDict((p, name_outputs(b) if p in outputs[cell] else [None] * len(b))
                                           for p, b in pins.items())]
    for name in changed_boundaries:
        cell, pins = new.instances[name]
        for p, bits in pins.items():
            if p not in outputs[cell]:
                grafted[name][1][p] = [None if n is None else map_net(n) for n in bits]
    for bit in changed_outputs:
        if map_net(bit) != bit:
            fail(f"changed output {bit} is not driven under its own name")

    # Sweep of base gates that nothing reads
    readers = {}
    for name, (cell, pins) in grafted.items():
        for p, bits in pins.items():
            if p not in outputs[cell]:
                for n in bits:
                    if n is not None:
                        readers[n] = readers.get(n, 0) + 1
    output_set = set(base.output_bits)
    swept = []
    queue = [n for n in grafted if n in base.instances and not is_boundary(base, n)]
    while queue:
        name = queue.pop()
        if name not in grafted or name not in base.instances or is_boundary(base, name):
            continue
        cell, pins = grafted[name]
        driven = [n for p, bits in pins.items() if p in outputs[cell] for n in bits if n is not None]
        if any(readers.get(n, 0) or n in output_set for n in driven):
            continue
        del grafted[name]
        swept.append(name)
        for p, bits in pins.items():
            if p not in outputs[cell]:
                for n in bits:
                    if n is None:
                        continue
                    readers[n] -= 1
                    if readers[n] == 0 and n in base_driver:
                        queue.append(base_driver[n][0])

    # Every net read is driven once, and every output port bit is driven
    drivers = {}
    for name, (cell, pins) in grafted.items():
        for p, bits in pins.items():
            if p in outputs[cell]:
                for n in bits:
                    if n is not None:
                        if n in drivers:
                            fail(f"net {n} has two drivers in the result")
                        drivers[n] = name
    for n, count in readers.items():
        if count and n not in drivers and n not in base.input_bits and not n.startswith("1'b"):
            fail(f"net {n} is read but not driven in the result")
    for bit in base.output_bits:
        if bit not in drivers:
            fail(f"output {bit} is not driven in the result")

    # Netlist
    port_bits = base.input_bits | output_set
    nets = []
    seen = set()
    for name, (cell, pins) in grafted.items():
        for bits in pins.values():
            for n in bits:
                if n is not None and n not in port_bits and not n.startswith("1'b") and n not in seen:
                    seen.add(n)
                    nets.append(n)
    with open(args.output, "w") as out:
        out.write(f"// Generated by scripts/graft_cones.py: {args.base} with the changed cones of {args.patched}\n")
        out.write(base.header.rstrip() + "\n")
        for n in nets:
            out.write(f"  wire {n}{' ' if n.startswith(chr(92)) else ''};\n")
        for name, (cell, pins) in grafted.items():
            out.write(f"  {cell} {name}{' ' if name.startswith(chr(92)) else ''} (\n")
            lines = []
            for p, bits in pins.items():
                def text(n):
                    return "" if n is None else (n + " " if n.startswith("\\") else n)
                value = text(bits[0]) if len(bits) == 1 else "{ " + ", ".join(text(n) for n in bits) + " }"
                lines.append(f"    .{p}({value})")
            out.write(",\n".join(lines) + "\n  );\n")
        out.write("endmodule\n")

    base_cells = len(base.instances)
    with open(args.report, "w") as report:
        report.write(f"base netlist      {args.base}: {base_cells} instances\n")
        report.write(f"new netlist       {args.patched}: {len(new.instances)} instances\n")
        report.write(f"new boundaries    {len(added)}\n")
        report.write(f"changed boundaries (new included) {len(changed_boundaries)}\n")
        if args.take:
            report.write(f"taken by pattern  {len(taken)} ({' '.join(args.take)})\n")
        if args.keep_base:
            report.write(f"left with the base's cones on purpose: {' '.join(args.keep_base)}\n")
        report.write(f"changed outputs   {len(changed_outputs)}\n")
        report.write(f"gates copied      {len(copied_gates)}\n")
        report.write(f"base gates swept  {len(swept)}\n")
        report.write(f"result            {args.output}: {len(grafted)} instances\n")
        report.write("changed boundaries:\n")
        for name in changed_boundaries:
            report.write(f"  {name}{' (new)' if name in added_set else ''}\n")
        report.write("changed outputs:\n")
        for bit in changed_outputs:
            report.write(f"  {bit}\n")
    print(open(args.report).read().split("changed boundaries:")[0], end="")


if __name__ == "__main__":
    sys.exit(main())
