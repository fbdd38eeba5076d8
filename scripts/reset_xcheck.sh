#!/usr/bin/env bash
# ==========================================================================
# reset_xcheck.sh : four-state reset run of one level's RTL
# ==========================================================================
set -euo pipefail

level=$1
out=$2
shift 2

fail() {
    echo "MISS  $*"
    echo "reset_xcheck: $level FAIL"
    exit 1
}

case $level in
    ann_tile)   bench=reset_xcheck_tile_tb ;;
    ann_engine) bench=reset_xcheck_engine_tb ;;
    *)          fail "unknown level $level" ;;
esac
(( $# > 0 )) || fail "no RTL files"
for file in "$@"; do
    [[ -s $file ]] || fail "no file $file"
done
: "${SIM_RUN:?}"

mkdir -p "$out"
log=$out/$level.log

if ! timeout 600 $SIM_RUN --top $bench tb/reset_xcheck_tb.sv "$@" > "$log" 2>&1; then
    grep -E "^XCHECK" "$log" || tail -20 "$log"
    fail "simulation failed, see $log"
fi
grep -E "^XCHECK (MISS|NOTE)" "$log" || true
grep -q "^XCHECK MISS" "$log" && fail "unknown control outputs after reset, see $log"
grep -E "^XCHECK PASS $level," "$log" || fail "no XCHECK PASS in $log"
echo "reset_xcheck: $level PASS"
