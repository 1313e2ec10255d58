#!/usr/bin/env bash
# Builds the 128x64 history testbench with Verilator and runs it; exits non-zero on any mismatch.
set -u
cd "$(dirname "$0")/../../.."

build=${1:-build/hist128}
mkdir -p "$build"

# Both histories keep the release's module names, so each comes from its own library.
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module hist128_config -Mdir "$build/obj" -o hist128_tb \
    -work shared tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv \
        ram128x64/models/fakeram7_128x64.sv rtl/cnc_clock_gate.sv \
    -work ram256x32 rtl/cnc_sram.sv rtl/cnc_history.sv \
    -work ram128x64 ram128x64/rtl/cnc_sram.sv ram128x64/rtl/cnc_history.sv \
    -work work tests/unit/hist128/hist128_tb.sv > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "build failed"
    exit 1
}

runs=(
    "+profile=random +seed=1"
    "+profile=random +seed=2"
    "+profile=random +seed=3"
    "+profile=steady +offset=1 +cycles=300000"
    "+profile=steady +offset=40 +cycles=300000"
    "+profile=steady +offset=494 +cycles=300000"
)

failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log="$build/$name.log"
    # shellcheck disable=SC2086
    "$build/obj/hist128_tb" $run > "$log" 2>&1
    grep -v '^- ' "$log" | grep -v '^\s*$' | grep -v 'HIST128'
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
    if [ "$last" = "HIST128 PASS" ] && ! grep -q "HIST128 FAIL\|Assertion failed" "$log"; then
        printf '%-40s PASS\n' "$name"
    else
        printf '%-40s FAIL\n' "$name"
        failed=1
    fi
done
exit $failed
