#!/bin/bash
# ------------------------------------------------------------------
# run.sh    Kit update check on good and bad builds
# ------------------------------------------------------------------
# Usage: tests/kit/run.sh [scratch folder; default /tmp/kit_test]

set -uo pipefail
cd "$(dirname "$0")/../.."

scratch=${1:-/tmp/kit_test}
python=${PYTHON:-python3}
kit_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
slow_lib=sg13g2_stdcell_slow_1p08V_125C.lib
status=0
mkdir -p "$scratch"

expect_fail() {
    local name=$1 log=$2 reason=$3
    if [ "$4" -ne 1 ]; then
        echo "FAIL $name: the check exited with $4, expected 1"
        status=1
    elif grep -q 'the check crashed' "$log" || ! grep -qF "$reason" "$log"; then
        echo "FAIL $name: the check failed without reporting '$reason'"
        status=1
    else
        echo "PASS $name: rejected ($(grep -c '^FAIL ' "$log") problems)"
    fi
}

# ------------------------------------------------------------------
# Correct update
# ------------------------------------------------------------------

rm -rf "$scratch/good"
if ! timeout 300 $python scripts/kit_update.py "$scratch/good" > "$scratch/good_build.log" 2>&1; then
    cat "$scratch/good_build.log"
    echo "FAIL good build: kit_update.py failed"
    exit 1
fi
timeout 300 $python scripts/check_kit_update.py "$scratch/good" > "$scratch/good_check.log" 2>&1
result=$?
if [ $result -eq 0 ] && [ "$(tail -1 "$scratch/good_check.log")" = PASS ]; then
    echo "PASS good build: accepted"
else
    grep '^FAIL' "$scratch/good_check.log" | head -10
    echo "FAIL good build: the check exited with $result"
    status=1
fi

# ------------------------------------------------------------------
# Wrong capacitance factor
# ------------------------------------------------------------------

rm -rf "$scratch/factor"
if ! timeout 300 $python scripts/kit_update.py "$scratch/factor" --factor 1.05 > "$scratch/factor_build.log" 2>&1; then
    cat "$scratch/factor_build.log"
    echo "FAIL wrong factor: kit_update.py failed"
    exit 1
fi
timeout 300 $python scripts/check_kit_update.py "$scratch/factor" > "$scratch/factor_check.log" 2>&1
expect_fail "wrong factor" "$scratch/factor_check.log" "is not 1.10 x" $?

# ------------------------------------------------------------------
# One banned cell left in the slow Liberty
# ------------------------------------------------------------------

# Every other banned group is cut from the kit's file by its lines,
# so the fixture differs from the good build by one cell only.
kept=$(awk '$2 == "inverter" { print $1; exit }' "$scratch/good/banned_cells.txt")
others=$(awk -v kept="$kept" '!/^#/ && $1 != kept { print $1 }' "$scratch/good/banned_cells.txt")
if [ -z "$kept" ] || [ -z "$others" ]; then
    echo "FAIL banned cell left in: no inverter or no other cell in banned_cells.txt"
    exit 1
fi
rm -rf "$scratch/leftover"
cp -r "$scratch/good" "$scratch/leftover"
head -1 "$scratch/good/lib/$slow_lib" > "$scratch/leftover/lib/$slow_lib"
awk -v names="$others" '
    BEGIN { count = split(names, list, "\n"); for (i = 1; i <= count; i++) drop["  cell (" list[i] ") {"] = 1 }
    skipping && $0 == "  }" { skipping = 0; next }
    skipping { next }
    $0 in drop { skipping = 1; next }
    { print }' "$kit_lib/$slow_lib" >> "$scratch/leftover/lib/$slow_lib"
timeout 300 $python scripts/check_kit_update.py "$scratch/leftover" > "$scratch/leftover_check.log" 2>&1
expect_fail "banned cell left in" "$scratch/leftover_check.log" "banned cell $kept (inverter) is still present" $?

if [ $status -eq 0 ]; then
    echo PASS
else
    echo FAIL
fi
exit $status
