#!/usr/bin/env bash
# ==========================================================================
# id_read.sh : ID register read on the top's gate netlist
# ==========================================================================
set -euo pipefail

fail() {
    echo "MISS  $*"
    echo "id_read: ann_engine FAIL"
    exit 1
}

(( $# == 4 )) || fail "arguments: output folder, top netlist, tile netlist, expected ID"
out=$1
netlist=$2
tile_netlist=$3
expected=$4

# ================================================================ inputs
expected=${expected#0x}
expected=${expected//_/}
[[ $expected =~ ^[0-9A-Fa-f]{8}$ ]] || fail "expected ID $4 is not 8 hex digits"
expected=${expected,,}

: "${SIM_RUN:?}" "${KIT_MODELS:?}" "${MACRO_MODELS:?}"
bench=tb/id_read_tb.sv
for file in "$netlist" "$tile_netlist" "$bench" $MACRO_MODELS; do
    [[ -s $file ]] || fail "no file $file"
done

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

# ============================================================ simulation
# The run covers about 300 ns of both clocks, so ten minutes mean a hang.
log=$out/ann_engine.log
status=0
timeout 600 $SIM_RUN --top id_read_engine_tb "$bench" "$netlist" "$tile_netlist" $MACRO_MODELS \
    "$out"/models/*.v +expect=$expected > "$log" 2>&1 || status=$?
grep -E "^IDREAD " "$log" || true
(( status != 124 )) || fail "simulation timed out after 600 s, see $log"
(( status == 0 )) || { grep -q "^IDREAD " "$log" || tail -20 "$log"; fail "simulation failed, see $log"; }

# ================================================================ result
(( $(grep -c "^IDREAD value " "$log") == 1 )) || fail "not exactly one IDREAD value line in $log"
grep -qx "IDREAD PASS ann_engine, ID 0x$expected" "$log" || fail "no IDREAD PASS line for 0x$expected in $log"
echo "id_read: ann_engine, ID 0x$expected, PASS"
