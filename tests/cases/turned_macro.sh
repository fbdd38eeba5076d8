#!/usr/bin/env bash
# ==========================================================================
# turned_macro.sh : placed tile with one leaf buffer turned to R0
# ==========================================================================
set -euo pipefail

source_def=$1
bad_def=$2

# DEF's FN is MY, the tile's macro orientation; N is R0.
sed -E '/^ *- u_leaf\.u_buffer0\.u_macro fakeram7_128x64 /s/\) FN ;/) N ;/' "$source_def" > "$bad_def"
if cmp -s "$source_def" "$bad_def"; then
    echo "turned_macro: no leaf buffer macro found in $source_def" >&2
    exit 1
fi
