#!/usr/bin/env bash
# ==========================================================================
# flat_verdict.sh : flat timing misses against pending
# ==========================================================================
# Usage: flat_verdict.sh LOG. Reads the flat: lines that make flat-timing
# printed and fails on a miss that signoff/pending does not list. Only
# setup and hold misses can be listed, as flat_timing_setup and
# flat_timing_hold. Skew, budget, parasitics and input misses never can.

set -u
log=$1
pending=signoff/pending

if [ ! -s "$log" ]; then
    echo "flat_verdict: $log is missing or empty"
    exit 1
fi

sessions=$(grep -c "^flat: [A-Z]* [a-z]* setup " "$log")
if [ "$sessions" -ne 4 ]; then
    echo "flat_verdict: $sessions session summaries in $log, four expected"
    exit 1
fi

misses=0
while read -r line; do
    key=""
    case "$line" in
        "flat: MISS "[A-Z]*" "[a-z]*" setup "*) key=flat_timing_setup ;;
        "flat: MISS "[A-Z]*" "[a-z]*" hold "*)  key=flat_timing_hold ;;
    esac
    if [ -n "$key" ] && grep -q "^${key}[[:space:]]" "$pending" 2>/dev/null; then
        echo "pending ($key): ${line#flat: MISS }"
    else
        echo "$line"
        misses=$((misses + 1))
    fi
done < <(grep "^flat: MISS" "$log")

echo "flat_verdict: $misses misses not pending"
[ "$misses" -eq 0 ]
