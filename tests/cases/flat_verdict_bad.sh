#!/usr/bin/env bash
# ==========================================================================
# flat_verdict_bad.sh : flat verdict on misses that pending does not list
# ==========================================================================
# Usage: flat_verdict_bad.sh LOG FOLDER. Adds one hold miss and one skew
# miss to a copy of a real flat log; the verdict must fail on each.

set -u
log=$1
folder=$2
mkdir -p "$folder"

for miss in "flat: MISS FF func hold -1.0 ps, failing endpoints 1" \
            "flat: MISS SS func clk skew 130.0 ps over 120.0 ps, a to b"; do
    cp "$log" "$folder/flat.log"
    echo "$miss" >> "$folder/flat.log"
    if scripts/flat_verdict.sh "$folder/flat.log" > "$folder/verdict.log" 2>&1; then
        echo "flat_verdict passed an unlisted miss: $miss"
        exit 1
    fi
    grep -qxF "$miss" "$folder/verdict.log" || { cat "$folder/verdict.log"; exit 1; }
done
echo "flat_verdict failed on both unlisted misses, as it must"
