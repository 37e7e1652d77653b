#!/bin/sh
# Final-layout targets of the slice, from the repository root
# usage: tests/layout_targets/check.sh BANK_ODB TAG_ODB TOP_ODB  (TARGETS may name a file of other targets)
if [ $# -ne 3 ]; then
    echo "usage: $0 BANK_ODB TAG_ODB TOP_ODB" >&2
    echo "layout targets: FAIL"
    exit 2
fi
limit=900
check="timeout $limit nice openroad -no_init -no_splash -threads 1 -exit tests/layout_targets/check.tcl"
status=0
partition_cells=""

# One level per run, since OpenROAD holds one database at a time
run_level() {
    level=$1
    odb=$2
    shift 2
    if [ ! -f "$odb" ]; then
        echo "FAIL $level database $odb is missing"
        status=1
        return
    fi

    output=$(LEVEL=$level ODB=$odb PARTITION_CELLS=$partition_cells $check 2>&1)
    code=$?
    echo "$output" | grep -E '^(PASS|FAIL) '
    if [ $code -eq 124 ]; then
        echo "FAIL $level check timed out after $limit s"
        status=1
    elif echo "$output" | grep -q '^FAIL '; then
        status=1
    elif [ $code -ne 0 ]; then
        echo "FAIL $level check stopped with exit code $code:"
        echo "$output" | tail -5 | sed 's/^/    /'
        status=1
    fi
    # The partitions' counts go on to the top's run for the slice figure
    counts=$(echo "$output" | sed -n "s/^[A-Z]* $level slvt .*(\([0-9]*\) of \([0-9]*\) cells).*/\1 \2/p")
    if [ -n "$counts" ]; then
        partition_cells="$partition_cells $level $counts"
    fi

    for figure in "$@"; do
        if ! echo "$output" | grep -qE "^(PASS|FAIL) $figure "; then
            echo "FAIL $level check printed no \"$figure\" figure"
            status=1
        fi
    done
}

run_level l2s_bank "$1" "l2s_bank utilization" "l2s_bank slvt"
run_level l2s_tag "$2" "l2s_tag utilization" "l2s_tag slvt"
run_level brant_l2s "$3" "brant_l2s slvt" "brant_l2s channel" "brant_l2s outline" "slice slvt"

if [ $status -eq 0 ]; then
    echo "layout targets: PASS"
else
    echo "layout targets: FAIL"
fi
exit $status
