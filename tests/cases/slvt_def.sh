#!/usr/bin/env bash
# ==========================================================================
# slvt_def.sh : small placed DEF with a chosen SLVT cell count
# ==========================================================================
set -euo pipefail

target=$1
slvt=$2
rvt=$3

# Ten tap and fill cells ride along. Counted as logic, they would pull an
# SLVT share of 30% down to 15%.
{
    echo "VERSION 5.8 ;"
    echo "DIVIDERCHAR \"/\" ;"
    echo "BUSBITCHARS \"[]\" ;"
    echo "DESIGN slvt_case ;"
    echo "UNITS DISTANCE MICRONS 1000 ;"
    echo "DIEAREA ( 0 0 ) ( 20000 20000 ) ;"
    echo "COMPONENTS $((slvt + rvt + 10)) ;"
    for ((index = 0; index < slvt; index++)); do
        echo "    - fast_$index NAND2x2_ASAP7_75t_SL + PLACED ( $((index * 1000)) 0 ) N ;"
    done
    for ((index = 0; index < rvt; index++)); do
        echo "    - slow_$index NAND2x2_ASAP7_75t_R"
        echo "      + PLACED ( $((index * 1000)) 1080 ) N ;"
    done
    for ((index = 0; index < 5; index++)); do
        echo "    - tap_$index TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( $((index * 1000)) 2160 ) N ;"
        echo "    - fill_$index FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( $((index * 1000)) 3240 ) N ;"
    done
    echo "END COMPONENTS"
    echo "END DESIGN"
} > "$target"
