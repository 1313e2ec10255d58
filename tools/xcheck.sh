#!/usr/bin/env bash
# Four-state simulation after reset with the Poppy simulator: no output of cnc may be unknown.
# Usage: tools/xcheck.sh BUILD_DIR; DESIGN_JSON names another design file, SRAM_MODEL another SRAM model
set -euo pipefail
out=${1:-build/xcheck}
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"
{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  echo "${SRAM_MODEL:-tb/models/fakeram7_256x32.sv}"
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  echo tests/xcheck/cnc_xcheck_tb.sv
} > "$out/files.f"
poppy sim -f "$out/files.f" --top cnc_xcheck_tb --seed 1 > "$out/xcheck.log" 2>&1 || true
tail -n 3 "$out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log" && ! grep -q 'ERROR' "$out/xcheck.log"
