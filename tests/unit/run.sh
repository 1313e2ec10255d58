#!/usr/bin/env bash
# Builds and runs every unit bench with Verilator, one line a bench; exits non-zero if any fails.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

repaired=0
build=$root/build/unit
while [ $# -gt 0 ]; do
    case $1 in
        --repaired) repaired=1 ;;
        --build) build=$(realpath -m "${2:?}"); shift ;;
        *) echo "usage: $0 [--repaired] [--build DIR]"; exit 2 ;;
    esac
    shift
done

limit=1800

# name, file list, top module
benches=(
    "aligner aligner/aligner.f tb_cnc_lane_aligner"
    "aligner_rules aligner/rules.f tb_cnc_lane_aligner_rules"
    "bus bus/cnc_bus_bridge_tb.f cnc_bus_bridge_tb"
    "decim decim/decim.f tb_decimator"
    "hist hist/files.f cnc_histories_tb"
    "lane lane/lane.f tb_cnc_rx_lane"
    "leak leak/leak.f tb_leakage_filter"
    "power power/power.f tb_power_meter"
)

# Repaired sources
src=$root
if [ $repaired = 1 ]; then
    src=$build/repaired/src
    rm -rf "$src"
    mkdir -p "$src/tests"
    cp -r "$root/rtl" "$root/tb" "$root/ram128x64" "$src/"
    cp -r "$root/tests/unit" "$src/tests/"
    (cd "$src" && patch -s -p1 --fuzz=0 < "$root/eco/repair.patch" && patch -s -p1 --fuzz=0 < "$root/eco/repair_unit.patch") || {
        echo "patches do not apply"
        exit 1
    }
    build=$build/repaired
fi
cd "$src" || exit 1

# A bench passes when it ends on its own PASS line with no error or failed assertion before it. We let
# it run past its first $error, which Verilator would otherwise stop at, so that its summary is logged.
verdict() {
    local log=$1
    local last
    last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
    [ "$last" = "PASS" ] && ! grep -q '%Error\|%Fatal\|Assertion failed\|FAIL' "$log"
}

mkdir -p "$build"
rm -f "$build/times.txt"
failed=0
for bench in "${benches[@]}"; do
    read -r name list top <<< "$bench"
    dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    start=$SECONDS

    # The histories' list is relative to its own folder.
    option=-f
    grep -q '^\.\./' "tests/unit/$list" && option=-F

    result=FAIL
    if timeout "$limit" verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module "$top" -Mdir "$dir/obj" -o "$top" \
            "$option" "tests/unit/$list" > "$dir/build.log" 2>&1; then
        timeout "$limit" "$dir/obj/$top" +verilator+error+limit+100 > "$dir/run.log" 2>&1 && verdict "$dir/run.log" && result=PASS
    fi
    echo "$name $result"
    echo "$name $result $((SECONDS - start)) s" >> "$build/times.txt"
    [ $result = PASS ] || failed=1
done

# The 128x64 history has its own runner and several runs.
start=$SECONDS
result=FAIL
timeout $((3 * limit)) tests/unit/hist128/run.sh "$build/hist128" > "$build/hist128.log" 2>&1 && result=PASS
echo "hist128 $result"
echo "hist128 $result $((SECONDS - start)) s" >> "$build/times.txt"
[ $result = PASS ] || failed=1

exit $failed
