#!/usr/bin/env bash
# ==========================================================================
# flow_verdict.sh : router faults and negative slack against pending
# ==========================================================================
# Usage: flow_verdict.sh LEVEL LOG [TAG [SLACK_LOG]]. Reads the router
# violation count from LOG and the slack lines (TAG: setup worst ...;
# default final) from SLACK_LOG, by default LOG, and fails on router
# violations or negative slack that signoff/pending does not list.

set -u
level=$1
log=$2
tag=${3:-final}
slack_log=${4:-$log}
pending=signoff/pending

for file in "$log" "$slack_log"; do
    if [ ! -s "$file" ]; then
        echo "flow_verdict: $file is missing or empty"
        exit 1
    fi
done

# rows of the project's own, such as ann_tile_flow_hold
listed() {
    grep -q "^${level}_flow_$1[[:space:]]" "$pending" 2>/dev/null
}

misses=0

# router violations
violations=$(sed -n 's/^final: \([0-9]*\) router violations.*/\1/p' "$log" | tail -1)
if [ -z "$violations" ]; then
    echo "flow_verdict: no router violation count in $log"
    exit 1
fi
if [ "$violations" -gt 0 ] && ! listed routing; then
    echo "MISS $level: $violations router violations"
    misses=$((misses + 1))
fi

# slack at each corner
corners=0
while read -r corner setup hold; do
    corners=$((corners + 1))
    if awk -v value="$setup" 'BEGIN { exit !(value < 0) }' && ! listed setup; then
        echo "MISS $level: setup $setup ps at $corner"
        misses=$((misses + 1))
    fi
    if awk -v value="$hold" 'BEGIN { exit !(value < 0) }' && ! listed hold; then
        echo "MISS $level: hold $hold ps at $corner"
        misses=$((misses + 1))
    fi
    echo "flow_verdict: $level $corner setup $setup ps, hold $hold ps"
done < <(sed -n "s/^$tag: \([A-Z]*\) setup worst \([-0-9.]*\) ps.*hold worst \([-0-9.]*\) ps.*/\1 \2 \3/p" "$slack_log")
if [ "$corners" -lt 2 ]; then
    echo "flow_verdict: $corners corners reported in $slack_log, two expected"
    exit 1
fi

echo "flow_verdict: $level $violations router violations, $misses misses not pending"
[ "$misses" -eq 0 ]
