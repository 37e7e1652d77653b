#!/bin/sh
# Floorplan and scan check of one placed level, then the same database against the broken settings, which must fail
# usage: tests/floorplan_check/run.sh LEVEL ODB
level=$1
odb=$2
check="openroad -no_init -no_splash -threads 1 -exit tests/floorplan_check/check.tcl"

output=$(LEVEL=$level ODB=$odb $check 2>&1)
status=$?
echo "$output" | grep -E '^(FAIL|floorplan check)'

if LEVEL=$level ODB=$odb SETTINGS=tests/cases/floorplan_bad_settings.tcl $check > /dev/null 2>&1; then
    echo "FAIL the check passed tests/cases/floorplan_bad_settings.tcl"
    exit 1
fi
echo "floorplan check rejects tests/cases/floorplan_bad_settings.tcl"
exit $status
