#!/usr/bin/env bash
# ==========================================================================
# spare_cover_bad.sh : spare cover check on cut spares and a moved rev cell
# ==========================================================================
# Usage: spare_cover_bad.sh DEF FOLDER LEF [LEF ...]. The layout as given
# must pass, so that each failure below is the edit's own.

set -u
if [ $# -lt 3 ] || [ ! -r "$1" ]; then
    echo "usage: spare_cover_bad.sh DEF FOLDER LEF [LEF ...]" >&2
    exit 2
fi
layout=$1
folder=$2
shift 2
lefs=("$@")
mkdir -p "$folder"

level=$(awk '$1 == "DESIGN" { print $2; exit }' "$layout")
revision=()
if [ "$level" = ann_engine ]; then
    value=$(sed -nE "s/.*localparam logic \[7:0\] REVISION = 8'h([0-9a-fA-F]{2});.*/\1/p" rtl/spine/ann_engine.sv)
    if [ -z "$value" ]; then
        echo "spare_cover_bad: no REVISION in rtl/spine/ann_engine.sv"
        exit 1
    fi
    revision=(--revision "0x$value")
fi

check() {
    scripts/spare_cover.py "$1" "${lefs[@]}" --level "$level" "${revision[@]}" \
        --report "$folder/$2.rpt" > "$folder/$2.log" 2>&1
}

verdict() {
    tail -1 "$folder/$1.rpt" 2>/dev/null
}

# ============================================================ as given
if ! check "$layout" given; then
    tail -20 "$folder/given.log"
    echo "spare_cover_bad: the layout as given does not pass, so the cases below prove nothing"
    exit 1
fi
echo "given     $(verdict given)"

# ======================================================= spares cut away
region=$(tests/cases/spare_cut.py region "$layout" "$folder/region.def" "${lefs[@]}") || exit 1
read -r left bottom right top clusters <<< "$region"
if check "$folder/region.def" region; then
    echo "spare_cover passed a layout without the $clusters south-west clusters"
    exit 1
fi
echo "region    $(verdict region)"
if ! verdict region | grep -qE "^spare_cover: FAIL $level: [0-9]+ uncovered cells?, worst [0-9.]+ um$"; then
    echo "spare_cover_bad: the cut layout failed for another reason than cover"
    exit 1
fi

# Every listed cell must lie within the cover radius of the cut quarter.
listed=$(awk '/^=+ Uncovered cells/ { inside = 1; next }
              inside && /^-+ / { rows = 1; next }
              rows && NF == 0 { exit }
              rows { print }' "$folder/region.rpt")
if [ -z "$listed" ]; then
    echo "spare_cover_bad: the report names no uncovered cell"
    exit 1
fi
stray=$(awk -v left="$left" -v bottom="$bottom" -v right="$right" -v top="$top" '
    { gsub(/[(),]/, " "); x = $3; y = $4
      if (x < left - 20 || x > right + 20 || y < bottom - 20 || y > top + 20) print }' <<< "$listed")
if [ -n "$stray" ]; then
    echo "spare_cover_bad: uncovered cells away from the cut quarter:"
    echo "$stray"
    exit 1
fi
echo "          $(wc -l <<< "$listed") uncovered cells listed, all within 20 um of the cut quarter"

# ===================================================== revision moved
if [ "$level" != ann_engine ]; then
    echo "spare_cover_bad: $level has no revision field, revision case not run"
    echo "spare_cover failed on the cut spares and passed the layout as given, as it must"
    exit 0
fi
driver=$(awk '/^=+ Revision field/ { inside = 1 } inside && $1 == "0" { print $(NF - 1); exit }' "$folder/given.rpt")
if [ "$driver" != high ] && [ "$driver" != low ]; then
    echo "spare_cover_bad: no driving cell for revision bit 0 in $folder/given.rpt"
    exit 1
fi
tests/cases/spare_cut.py shift "$layout" "$folder/revision.def" 0 "$driver" || exit 1
if check "$folder/revision.def" revision; then
    echo "spare_cover passed revision bit 0 with its $driver cell one site off"
    exit 1
fi
echo "revision  $(verdict revision)"
if [ "$(verdict revision)" != "spare_cover: FAIL $level: revision bit 0: pair does not abut" ]; then
    echo "spare_cover_bad: the moved cell failed for another reason than bit 0's abutment"
    exit 1
fi
echo "spare_cover failed on the cut spares and the moved revision cell, and passed the layout as given, as it must"
