#!/usr/bin/env bash
# ==========================================================================
# reset_drop.sh : RTL copy with the input stream's ready left unreset
# ==========================================================================
set -euo pipefail

target=$1

rm -rf "$target"
mkdir -p "$target"
cp -r rtl model "$target"/

# s_axis_tready keeps its power-up value through the reset.
file=$target/rtl/spine/stream_in.sv
sed -i "/^ *if (rst) begin/,/^ *end else begin/{/^ *s_axis_tready <= 1'b0;/d}" "$file"
if cmp -s rtl/spine/stream_in.sv "$file"; then
    echo "reset_drop: no reset of s_axis_tready found" >&2
    exit 1
fi
