#!/bin/sh
# Passes only where a sign-off run's report gives the verdict PASS; a missing or unreadable report fails
# usage: flow/scripts/signoff_verdict.sh build/signoff/LEVEL
report=$1/report.json
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>/dev/null)
if [ "$verdict" = PASS ]; then
    echo "$1: SIGNOFF PASS"
    exit 0
fi
echo "$1: sign-off verdict ${verdict:-not read from $report}, not PASS"
exit 1
