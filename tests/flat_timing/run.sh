#!/bin/bash
# Flat timing of the slice at SS, TT and FF in both modes, and the cases it must reject
# usage: tests/flat_timing/run.sh [--dev] [--self-test] [--jobs N]
set -u
cd "$(dirname "$0")/../.."

out=build/flat-timing
views=build
jobs=2
dev=0
self_test=0
timeout=${FLAT_TIMEOUT:-3600}
while [ $# -gt 0 ]; do
    case $1 in
        --dev) dev=1 ;;
        --self-test) self_test=1 ;;
        --jobs) jobs=$2; shift ;;
        *) echo "usage: $0 [--dev] [--self-test] [--jobs N]"; exit 2 ;;
    esac
    shift
done

for tool in sta openroad timeout; do
    command -v $tool > /dev/null || { echo "FAIL missing tool: $tool"; echo "FLAT TIMING FAIL"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL FLOW_HOME is not set"; echo "FLAT TIMING FAIL"; exit 1; }
mkdir -p $out

# Development views
# With --dev the netlists and placement parasitics are written from the placed databases, which are copied first
# because a level's flow may be writing them. No level has a clock tree at placement, so the propagated clock is
# the bare clock net and the slacks mean nothing.
if [ $dev = 1 ]; then
    views=$out/dev
    mkdir -p $views/odb
    for level in brant_l2s l2s_tag l2s_bank; do
        mkdir -p $views/$level
        cp build/$level/4_place.odb $views/odb/$level.odb || { echo "FLAT TIMING FAIL"; exit 1; }
        if ! LEVEL=$level BUILD_DIR=build/$level PLATFORM_DIR=$FLOW_HOME/platforms/asap7 PARTITION_ROOT=build THREADS=1 \
            ODB=$views/odb/$level.odb OUT=$views/$level \
            nice openroad -no_init -no_splash -threads 1 -exit tests/flat_timing/dev_views.tcl > $views/$level.log 2>&1; then
            tail -5 $views/$level.log
            echo "FAIL development views of $level"
            echo "FLAT TIMING FAIL"
            exit 1
        fi
        grep '^dev views' $views/$level.log
    done
fi

# One session; its summary line and report land in REPORTS
session() {
    local name=$1 corner=$2 mode=$3 view_root=$4 extra=$5
    local reports=$out/reports/$name
    rm -rf $reports
    mkdir -p $reports
    CORNER=$corner MODE=$mode VIEWS=$view_root REPORTS=$reports EXTRA_SDC=$extra \
        nice timeout $timeout sta -no_splash -threads 1 -exit tests/flat_timing/flat.tcl > $reports/session.log 2>&1
    echo $? > $reports/status
}

wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
}

# Final views, all present
missing=0
for level in brant_l2s l2s_tag l2s_bank; do
    for kind in v spef; do
        if [ ! -r $views/$level/final.$kind ]; then
            echo "FAIL missing $views/$level/final.$kind"
            missing=1
        fi
    done
done
if [ $missing = 1 ]; then
    echo "FLAT TIMING FAIL"
    exit 1
fi
sessions=""
if [ $self_test = 0 ]; then
    sessions="SS_func SS_shift TT_func TT_shift FF_func FF_shift"
fi

# Views for the bad cases
# The bank's SPEF is left out of a copy of the views. The other case redefines the functional clock at 100 ps.
# With --self-test only these two sessions run.
mkdir -p $out/cases/missing_spef
for level in brant_l2s l2s_tag l2s_bank; do
    mkdir -p $out/cases/missing_spef/$level
    ln -sf "$(realpath $views/$level/final.v)" $out/cases/missing_spef/$level/final.v
    if [ $level != l2s_bank ]; then
        ln -sf "$(realpath $views/$level/final.spef)" $out/cases/missing_spef/$level/final.spef
    fi
done
rm -f $out/cases/missing_spef/l2s_bank/final.spef

# Sessions
for name in $sessions; do
    wait_for_slot
    session $name ${name%_*} ${name#*_} $views "" &
done
wait_for_slot
session case_missing_spef TT func $out/cases/missing_spef "" &
wait_for_slot
session case_short_period TT func $views tests/cases/flat_timing_short_period.sdc &
wait

# Results, also kept in reports/summary.txt
summary=$out/reports/summary.txt
: > $summary
say() {
    echo "$*" | tee -a $summary
}
failed=0
for name in $sessions; do
    reports=$out/reports/$name
    status=$(cat $reports/status)
    if [ -s $reports/summary.txt ]; then
        say "$(cat $reports/summary.txt)"
        grep -q ': PASS$' $reports/summary.txt && [ "$status" = 0 ] || failed=1
    else
        tail -3 $reports/session.log
        say "${name/_/ }: no result, exit status $status (see $reports/session.log)"
        failed=1
    fi
done

reports=$out/reports/case_missing_spef
if [ "$(cat $reports/status)" != 0 ] && grep -q "missing $out/cases/missing_spef/l2s_bank/final.spef" $reports/session.log; then
    say "case missing bank SPEF: rejected as required"
else
    say "FAIL case missing bank SPEF: not rejected (see $reports/session.log)"
    failed=1
fi
reports=$out/reports/case_short_period
if [ "$(cat $reports/status)" != 0 ] && grep -q ': FAIL$' $reports/summary.txt 2>/dev/null \
    && grep -Eq '^ *100\.0 +100\.0 +clock clk \(rise edge\)' $reports/setup.rpt; then
    say "case tests/cases/flat_timing_short_period.sdc: rejected as required ($(grep -o 'setup [^)]*)' $reports/summary.txt))"
else
    say "FAIL case tests/cases/flat_timing_short_period.sdc: not rejected (see $reports/session.log)"
    failed=1
fi

if [ $self_test = 1 ]; then
    [ $failed = 0 ] && say "FLAT TIMING SELF-TEST PASS" || say "FLAT TIMING SELF-TEST FAIL"
else
    [ $failed = 0 ] && say "FLAT TIMING PASS" || say "FLAT TIMING FAIL"
fi
exit $failed
