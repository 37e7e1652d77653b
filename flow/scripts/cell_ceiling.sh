#!/bin/sh
# Stop when synthesis exceeds 1.5 times the specification's cell count
level=$1
stat=$2
limits=signoff/$level.limits.toml
cells=$(awk '/cells$/ {print $1; exit}' "$stat")
planned=$(awk -F'= *' '/^cells *=/ {print $2; exit}' "$limits")
ceiling=$((planned * 3 / 2))
echo "$level: $cells cells after synthesis, ceiling $ceiling"
[ "$cells" -le "$ceiling" ]
