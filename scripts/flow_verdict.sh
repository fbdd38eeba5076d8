#!/usr/bin/env bash
# ==========================================================================
# flow_verdict.sh : router faults and negative slack against pending
# ==========================================================================
# Usage: flow_verdict.sh LEVEL LOG [TAG]. Reads the last stage's summary
# lines (TAG: setup worst ...; default final) and fails on router
# violations or negative slack that signoff/pending does not list.

set -u
level=$1
log=$2
tag=${3:-final}
pending=signoff/pending

if [ ! -s "$log" ]; then
    echo "flow_verdict: $log is missing or empty"
    exit 1
fi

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
done < <(sed -n "s/^$tag: \([A-Z]*\) setup worst \([-0-9.]*\) ps.*hold worst \([-0-9.]*\) ps.*/\1 \2 \3/p" "$log")
if [ "$corners" -lt 2 ]; then
    echo "flow_verdict: $corners corners reported in $log, two expected"
    exit 1
fi

echo "flow_verdict: $level $violations router violations, $misses misses not pending"
[ "$misses" -eq 0 ]
