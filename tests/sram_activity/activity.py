#!/usr/bin/env python3
"""SRAM accesses and clock edges per transmit sample written into the histories, on one bench run."""

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "trace"))
import bench_build  # noqa: E402

PROBES = HERE / "cnc_sram_activity.sv"
MACRO_LINE = re.compile(r"^SRAM_ACTIVITY (\S+) edges (\d+) accesses (\d+) writes (\d+)$", re.M)
EDGES_LINE = re.compile(r"^SAMPLE_TALLY core_edges (\d+) functional_edges (\d+)$", re.M)
ANTENNA_LINE = re.compile(r"^SAMPLE_TALLY ant (\d) pre (\d+) post (\d+) free (\d+) (\d+) base ([0-9a-f]{8}) "
                          r"reads (\d+) changes (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", nargs="?", default=str(ROOT / "build" / "eco_bus_error" / "src"),
                        help="FOLDER or FOLDER:LIST, as for the trace comparison (default: the bus-error sources)")
    parser.add_argument("--macro", action="append", help="SRAM model to count (repeat); default: the design "
                        "file's macros, or every fakeram model in the tree's tb/models")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the run")
    parser.add_argument("--macros", type=int, default=16, help="number of macro instances expected")
    parser.add_argument("--under", default="cnc_tb.dut.u_hist.", help="hierarchy that every macro must be inside")
    parser.add_argument("--build", default=str(ROOT / "build" / "sram_activity"), help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs (at most 4)")
    parser.add_argument("--max-accesses", type=float, help="most macro accesses a written sample")
    parser.add_argument("--max-edges", type=float, help="most macro clock edges a written sample")
    args = parser.parse_args()

    tree = bench_build.Tree(args.tree)
    macros = args.macro or tree.macros or tree.model_macros()
    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)

    # One bind per macro model, on the model's own pins, so that a gated clock counts where it arrives
    binds = folder / "sram_binds.sv"
    binds.write_text("".join(f"bind {name} cnc_sram_probe u_activity_probe (.clk(clk), .ce_in(ce_in), "
                             f".we_in(we_in));\n" for name in macros))
    print(f"sram-activity: {tree.folder}, macros {', '.join(macros)}, run {args.run}", flush=True)
    binary = bench_build.build(tree, folder, [PROBES, binds], max(1, min(args.jobs, 4)))
    if binary is None:
        print(open(folder / "build.log").read()[-3000:])
        print(f"sram-activity: FAIL, build failed, see {folder / 'build.log'}")
        return 1
    verdict, seconds = bench_build.run(binary, args.run, folder / "run")
    log = (folder / "run" / "run.log").read_text(errors="replace")
    print(f"run {args.run}: {verdict}, {seconds:.1f} s")
    if verdict != "pass":
        print(f"sram-activity: FAIL, the run did not pass, see {folder / 'run' / 'run.log'}")
        return 1

    # Macros found, by their place in the hierarchy
    found = []
    for path, edges, accesses, writes in MACRO_LINE.findall(log):
        path = path.removeprefix("TOP.").removesuffix(".u_activity_probe")
        found.append((path, int(edges), int(accesses), int(writes)))
    for path, edges, accesses, writes in found:
        print(f"  {path:<60} edges {edges:>7} accesses {accesses:>7} writes {writes:>7}")
    outside = [entry[0] for entry in found if not entry[0].startswith(args.under)]
    if len(found) != args.macros or outside:
        print(f"sram-activity: FAIL, {len(found)} macros found, {args.macros} expected"
              + (f", {len(outside)} outside {args.under}" if outside else ""))
        return 1

    # Transmit samples
    edge_counts = EDGES_LINE.search(log)
    antennas = ANTENNA_LINE.findall(log)
    if edge_counts is None or len(antennas) != 4:
        print("sram-activity: FAIL, no sample tally in the run's log")
        return 1
    core_edges = int(edge_counts.group(1))
    pre_accepted = sum(int(entry[1]) for entry in antennas)
    post_accepted = sum(int(entry[2]) for entry in antennas)
    accepted = pre_accepted + post_accepted
    # A history holds the samples from its start on, and BASE gives the free index of its sample 0.
    written = 0
    for _, _, _, pre_free, post_free, base, _, _ in antennas:
        base_value = int(base, 16)
        written += (int(pre_free) - (base_value & 0xFFFF)) % 65536 + (int(post_free) - (base_value >> 16)) % 65536
    if any(int(entry[6]) == 0 for entry in antennas):
        print("note: no BASE read on some antenna, so only the accepted samples are given")
        written = None
    if any(int(entry[7]) > 1 for entry in antennas):
        print("note: BASE changed more than once, so the written samples count from the last start only")
    if not accepted:
        print("sram-activity: FAIL, no transmit sample accepted")
        return 1

    edges = sum(entry[1] for entry in found)
    accesses = sum(entry[2] for entry in found)
    writes = sum(entry[3] for entry in found)
    reads = accesses - writes
    print(f"core_clk edges {core_edges}")
    print(f"samples accepted {accepted} (tx_pre {pre_accepted}, tx_post {post_accepted}), written into the "
          f"histories {written if written is not None else 'unknown'}")
    print(f"macros {len(found)}, clock edges {edges} ({min(e[1] for e in found)} to {max(e[1] for e in found)} "
          f"each), accesses {accesses} ({writes} writes, {reads} reads)")
    for label, samples in (("written", written), ("accepted", accepted)):
        if samples:
            print(f"per {label} sample: accesses {accesses / samples:.4f} (writes {writes / samples:.4f}, "
                  f"reads {reads / samples:.4f}), clock edges {edges / samples:.4f}")
    failed = False
    for label, bound, figure in (("accesses", args.max_accesses, accesses), ("clock edges", args.max_edges, edges)):
        if bound is None:
            continue
        if not written:
            print(f"sram-activity: FAIL, no written-sample count to judge {label} against")
            failed = True
            continue
        ratio = figure / written
        verdict = "pass" if ratio <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  SRAM {label} a written sample {ratio:.4f} (at most {bound})")
    print("sram-activity: FAIL" if failed else "sram-activity: done")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
