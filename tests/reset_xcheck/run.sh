#!/bin/sh
# Four-state reset simulation of brant_l2s; the argument is a case file of plusargs
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
case_file=${1:-$root/tests/cases/reset_xcheck_min.args}
build=$root/build/bench/reset_xcheck
mkdir -p "$build"
rm -f "$build/sim.vvp"

iverilog -g2012 -s tb_reset_xcheck -o "$build/sim.vvp" \
    "$root/tests/reset_xcheck/tb_reset_xcheck.v" \
    $(find "$root/rtl" -name '*.v' | sort) \
    "$root"/models/*.v \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    2>&1 | grep -v 'sorry: ifnone with an edge-sensitive path' || true
test -f "$build/sim.vvp"

vvp -n "$build/sim.vvp" $(grep -v '^#' "$case_file") | tee "$build/sim.log"
grep -q '^RESET XCHECK PASS' "$build/sim.log"
