#!/bin/bash
# =============================================================================
# ci.sh : the checks run on every change
# =============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), log $logs/$name.log"
        tail -n 20 "$logs/$name.log"
    fi
}

# -----------------------------------------------------------------------------
# Physical flow of the tile, in the background
# -----------------------------------------------------------------------------

flow() {
    make gpl-tile \
        && make check-tile-floorplan TILE_CHECK_ODB=build/ptt_tile/global_placed.odb \
        && signoff run signoff/ptt_tile.toml --early build/ptt_tile/global_placed.odb \
               -j 4 --out build/signoff/ci_tile_early \
        && make synth-top-ci \
        && make check-capture-ci \
        && signoff run signoff/ptt_top.toml --early build/ptt_top_ci/synth.v \
               -D tile_views=build/ptt_top_ci/standin \
               -j 4 --out build/signoff/ci_top_early
}
flow > "$logs/flow.log" 2>&1 &
flow_job=$!

# -----------------------------------------------------------------------------
# Model, bench, coverage, mutants and the four-state run
# -----------------------------------------------------------------------------

# The tile's bench, coverage and mutants run beside the top's.
tile_function() {
    signoff run signoff/ptt_tile.toml --only lock,design,bench,coverage,mutants \
        -j 4 --out build/signoff/ci_tile
}
tile_function > "$logs/tile-function.log" 2>&1 &
tile_job=$!

step model python3 tests/test_model.py
step reset-view make --no-print-directory check-reset-view
step stage-stamps python3 tests/test_stage.py
step top-function signoff run signoff/ptt_top.toml --only lock,design,bench,coverage,mutants \
    -j 6 --out build/signoff/ci_top
step fourstate sh tests/fourstate/run.sh

if wait "$tile_job"; then
    passed=$((passed + 1))
    echo "PASS  tile-function"
else
    failed=$((failed + 1))
    failures="$failures tile-function"
    echo "FAIL  tile-function, log $logs/tile-function.log"
    tail -n 20 "$logs/tile-function.log"
fi

# -----------------------------------------------------------------------------
# Flow results
# -----------------------------------------------------------------------------

start=$SECONDS
if wait "$flow_job"; then
    passed=$((passed + 1))
    echo "PASS  flow (tile to global placement, floorplan check, AXI clock in capture, early sign-off of both levels)"
else
    failed=$((failed + 1))
    failures="$failures flow"
    echo "FAIL  flow, log $logs/flow.log"
    tail -n 40 "$logs/flow.log"
fi
grep -h "^SIGNOFF\|^FAIL\|^PASS\|^CHECK\|^CAPTURE\|^ok\|^fail" "$logs/flow.log" | head -40

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
