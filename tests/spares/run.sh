#!/bin/bash
# ------------------------------------------------------------------
# run.sh    Spare cell check on scratch databases
# ------------------------------------------------------------------
# Usage: tests/spares/run.sh SCRATCH_DIR [PLACED_ODB]

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "$1"
    echo FAIL
    exit 1
}

[ $# -ge 1 ] || fail "usage: tests/spares/run.sh SCRATCH_DIR [PLACED_ODB]"
out=$1
source=${2:-build/lbp_tracker/4_place.odb}
status=0

command -v openroad > /dev/null || fail "openroad not found"
[ -s "$source" ] || fail "database $source not found"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.odb
echo "database $source ($(date -r "$source" '+%F %T'))"

# Lists and a damaged file
printf '%s\n' "sg13g2_dlygate4sd1_1 delay" "sg13g2_dlygate4sd2_1 delay" \
    "sg13g2_dlygate4sd3_1 delay" "sg13g2_buf_1 buffer" "sg13g2_inv_1 inverter" > "$out/banned.txt"
echo "sg13g2_buf_1" > "$out/broken.txt"
echo "not a database" > "$out/garbage.odb"
echo "spare_0_nand" > "$out/used.txt"
printf '%s\n' "spare_0_nand" "u_no_such_cell" > "$out/used_unknown.txt"
: > "$out/used_empty.txt"

# A run meets its expectation when the exit code is 0 for pass and 1 for
# fail and every pattern matches a line of its output.
check() {
    local name=$1 want=$2 odb=$3 options=$4
    shift 4
    # shellcheck disable=SC2086
    timeout 600 openroad -python -exit scripts/check_spares.py "$odb" $options \
        > "$out/$name.log" 2>&1
    local rc=$?
    local missed=""
    [ "$want" = pass ] && [ $rc -ne 0 ] && missed="exit code $rc"
    [ "$want" = fail ] && [ $rc -ne 1 ] && missed="exit code $rc"
    for pattern in "$@"; do
        grep -qE -- "$pattern" "$out/$name.log" || missed="$missed, no line '$pattern'"
    done
    local summary
    summary=$( { grep -E '^FAIL  ' "$out/$name.log"; grep -E '^(Spare area|Worst coverage)' "$out/$name.log"; } \
        | head -3 | tr -s ' ' | cut -c1-150 | paste -sd ';' -)
    if [ -z "$missed" ]; then
        printf '%-4s %-12s expected %-4s got exit %d: %s\n' ok "$name" "$want" $rc "$summary"
    else
        printf '%-4s %-12s expected %-4s %s\n' MISS "$name" "$want" "${missed#, }"
        status=1
    fi
}

# Spares
# A database from before the spare release gets clusters on a copy, and
# must itself fail for having none.
check source any "$source" "--banned $out/banned.txt"
if grep -qE '^Spare cells +0$' "$out/source.log"; then
    given=$out/given.odb
    timeout 900 openroad -python -exit tests/spares/add_spares.py "$source" "$given" \
        > "$out/given.copy.log" 2>&1 || fail "add_spares failed, see $out/given.copy.log"
    grep '^spares ' "$out/given.copy.log"
    check none fail "$source" "" '^FAIL  spare cells: no spare_\* instance'
else
    given=$source
fi

# Scratch copies
copy() {
    local name=$1
    timeout 600 openroad -python -exit tests/spares/spare_copy.py "$given" "$out/$name.odb" \
        --case "$name" > "$out/$name.copy.log" 2>&1 || fail "copy $name failed, see $out/$name.copy.log"
    grep '^copy ' "$out/$name.copy.log"
}

for name in cluster mux scan swap tie fix used_tied unused_connected; do
    copy $name
done

# Expectations
check given pass "$given" "--banned $out/banned.txt" \
    '^PASS  cluster coverage' '^PASS  spare inputs tied low' '^PASS$'
share=$(sed -n 's/^Spare area .* um2, \([0-9.]*\) % of.*/\1/p' "$out/given.log")
[ -n "$share" ] || fail "no spare area in $out/given.log"
below=$(awk -v share="$share" 'BEGIN { printf "%g", share / 2 }')
check area fail "$given" "--area-limit $below" "^FAIL  spare area: $share % .*limit $below %"
check cluster fail "$out/cluster.odb" "" '^FAIL  cluster coverage: [0-9]+ logic cells beyond 150 um' \
    '^FAIL  cluster numbers: missing'
check mux fail "$out/mux.odb" "" '^FAIL  cluster cell types: cluster 0 lacks sg13g2_mux2_1$'
check scan fail "$out/scan.odb" "" '^FAIL  spare pins off the scan chains: on scan nets: spare_0_nand/A'
check swap fail "$out/swap.odb" "--banned $out/banned.txt" \
    '^FAIL  banned spare masters: spare_0_buf \(sg13g2_buf_1\)'
check tie fail "$out/tie.odb" "" '^FAIL  spare inputs tied low: spare_0_nand/B not tied'
check unreadable fail "$out/garbage.odb" "" '^FAIL  cannot read database'
check broken_list fail "$given" "--banned $out/broken.txt" '^FAIL  .*expected a cell and one of'

# Spares that a fix uses
check fix pass "$out/fix.odb" "--used $out/used.txt" \
    '^PASS  used spares cut from ties' '^PASS  unused spares tied and open' \
    '^PASS  spare pins off the scan chains' '^NOTE  whole cluster coverage: [0-9]+ of [0-9]+ clusters unused' '^PASS$'
check fix_unlisted fail "$out/fix.odb" "" '^FAIL  spare inputs tied low: spare_0_nand/A not tied' \
    '^FAIL  spare pins off the scan chains: on scan nets: spare_0_nand/A'
check used_tied fail "$out/used_tied.odb" "--used $out/used.txt" \
    '^FAIL  used spares cut from ties: spare_0_nand/B on spare_0_low_'
check unused_connected fail "$out/unused_connected.odb" "--used $out/used.txt" \
    '^PASS  used spares cut from ties' \
    '^FAIL  unused spares tied and open: .*spare_1_inv/A not tied' '^FAIL  unused spares .*spare_1_buf/X drives'
check still_tied fail "$given" "--used $out/used.txt" \
    '^FAIL  used spares cut from ties: spare_0_nand/A on spare_0_low_.*spare_0_nand drives no load'
check used_unknown fail "$out/fix.odb" "--used $out/used_unknown.txt" \
    '^FAIL  used spare list: not a spare of a cluster: u_no_such_cell'
check used_empty fail "$out/fix.odb" "--used $out/used_empty.txt" '^FAIL  used spare list .* names no spare'
check used_missing fail "$out/fix.odb" "--used $out/no_such_list.txt" '^FAIL  used spare list .* not found'

[ $status -eq 0 ] && echo PASS || echo FAIL
exit $status
