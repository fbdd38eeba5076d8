#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh : shift simulation through every chain of one level
# ==========================================================================
set -euo pipefail

level=$1
out=$2
netlist=$3
tile_netlist=${4:-}

fail() {
    echo "MISS  $*"
    echo "scan_shift: $level FAIL"
    exit 1
}

case $level in
    ann_tile)
        bench=scan_shift_tile_tb
        chains=4
        ;;
    ann_engine)
        bench=scan_shift_engine_tb
        chains=20
        [[ -n $tile_netlist ]] || fail "the top needs the tile netlist"
        ;;
    *)
        fail "unknown level $level"
        ;;
esac
for file in "$netlist" $tile_netlist; do
    [[ -s $file ]] || fail "no netlist $file"
done
: "${SIM_RUN:?}" "${KIT_MODELS:?}" "${MACRO_MODELS:?}"

mkdir -p "$out/models"
rm -f "$out"/models/*

# ============================================================ cell models
# The kit has models of its RVT cells only. The other flavours have the
# same function, so each gets a renamed copy.
for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$KIT_MODELS"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | sort | tail -1)
    [[ -n $model ]] || fail "no kit model of the $group cells in $KIT_MODELS"
    for vt in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out/models/${vt}_$group.v"
    done
done
[[ -s $KIT_MODELS/empty.v ]] || fail "no kit model of the tap and fill cells"
for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$KIT_MODELS/empty.v" > "$out/models/${vt}_physical.v"
done

# ================================================================ flops
count_cells() {
    grep -cE "^ *$1[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " "$2" || true
}

# Spare flops are tied off and kept off the chains on purpose, and only
# those are allowed outside them.
count_spares() {
    grep -cE '^ *DFFHQN[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ \\?spare_[0-9]+_dff[01] ' "$1" || true
}

level_flops=$(count_cells SDFH "$netlist")
plain_flops=$(count_cells '(DFF|ASYNC_DFF|DHL|DLL)' "$netlist")
spare_flops=$(count_spares "$netlist")
tile_flops=0
if [[ -n $tile_netlist ]]; then
    tile_flops=$(count_cells SDFH "$tile_netlist")
    plain_flops=$((plain_flops + $(count_cells '(DFF|ASYNC_DFF|DHL|DLL)' "$tile_netlist")))
    spare_flops=$((spare_flops + $(count_spares "$tile_netlist")))
fi
(( level_flops > 0 )) || fail "no scan flops in $netlist"
(( plain_flops == spare_flops )) || fail "$((plain_flops - spare_flops)) plain flops or latches, which no chain reaches"
echo "spare flops, off the chains: $spare_flops"

# A chain more than twice the mean length of its level shows as no match.
own_chains=4
cycles=$(( 2 * ((level_flops + own_chains - 1) / own_chains) + 512 ))

# ============================================================ simulation
# The whole top shifts in under a minute, so ten minutes mean a hang.
log=$out/$level.log
if ! timeout 600 $SIM_RUN --top $bench tb/scan_shift_tb.sv "$netlist" $tile_netlist $MACRO_MODELS \
        "$out"/models/*.v +cycles=$cycles > "$log" 2>&1; then
    grep -E "^CHAIN" "$log" || tail -20 "$log"
    fail "simulation failed, see $log"
fi
grep -qx "SCAN PASS" "$log" || { tail -20 "$log"; fail "no SCAN PASS in $log"; }

# =============================================================== lengths
declare -A length
while read -r word chain field value rest; do
    [[ $word == CHAIN && $field == LENGTH && $chain =~ ^[0-9]+$ ]] || fail "unread line: $word $chain $field $value $rest"
    (( chain < chains )) && [[ -z ${length[$chain]:-} ]] || fail "chain $chain reported twice or out of range"
    length[$chain]=$value
done < <(grep -E "^CHAIN " "$log")
(( ${#length[@]} == chains )) || fail "${#length[@]} chain results, $chains expected"

sum_chains() {
    local total=0
    for ((chain = $1; chain <= $2; chain++)); do
        total=$((total + length[$chain]))
    done
    echo $total
}

# Every scan flop must lie on exactly one chain, so the chains of each
# block add up to its scan flops.
report=$out/$level.rpt
{
    printf "%-6s %8s\n" chain length
    for ((chain = 0; chain < chains; chain++)); do
        printf "%-6s %8s\n" "$chain" "${length[$chain]}"
    done
} > "$report"

misses=0
check_sum() {
    local name=$1 first=$2 last=$3 flops=$4 total
    total=$(sum_chains "$first" "$last")
    printf "%-12s chains %2d to %2d  %6d flops on chains  %6d scan flops\n" \
        "$name" "$first" "$last" "$total" "$flops" >> "$report"
    if (( total != flops )); then
        echo "MISS  $name: $total flops on chains $first to $last, $flops scan flops"
        misses=$((misses + 1))
    fi
}

if [[ $level == ann_tile ]]; then
    check_sum ann_tile 0 3 "$level_flops"
else
    for tile in 0 1 2 3; do
        check_sum "u_tile$tile" $((4 * tile)) $((4 * tile + 3)) "$tile_flops"
    done
    check_sum ann_engine 16 19 "$level_flops"
fi

cat "$report"
(( misses == 0 )) || { echo "scan_shift: $level FAIL"; exit 1; }
echo "scan_shift: $level, $chains chains, $cycles shift cycles, PASS"
