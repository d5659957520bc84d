#!/bin/bash
# ------------------------------------------------------------------
# saturation_mutants.sh    Counter limits against mutants
# ------------------------------------------------------------------
# Usage: tests/eco/saturation_mutants.sh [SCRATCH_DIR]

set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/mutants/saturation}
threads=${THREADS:-4}
python=${PYTHON:-python3}
status=0

fail() {
    echo "$1"
    echo FAIL
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -d "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out" || fail "cannot make $out"
rtl=$($python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "no RTL file list in design.json"

# Expectations
# Each of the first four mutants takes one counter's limit out of the
# RTL. The fifth has the dropped count's late detector term read bits
# 15 to 3, so that the count stops at 0xFFFB and the bench's check of the
# late term against bits 15 to 1 fails as well. The unit bench drives all
# four counters past 0xFFFF, and the top-level run only FRAMES_ABANDONED,
# so that run is left out (-) for the others. A failure counts only with
# an error line that names the counter.
expectations="
clean             pass  pass  -
frames_skipped    fail  -     skipped counter|FRAMES_SKIPPED
frames_abandoned  fail  fail  abandoned counter|FRAMES_ABANDONED
results_dropped   fail  -     dropped counter|RESULTS_DROPPED
config_refused    fail  -     refused counter|CONFIG_REFUSED
dropped_high      fail  -     dropped counter|RESULTS_DROPPED
"

# Copies
while read -r variant unit top pattern; do
    [ -n "$variant" ] || continue
    rm -rf "${out:?}/$variant"
    mkdir -p "$out/$variant/tests"
    cp -a rtl tb "$out/$variant/"
    cp -a tests/unit "$out/$variant/tests/"
    if [ "$variant" != clean ]; then
        patch -d "$out/$variant" -p1 --quiet < "tests/eco/saturation/$variant.patch" ||
            fail "tests/eco/saturation/$variant.patch does not apply to the RTL"
    fi
done <<< "$expectations"

# Clock gate cell with its latch primitive, as tb/run_local.sh builds it
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
    awk '/^primitive ihp_latch /,/^endprimitive/' "$cells/sg13g2_udp.v"
    awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" |
        sed -E 's/^\t(not|or|ihp_latch|and) \(/\t\1 u_\1 (/'
} > "$out/sg13g2_slgcp_1.v"

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------

# Flags of tests/unit/run.sh and tb/run_local.sh. Every build is given one
# thread and up to $threads builds run at once. The top-level bench is
# compiled without optimisation, which saves more than its one short run
# loses.
unit_bench() {
    local folder=$out/$1
    local start=$SECONDS
    if verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            -DFUNCTIONAL -j 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module trk_sequencer_tb \
            -Mdir "$folder/unit" -o bench \
            "$folder"/rtl/{trk_sync,trk_reset_sync,trk_regfile,trk_match,trk_sequencer}.sv \
            "$folder/tests/unit/trk_sequencer_tb.sv" > "$folder/unit.build.log" 2>&1; then
        local built=$SECONDS
        timeout 300 "$folder/unit/bench" +verilator+quiet > "$folder/unit.log" 2>&1
        echo "build $((built - start)) s, run $((SECONDS - built)) s" > "$folder/unit.time"
    else
        echo "build failed, see $folder/unit.build.log" > "$folder/unit.log"
    fi
}

top_bench() {
    local folder=$out/$1
    local start=$SECONDS
    if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j 1 \
            --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
            --top-module lbp_tracker_tb -Mdir "$folder/top" -o bench -I"$folder/rtl" \
            ${rtl//rtl\//$folder/rtl/} "$folder/tb/lbp_tracker_tb.sv" \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$out/sg13g2_slgcp_1.v" > "$folder/top.build.log" 2>&1; then
        local built=$SECONDS
        timeout 300 "$folder/top/bench" +verilator+seed+1 +test=saturate +period_ns=7.407 > "$folder/top.log" 2>&1
        echo "build $((built - start)) s, run $((SECONDS - built)) s" > "$folder/top.time"
    else
        echo "build failed, see $folder/top.build.log" > "$folder/top.log"
    fi
}

throttle() {
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n
    done
}

# The top-level builds take longest, so they start first
while read -r variant unit top pattern; do
    [ -n "$variant" ] && [ "$top" != - ] || continue
    throttle
    top_bench "$variant" &
done <<< "$expectations"
while read -r variant unit top pattern; do
    [ -n "$variant" ] || continue
    throttle
    unit_bench "$variant" &
done <<< "$expectations"
wait

# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------

# A run meets its expectation with a PASS as its last verdict, or with a
# FAIL and an error line that matches the pattern. No verdict never counts.
judge() {
    local variant=$1 bench=$2 want=$3 pattern=$4
    local log=$out/$variant/$bench.log
    local verdict
    local reason=""
    if [ "$bench" = unit ]; then
        verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1)
    else
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2)
    fi
    local first
    first=$(grep -m1 -E '^ERROR' "$log" | cut -c1-110)
    if [ -z "$verdict" ]; then
        reason="no verdict: $(tail -1 "$log")"
    elif [ "$want" = pass ] && [ "$verdict" != PASS ]; then
        reason="got $verdict: $first"
    elif [ "$want" = fail ] && [ "$verdict" != FAIL ]; then
        reason="got $verdict"
    elif [ "$want" = fail ] && ! grep -qE "^ERROR.*($pattern)" "$log"; then
        reason="got FAIL, but no error names the counter: $first"
    fi
    local took
    took=$(cat "$out/$variant/$bench.time" 2>/dev/null)
    if [ -z "$reason" ]; then
        printf '%-4s %-17s %-5s expected %-4s got %-4s (%s) %s\n' ok "$variant" "$bench" "$want" "$verdict" \
            "$took" "$first"
    else
        printf '%-4s %-17s %-5s expected %-4s %s\n' MISS "$variant" "$bench" "$want" "$reason"
        status=1
    fi
}

while read -r variant unit top pattern; do
    [ -n "$variant" ] || continue
    judge "$variant" unit "$unit" "$pattern"
    [ "$top" = - ] || judge "$variant" top "$top" "$pattern"
done <<< "$expectations"
grep -h -E '^(saturate:|FIGURE)' "$out/clean/top.log"

[ $status -eq 0 ] && echo PASS || echo FAIL
exit $status
