#!/usr/bin/env bash
# Equivalence of a layout netlist of cnc with the RTL, proved by eqcheck
# Usage: tools/eqcheck.sh NETLIST [OUT_DIR [STAGES_DIR]]; DESIGN_JSON names another design file, SRAM_MACRO
# another SRAM
set -euo pipefail
netlist=$(readlink -f "$1")
out=${2:-build/eqcheck}
stages=${3:-build/synth/stages}
design=${DESIGN_JSON:-design.json}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
project=$PWD

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real path of the output folder and reads copies from in/ below it.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work"/in "$work"/eqcheck.work.* "$work"/report.json "$work"/eqcheck.log
mkdir -p "$work/in"

# Libraries at SS, as in synthesis, with the SRAM last
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
  done
done
sram=${SRAM_MACRO:-fakeram7_256x32}
libraries+=("$platform_dir/lib/NLDM/$sram.lib")

# Reference from the RTL
# The SRAMs stay boxes, compared at their pins. scan_out is tied low in the RTL and carries the
# chains in the netlist, so it leaves both designs.
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done
gatesyn ref --top cnc "${library_options[@]}" --blackbox "$sram" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]/#/$project/}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

# Netlist without scan_out
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");", text.index("module cnc")) + 2
# scan_out stands anywhere in the port list, also last, as synthesis writes it
header = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\))", "", text[:header_end], count=1)
body, count = re.subn(r"^(\s*)output\s+\[12:0\]\s+scan_out\s*;", r"\1wire [12:0] scan_out;",
                      text[header_end:], count=1, flags=re.M)
if count != 1 or "scan_out" in header:
    sys.exit("eqcheck: no port scan_out [12:0] to take off the netlist")
open(sys.argv[2], "w").write(header + body)
EOF

# Hints from the stages of synthesis
# Without them the search ran out of its budget on the placed netlist (exit 2 after 8 minutes).
if [ ! -f "$stages/hints.lec" ]; then
  echo "eqcheck: no stages of synthesis in $stages"
  exit 1
fi
cp -r "$stages" "$work/in/stages"

# Job
# Six clocks need control_rule off, so glitches and crossings go unchecked. scan_en is held low,
# which leaves the functional paths of the scan flops. The budget keeps the run within ten minutes.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cnc'
verilog_design2_top: 'cnc'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, rx_fclk0, rx_fclk1, rx_fclk2, rx_fclk3, hclk]
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 540
report_json: report.json
log_file: eqcheck.log
hints: ['in/stages']
EOF

# Proof
# Only exit 0 is a pass. 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
if [ -s "$work/eqcheck.log" ]; then
  grep -E 'Found difference|suspect|Verdict' "$work/eqcheck.log" | sed 's/^\(\[[^]]*\] \)*//' | tail -n 8 || true
else
  tail -n 5 "$work/eqcheck.out"
fi
if [ "$status" -ne 0 ]; then
  echo "eqcheck: exit $status, $netlist is not proved equal to the RTL"
  exit 1
fi
echo "eqcheck: $netlist is equal to the RTL"
