#!/bin/sh
# S2 against its earlier form in random co-simulation; an optional sed script is applied to the current S2 first
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bench/rsp_station_equiv
rm -rf "$build"
mkdir -p "$build"

station=$root/rtl/top/l2s_rsp_station.v
if [ -n "$1" ]; then
    sed -f "$1" "$station" > "$build/l2s_rsp_station.v"
    station=$build/l2s_rsp_station.v
fi

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o sim \
    --top-module tb_rsp_station_equiv \
    "$root/tests/rsp_station_equiv/tb_rsp_station_equiv.sv" "$root/tests/scan_shift/clock_gate.v" \
    "$root/tests/cases/l2s_rsp_station_before.v" "$station" "$root/rtl/common/clock_gate.v" \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/sim" | tee "$build/sim.log"
grep -q '^RSP STATION EQUIV PASS' "$build/sim.log"
