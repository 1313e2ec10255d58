"""Verilator builds and runs of the cnc testbench from a source tree, with extra probe files bound in."""

import hashlib
import json
import subprocess
import time
import tomllib
from pathlib import Path

# The testbench's main process compiles into one coroutine of about 110,000 lines, which takes the
# C++ compiler about 20 minutes at -Os and under 2 at -O0. -O0 runs the bench about five times slower.
MAKE_OPTIMIZATION = ["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]


class Tree:
    """A source tree: a folder with rtl/ and tb/, and the list of files that the bench compiles."""

    def __init__(self, spec):
        folder, _, listing = spec.partition(":")
        self.folder = Path(folder).resolve()
        if not (self.folder / "rtl").is_dir() or not (self.folder / "tb").is_dir():
            raise SystemExit(f"{folder}: no rtl/ or tb/ folder")
        self.listing = Path(listing) if listing else self.folder / "tb" / "cnc_tb.f"
        self.macros = []
        self.files, self.includes = self.read_listing()

    def read_listing(self):
        includes = [self.folder / "tb"]
        if self.listing.suffix == ".json":
            design = json.loads(self.listing.read_text())
            bench = design.get("bench", {})
            top = checkout_top(self.listing)
            files = [(top / name).resolve() for name in design["files"] + bench.get("files", [])]
            includes += [(top / name).resolve() for name in design.get("inc", []) + bench.get("inc", [])]
            self.macros = design.get("macros", [])
            return files, includes
        files = []
        for line in self.listing.read_text().splitlines():
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("-I") or line.startswith("+incdir+"):
                includes.append(self.folder / line.removeprefix("-I").removeprefix("+incdir+"))
            elif line.startswith(("-", "+")):
                raise SystemExit(f"{self.listing}: option {line} is not handled")
            else:
                files.append(self.folder / line)
        return files, includes

    def model_macros(self):
        """SRAM macro models in tb/models, for a tree whose listing names none."""
        return sorted(path.stem for path in (self.folder / "tb" / "models").glob("fakeram*.sv"))


def checkout_top(path):
    """Top of the checkout that holds a design file, from which its file names are given."""
    for folder in Path(path).resolve().parents:
        if (folder / ".git").exists():
            return folder
    return Path.cwd()


def build(tree, folder, extra_files, jobs):
    """Builds the bench of a tree with the extra files into folder/obj; returns the binary or None."""
    folder.mkdir(parents=True, exist_ok=True)
    objects = folder / "obj"
    missing = [str(path) for path in tree.files + extra_files if not path.is_file()]
    if missing:
        (folder / "build.log").write_text("missing sources:\n" + "\n".join(missing) + "\n")
        return None
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "cnc_tb", "-Mdir", str(objects), "-o", "cnc_tb",
               "-y", str(tree.folder / "tb" / "models")]
    command += [f"-I{path}" for path in tree.includes]
    command += MAKE_OPTIMIZATION
    command += [str(path) for path in tree.files + extra_files]
    binary = objects / "cnc_tb"

    # A build whose command and sources are unchanged since its last good run is kept.
    digest = hashlib.sha256(" ".join(command).encode())
    for directory in [tree.folder / "tb" / "models"] + tree.includes:
        digest.update(str(sorted(directory.glob("*.*v*"))).encode())
        for path in sorted(directory.glob("*.*v*")):
            digest.update(path.read_bytes())
    for path in tree.files + extra_files:
        digest.update(path.read_bytes())
    stamp = folder / "build.hash"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    stamp.unlink(missing_ok=True)
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        return None
    stamp.write_text(digest.hexdigest())
    return binary


def run(binary, plusargs, folder, extra_args=(), timeout=1800):
    """Runs one bench run in its own folder; returns (verdict, seconds). The verdict is pass, fail,
    watchdog, timeout or crash, the last three meaning that the run did not finish."""
    folder.mkdir(parents=True, exist_ok=True)
    log_path = folder / "run.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            subprocess.run([str(Path(binary).resolve())] + plusargs.split() + list(extra_args), stdout=log,
                           stderr=subprocess.STDOUT, cwd=folder, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timeout", time.monotonic() - start
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    if "BENCH FAIL watchdog" in text:
        return "watchdog", seconds
    if "BENCH FAIL" in text:
        return "fail", seconds
    if "BENCH PASS" in text:
        return "pass", seconds
    return "crash", seconds


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",").replace("=", "_")


def default_runs(root):
    """The bus-error configuration's runs: the design's bench list, then the extra runs of its sign-off."""
    design = json.loads((root / "eco" / "design_bus_error.json").read_text())
    config = tomllib.loads((root / "signoff" / "cnc_bus_error.toml").read_text())
    runs = list(design["bench"]["plusargs"])
    for extra in config.get("extra_bench", []):
        runs += extra["plusargs"]
    return runs
