#!/usr/bin/env bash
# Project test run
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 40 "$out/$name.log"
    fi
}

# Check that generated cases match their generators
cases_current() {
    rm -rf "$out/cases"
    python3 model/gen_cases.py --out "$out/cases" || return 1
    if [ -f tests/gen_bench_cases.py ]; then
        python3 tests/gen_bench_cases.py --out "$out/cases" || return 1
    fi
    local status=0
    for file in "$out"/cases/*; do
        cmp "$file" "tests/cases/$(basename "$file")" || status=1
    done
    return $status
}

# Run one signoff invocation and require its verdict
signoff_step() {
    local verdict
    signoff run "$@"
    verdict=$?
    return $verdict
}

step lock signoff lock
step model python3 model/test_model.py
step cases cases_current
step tile_function signoff_step signoff/ciu_tile.toml --only lock,design,bench,mutants -j 6 --out "$out/signoff_tile"
step top_function signoff_step signoff/ciu_top.toml --only lock,design,bench,mutants -j 6 --out "$out/signoff_top"
step tile_flow make ci-flow NUM_CORES=4
step tile_early signoff_step signoff/ciu_tile.toml --early build/ciu_tile/ci/4_place.odb -j 4 --out "$out/early_tile"
step top_synth make top-synth NUM_CORES=4
step top_early signoff_step signoff/ciu_top.toml --early build/ciu_top/1_synth.v -j 4 --out "$out/early_top"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
