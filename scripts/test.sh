#!/bin/bash
# ------------------------------------------------------------------
# test.sh    Project test suite run by make test and CI
# ------------------------------------------------------------------
# Each step runs even when an earlier one failed; the last line counts them.

set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON:-python3}
threads=${THREADS:-4}
logs=build/test
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), see $logs/$name.log"
        tail -20 "$logs/$name.log"
    fi
}

# Sign-off verdict lines: PARTIAL is the best a partial run can give
signoff_config() {
    local config=$1
    local out=$2
    shift 2
    signoff run "signoff/$config.toml" -j "$threads" --out "$out" "$@" || return 1
}

signoff_step() {
    signoff_config lbp_tracker "$@"
}

# ------------------------------------------------------------------
# Model and unit benches
# ------------------------------------------------------------------

step model        "$python" -m pytest -q tests/test_model.py
step unit         tests/unit/run.sh
step xprop        tests/xprop/run.sh
step bound        scripts/update_bound.sh
step kit          tests/kit/run.sh build/test/kit

# ------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage
# ------------------------------------------------------------------

step function     signoff_step build/signoff/function --only lock,design,bench,mutants,coverage
step saturation   env THREADS="$threads" tests/eco/saturation_mutants.sh

# ------------------------------------------------------------------
# Flow through placement, with its own checks
# ------------------------------------------------------------------

step place        make place THREADS="$threads"
step floorplan    "$python" scripts/check_floorplan.py build/lbp_tracker/4_place.odb --require-chains --require-density
step spares       "$python" scripts/check_spares.py build/lbp_tracker/4_place.odb
step scan         tests/scan/run.sh build/lbp_tracker/4_place.v
step early        signoff_step build/signoff/early --early build/lbp_tracker/4_place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
