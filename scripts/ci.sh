#!/usr/bin/env bash
# ==========================================================================
# ci.sh : continuous integration steps and their summary
# ==========================================================================
# Every step runs, even after a failure, so that one landing shows all
# misses. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results
: > "$results"

# A short reason ahead of a failed step's tail: the first error lines of
# its log and of the stage logs that it names, and the free space left.
reason() {
    local log=$1
    local stage_logs
    grep -m 5 -i -E "error|no space|killed|cannot|miss" "$log" | cut -c1-200 | sed 's/^/reason: /'
    stage_logs=$(grep -o -E "build/[A-Za-z0-9_./-]+\.log" "$log" | sort -u | head -10)
    for stage_log in $stage_logs; do
        if [ ! -s "$stage_log" ]; then
            echo "reason: $stage_log is missing or empty"
        fi
    done
    df -Pk build/ | awk 'NR == 2 {printf "reason: %d GB free under build/\n", $4 / 1048576}'
}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "PASS $name" >> "$results"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "FAIL $name ($((SECONDS - start)) s)"
        reason "$log"
        tail -15 "$log"
    fi
    grep -h "^SIGNOFF \|^figures:\|^PASS \|^FAIL \|^        fail\|^placed:" "$log" | head -30 || true
}

# Independent steps run side by side with the foreground ones. Each keeps
# its own log, and its summary is printed when it is joined.
background_pids=()
background_names=()

background() {
    local name=$1
    step "$@" > "build/ci/$name.summary" 2>&1 &
    background_pids+=($!)
    background_names+=("$name")
}

join_steps() {
    local index
    for index in "${!background_pids[@]}"; do
        wait "${background_pids[$index]}"
        cat "build/ci/${background_names[$index]}.summary"
    done
    background_pids=()
    background_names=()
}

# signoff verdicts other than FAIL and ERROR
signoff_step() {
    local name=$1
    shift
    local out=build/ci/signoff_$name
    signoff run "$@" --out "$out" || return 1
    local verdict
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$out/report.json")
    case "$verdict" in
        PASS|OPEN|PARTIAL) return 0 ;;
        *) echo "verdict $verdict"; return 1 ;;
    esac
}

# free space first: a full disk stops the top's last stage without a log
step disk_space scripts/disk_space.sh build 10
step disk_space_fails tests/cases/disk_space_bad.sh build/ci/disk_space_bad

# sources, side by side with the tile's layout
background tile_function signoff_step tile_function signoff/ann_tile.toml --only lock,design,bench,coverage,mutants
background engine_function signoff_step engine_function signoff/ann_engine.toml --only lock,design,bench,coverage,mutants
step tool_versions make tool-versions
step lint make lint
step leaf_fetch_bench make bench-leaf-fetch
step reset_xcheck make reset-xcheck

# tile layout
step tile_flow make tile
join_steps
background tile_early signoff_step tile_early signoff/ann_tile.toml --early build/ann_tile/place/ann_tile.def
step tile_verdict scripts/flow_verdict.sh ann_tile build/ann_tile/eco/ann_tile.log final build/ann_tile/eco/ann_tile_report.log
step tile_floorplan make check-floorplan-tile
step floorplan_check_fails make check-floorplan-bad

# engine layout, beside the tile's early sign-off
step engine_flow make engine
join_steps
background engine_early signoff_step engine_early signoff/ann_engine.toml --early build/ann_engine/place/ann_engine.def
step engine_verdict scripts/flow_verdict.sh ann_engine build/ann_engine/final/ann_engine.log final build/ann_engine/final/ann_engine_report.log
step engine_floorplan make check-floorplan-engine

# equivalence of each level's last netlist
step equiv make equiv
step equiv_fails make equiv-bad

# own checks of the layouts
step own_checks make scan-shift-tile scan-shift-engine slvt-share spare-cover id-read
step own_checks_fail make own-checks-bad
# Flat timing misses count as they do for the flow: listed ones pass.
flat_timing() {
    make -j2 flat-timing > build/ci/flat_run.log 2>&1
    grep -h "^flat:" build/ci/flat_run.log
    scripts/flat_verdict.sh build/ci/flat_run.log
}
step flat_timing flat_timing
step flat_timing_fails make flat-timing-bad
step flat_verdict_fails tests/cases/flat_verdict_bad.sh build/ci/flat_run.log build/ci/flat_verdict_bad
join_steps

passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "failed steps: $(grep "^FAIL " "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
