#!/usr/bin/env python3
"""Compare the output ports of cnc, edge by edge, between two source trees over the testbench's runs."""

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import bench_build  # noqa: E402

ROOT = HERE.parents[1]
PROBE = HERE / "cnc_port_trace.sv"
FINISHED = ("pass", "fail")


def line_time(line):
    """Time of a trace line in ns; a line cut short by a crash may have none."""
    try:
        return float(line.split(" ", 1)[0])
    except ValueError:
        return 0.0


def read_trace(path):
    """Lines of a trace with their line numbers, and the time of its last line."""
    with open(path, errors="replace") as trace:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(trace, 1)]
    return lines, max((line_time(line) for _, line in lines[-4:]), default=0.0)


def by_clock(lines, end):
    streams = {}
    for number, line in lines:
        fields = line.split(" ", 2)
        if line_time(line) < end:
            streams.setdefault(fields[1] if len(fields) > 1 else "", []).append((number, line))
    return streams


def first_difference(path_a, path_b):
    """Compares two traces clock by clock, so that the order of two edges at one instant does not matter.
    Returns the compared line counts and the earliest difference: time, clock, edge of that clock, line in
    A, line in B, text A, text B."""
    lines_a, last_a = read_trace(path_a)
    lines_b, last_b = read_trace(path_b)
    # The bench ends at a core edge, and whether that edge is written before $finish is a race in the
    # scheduler, so the last instant of either trace is left out of both.
    end = max(last_a, last_b)
    streams_a = by_clock(lines_a, end)
    streams_b = by_clock(lines_b, end)
    count_a = sum(len(stream) for stream in streams_a.values())
    count_b = sum(len(stream) for stream in streams_b.values())
    earliest = None
    for clock in sorted(set(streams_a) | set(streams_b)):
        side_a = streams_a.get(clock, [])
        side_b = streams_b.get(clock, [])
        for index in range(max(len(side_a), len(side_b))):
            entry_a = side_a[index] if index < len(side_a) else (len(lines_a) + 1, "<end of trace>")
            entry_b = side_b[index] if index < len(side_b) else (len(lines_b) + 1, "<end of trace>")
            if entry_a[1] == entry_b[1]:
                continue
            at = line_time(entry_a[1] if index < len(side_a) else entry_b[1])
            if earliest is None or at < earliest[0]:
                earliest = (at, clock, index + 1, entry_a[0], entry_b[0], entry_a[1], entry_b[1])
            break
    return count_a, count_b, earliest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree_a", help="first tree: FOLDER or FOLDER:LIST (a .f list or a design .json)")
    parser.add_argument("tree_b", help="second tree, as the first")
    parser.add_argument("--run", action="append", help="plusargs of one run (repeat); default: the "
                        "bus-error configuration's design and extra runs")
    parser.add_argument("--jobs", type=int, default=4, help="builds and runs at once (at most 4)")
    parser.add_argument("--build", default=str(ROOT / "build" / "trace"), help="build folder")
    parser.add_argument("--names", default="a,b", help="folder names of the two builds")
    parser.add_argument("--keep", action="store_true", help="keep the traces of equal runs too")
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, 4))
    runs = args.run or bench_build.default_runs(ROOT)
    names = args.names.split(",")
    trees = [bench_build.Tree(args.tree_a), bench_build.Tree(args.tree_b)]
    folders = [Path(args.build) / name for name in names]

    # Builds, side by side
    for tree, folder in zip(trees, folders):
        print(f"build {folder.name}: {tree.folder} ({tree.listing})", flush=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        binaries = list(pool.map(lambda pair: bench_build.build(pair[0], pair[1], [PROBE], max(1, jobs // 2)),
                                 zip(trees, folders)))
    for binary, folder in zip(binaries, folders):
        if binary is None:
            print(open(folder / "build.log").read()[-3000:])
            print(f"compare: FAIL, build {folder.name} failed, see {folder / 'build.log'}")
            return 1

    # Runs, up to the job count at once
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for plusargs in runs:
            for binary, folder in zip(binaries, folders):
                run_folder = folder / "runs" / bench_build.run_name(plusargs)
                futures[plusargs, folder.name] = pool.submit(bench_build.run, binary, plusargs, run_folder,
                                                             ["+trace_file=trace.txt"])
        print(f"{'run':<30} {'bench':<11} {'seconds':>13}  result", flush=True)
        failed = 0
        for plusargs in runs:
            outcomes = [futures[plusargs, name].result() for name in names]
            traces = [folder / "runs" / bench_build.run_name(plusargs) / "trace.txt" for folder in folders]
            verdicts = "/".join(outcome[0] for outcome in outcomes)
            seconds = " ".join(f"{outcome[1]:6.1f}" for outcome in outcomes)
            problems = []
            for name, outcome in zip(names, outcomes):
                if outcome[0] not in FINISHED:
                    problems.append(f"{name} did not finish ({outcome[0]})")
            if outcomes[0][0] != outcomes[1][0]:
                problems.append("bench verdicts differ")
            lines = [0, 0]
            difference = None
            if all(trace.is_file() for trace in traces):
                lines[0], lines[1], difference = first_difference(*traces)
            for name, count in zip(names, lines):
                if count == 0:
                    problems.append(f"trace {name} is empty")
            if difference is not None:
                at, clock, edge, line_a, line_b, text_a, text_b = difference
                result = (f"differs at line {line_a} of {names[0]} and {line_b} of {names[1]}, {clock} edge {edge} "
                          f"at {at:.3f} ns, {lines[0]} and {lines[1]} lines\n"
                          f"    {names[0]}: {text_a}\n    {names[1]}: {text_b}")
            elif lines[0] > 0:
                result = f"same, {lines[0]} lines"
            else:
                result = "no trace"
            if problems:
                result += "\n    " + "; ".join(problems)
            print(f"{plusargs:<30} {verdicts:<11} {seconds}  {result}", flush=True)
            if difference is not None or problems:
                failed += 1
                for trace in traces:
                    if trace.is_file():
                        print(f"    kept {trace}")
            elif not args.keep:
                for trace in traces:
                    trace.unlink()
    print(f"compare: {len(runs) - failed} same, {failed} differ or failed, of {len(runs)} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
