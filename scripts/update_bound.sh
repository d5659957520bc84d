#!/usr/bin/env bash
# ------------------------------------------------------------------
# update_bound.sh    Update bound at array widths 8 and 24
# ------------------------------------------------------------------
# Usage, from anywhere: scripts/update_bound.sh
# UPDATE_BOUND replaces the bound of 2,500 cycles, DESIGN_JSON names
# another design.json and UPDATE_BOUND_OUT another output folder.
set -euo pipefail
cd "$(dirname "$0")/.."

bound=${UPDATE_BOUND:-2500}
[[ $bound =~ ^[0-9]+$ ]] || { echo "UPDATE_BOUND '$bound' is not a cycle count"; exit 2; }
design=${DESIGN_JSON:-design.json}
root=${UPDATE_BOUND_OUT:-build/update_bound}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  { echo "no RTL file list in $design"; exit 2; }
top=
for file in $files; do
  [[ ${file##*/} == lbp_tracker.sv ]] && top=$file
done
[[ -n $top ]] || { echo "no lbp_tracker.sv in the RTL of $design"; exit 2; }
[[ $design == design.json ]] || echo "RTL of $design"
status=0

for columns in 8 24; do
  out=$root/c$columns
  mkdir -p $out
  rm -f $out/workload.log

  # Copy of the top level with another default, so rtl/ stays as it is
  sed -E "s/^( *parameter int COLUMNS *= *)[0-9]+/\1$columns/" $top > $out/lbp_tracker.sv
  if ! grep -qE "^ *parameter int COLUMNS *= *$columns\b" $out/lbp_tracker.sv; then
    echo "COLUMNS $columns: the COLUMNS default of $top was not found"
    status=1
    continue
  fi

  TB_OUT=$out TB_RTL="${files/"$top"/$out/lbp_tracker.sv}" \
    tb/run_local.sh workload > $out/run.txt 2>&1 || true
  verdict=$(grep -hE '^BENCH (PASS|FAIL)' $out/workload.log 2>/dev/null | tail -1 || true)
  figure=$(grep -hE '^FIGURE update_cycles [0-9]+$' $out/workload.log 2>/dev/null | tail -1 || true)
  printf 'COLUMNS %-3s %-28s %s\n' $columns "${figure:-no FIGURE update_cycles}" "${verdict:-no verdict, see $out}"
  if [[ $verdict != "BENCH PASS" || -z $figure ]] || (( ${figure##* } > bound )); then
    status=1
  fi
done

if (( status == 0 )); then
  echo "UPDATE BOUND PASS: both widths within $bound cycles"
else
  echo "UPDATE BOUND FAIL: bound $bound cycles"
fi
exit $status
