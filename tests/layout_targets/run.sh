#!/bin/sh
# Final-layout targets of the slice, then the same databases against the broken targets, which must fail
# usage: tests/layout_targets/run.sh [BANK_ODB TAG_ODB TOP_ODB], by default build/LEVEL/final.odb of each level
bank=${1:-build/l2s_bank/final.odb}
tag=${2:-build/l2s_tag/final.odb}
top=${3:-build/brant_l2s/final.odb}
check=tests/layout_targets/check.sh
bad_targets=tests/cases/layout_bad_targets.tcl

output=$($check "$bank" "$tag" "$top")
status=$?
echo "$output"

# The broken targets must add failures to those of the real ones, so they are seen to bite even when the layout misses
bad_output=$(TARGETS=$bad_targets $check "$bank" "$tag" "$top")
bad_status=$?
failures=$(echo "$output" | grep -c '^FAIL ')
bad_failures=$(echo "$bad_output" | grep -c '^FAIL ')
if [ $bad_status -eq 0 ] || [ "$bad_failures" -le "$failures" ]; then
    echo "FAIL $bad_targets added no failures to the layout check ($bad_failures against $failures)"
    exit 1
fi
echo "layout check rejects $bad_targets ($bad_failures failures against $failures)"
exit $status
