#!/usr/bin/env bash
# Scan shift simulation of a layout netlist with the Poppy simulator
# Usage: tools/scan_sim.sh NETLIST [OUT_DIR]; SRAM_MODEL names another SRAM model
set -euo pipefail
netlist=$1
out=${2:-build/scan_sim}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells"

# Chains
python3 tests/scan/scan_chains.py "$netlist" --include "$out/scan_chains.svh" --list "$out/chains.txt"

# Cell models
# The kit models only the RVT cells. The LVT and SLVT cells get renamed copies, without the
# primitives, which the RVT files already declare. dff.v is left out because it defines three of
# the RVT flops a second time.
rvt_files=$(ls "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v)
for flavour in L SL; do
  for file in $rvt_files; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" \
      > "$out/cells/$(basename "$file" .v)_$flavour.v"
  done
done

{
  for file in $rvt_files "$out"/cells/*.v; do echo "-v $file"; done
  echo "-v ${SRAM_MODEL:-tb/models/fakeram7_256x32.sv}"
  echo "$netlist"
  echo tests/scan/scan_shift_tb.sv
} > "$out/files.f"

# Shift
status=0
poppy sim -f "$out/files.f" -I "$out" --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed 1 \
  --threads 4 --build-threads 4 > "$out/scan_sim.log" 2>&1 || status=$?
tail -n 20 "$out/scan_sim.log"
[ "$status" -eq 0 ] && grep -q '^SCAN PASS' "$out/scan_sim.log"
