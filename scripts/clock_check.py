#!/usr/bin/env python3
"""Clock targets of cnc at SS and FF, from the arrivals that flow/clock_report.tcl writes."""

import argparse
import statistics
import sys
from collections import defaultdict

CORNERS = ("ss", "ff")
CORE_SKEW_PS = 80.0
CORE_INSERTION_PS = 350.0
PORT_OFFSET_PS = 40.0
LANE_INSERTION_PS = 350.0
LANE_WINDOW_PS = 120.0


def read_corner(path):
    registers = []
    data = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                _, clock, role, edge, early, late, name = fields
                registers.append((clock, role, edge, float(early), float(late), name))
            elif fields[0] == "data":
                _, clock, bit, edge, shortest, longest, name = fields
                data[name] = (clock, bit, edge, float(shortest), float(longest))
    return registers, data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="8_final")
    parser.add_argument("--build", default="build/layout")
    parser.add_argument("--only", choices=("core", "lanes"), help="judge the core clock or the lanes alone")
    parser.add_argument("--lanes", help="also write the per-lane table to this file")
    arguments = parser.parse_args()

    corners = {}
    for corner in CORNERS:
        path = f"{arguments.build}/clock_{arguments.stage}_{corner}.tsv"
        try:
            corners[corner] = read_corner(path)
        except OSError as error:
            print(f"FAIL  cannot read {path}: {error}")
            return 1

    failures = []

    def verdict(ok, text):
        line = ("pass  " if ok else "FAIL  ") + text
        print(line)
        if not ok:
            failures.append(text)
        return line

    # Trees by clock
    print(f"Clock arrivals after {arguments.stage}, late arrivals with the constraints' derates (ps)")
    print(f"{'clock':10} {'corner':6} {'registers':>9} {'earliest':>9} {'latest':>8} {'spread':>7} {'mean':>7}")
    for corner in CORNERS:
        by_clock = defaultdict(list)
        for clock, role, edge, early, late, name in corners[corner][0]:
            by_clock[clock].append(late)
        for clock in sorted(by_clock):
            late = by_clock[clock]
            print(f"{clock:10} {corner:6} {len(late):9d} {min(late):9.1f} {max(late):8.1f} "
                  f"{max(late) - min(late):7.1f} {statistics.mean(late):7.1f}")
    print()

    # Core clock
    for corner in CORNERS if arguments.only != "lanes" else ():
        core = [entry for entry in corners[corner][0] if entry[0] == "core_clk"]
        late = [entry[4] for entry in core]
        mean = statistics.mean(late)
        verdict(max(late) - min(late) <= CORE_SKEW_PS,
                f"core_clk skew at {corner.upper()} {max(late) - min(late):.1f} ps ({CORE_SKEW_PS:.0f})")
        verdict(max(late) <= CORE_INSERTION_PS,
                f"core_clk insertion at {corner.upper()} {max(late):.1f} ps ({CORE_INSERTION_PS:.0f})")
        for role in ("transmit", "residual"):
            offsets = [entry[4] - mean for entry in core if entry[1] == role]
            worst = max(offsets, key=abs)
            verdict(abs(worst) <= PORT_OFFSET_PS,
                    f"{role} registers at {corner.upper()}: {len(offsets)}, offsets from the mean "
                    f"{min(offsets):+.1f} to {max(offsets):+.1f} ps ({PORT_OFFSET_PS:.0f})")

    # Lanes
    # Every lane has 34 capture flops, a rising and a falling one for each data bit and the frame bit.
    # A flop that is missing at either corner counts as a miss.
    lane_keys = [(bit, edge) for bit in [str(bit) for bit in range(16)] + ["frame"] for edge in ("rise", "fall")]
    lane_lines = []
    for lane in range(4) if arguments.only != "core" else ():
        clock = f"rx_fclk{lane}"
        lane_lines.append(f"Lane {lane} ({clock})")
        lane_lines.append("")

        # Insertion of both branches
        for corner in CORNERS:
            capture = [entry[4] for entry in corners[corner][0] if entry[0] == clock and entry[1] == "capture"]
            rest = [entry[4] for entry in corners[corner][0] if entry[0] == clock and entry[1] != "capture"]
            if not capture or not rest:
                lane_lines.append(verdict(False, f"lane {lane} at {corner.upper()}: {len(capture)} capture and "
                                                 f"{len(rest)} FIFO registers in the clock table"))
                continue
            latest = max(capture + rest)
            lane_lines.append(verdict(
                latest < LANE_INSERTION_PS,
                f"lane {lane} insertion at {corner.upper()} {latest:.1f} ps (capture branch {min(capture):.1f} to "
                f"{max(capture):.1f}, FIFO branch {min(rest):.1f} to {max(rest):.1f}; under {LANE_INSERTION_PS:.0f})"))
        lane_lines.append("")

        # Clock minus data at each capture flop: the earliest clock against the latest data and the
        # latest clock against the earliest data.
        found = {corner: {} for corner in CORNERS}
        for corner in CORNERS:
            registers, data = corners[corner]
            clocks = {entry[5]: (entry[3], entry[4]) for entry in registers if entry[0] == clock}
            for name, (data_clock, bit, edge, shortest, longest) in data.items():
                if data_clock != clock or name not in clocks:
                    continue
                early, late = clocks[name]
                found[corner].setdefault((bit, edge), []).append((early, late, shortest, longest))

        header = f"{'bit':>5} {'edge':>4}"
        for corner in CORNERS:
            header += f" | {corner.upper() + ' clock':>13} {'data':>13} {'clock - data':>15}"
        header += f" | +/-{LANE_WINDOW_PS:.0f}"
        lane_lines.append("Clock arrival at the capture flop minus data arrival, from the pins (ps)")
        lane_lines.append("")
        lane_lines.append(header)
        lane_lines.append("-" * len(header))
        lane_low = {corner: float("inf") for corner in CORNERS}
        lane_high = {corner: float("-inf") for corner in CORNERS}
        misses = {corner: 0 for corner in CORNERS}
        for key in lane_keys:
            line = f"{key[0]:>5} {key[1]:>4}"
            row_ok = True
            for corner in CORNERS:
                match = found[corner].get(key, [])
                if len(match) != 1:
                    line += f" | {('missing' if not match else f'{len(match)} flops'):>43}"
                    misses[corner] += 1
                    row_ok = False
                    continue
                early, late, shortest, longest = match[0]
                low = early - longest
                high = late - shortest
                lane_low[corner] = min(lane_low[corner], low)
                lane_high[corner] = max(lane_high[corner], high)
                if low < -LANE_WINDOW_PS or high > LANE_WINDOW_PS:
                    misses[corner] += 1
                    row_ok = False
                line += (f" | {early:6.1f}-{late:6.1f} {shortest:6.1f}-{longest:6.1f} "
                         f"{low:+7.1f}..{high:+6.1f}")
            lane_lines.append(line + (" | ok" if row_ok else " | MISS"))
        extra = {corner: sorted(set(found[corner]) - set(lane_keys)) for corner in CORNERS}
        lane_lines.append("")
        for corner in CORNERS:
            span = (f"{lane_low[corner]:+.1f} to {lane_high[corner]:+.1f} ps" if lane_low[corner] != float("inf")
                    else "nothing measured")
            lane_lines.append(verdict(
                misses[corner] == 0 and not extra[corner],
                f"lane {lane} clock minus data at {corner.upper()} {span} on {len(lane_keys)} capture flops, "
                f"{misses[corner]} missing or outside +/-{LANE_WINDOW_PS:.0f}"
                + (f", {len(extra[corner])} unexpected" if extra[corner] else "")))
        lane_lines.append("")

    if lane_lines:
        print()
        print("\n".join(lane_lines))
    if arguments.lanes:
        with open(arguments.lanes, "w") as output:
            output.write(f"Receive lanes after {arguments.stage}: insertion of each lane clock, and clock arrival "
                         f"minus data arrival at every capture flop, SS and FF, with the constraints' derates\n\n")
            output.write("\n".join(lane_lines) + "\n")
            output.write(f"clock_check: {'lanes pass' if not failures else f'{len(failures)} checks failed'}\n")

    if failures:
        print(f"clock_check: {len(failures)} checks failed")
        return 1
    print("clock_check: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
