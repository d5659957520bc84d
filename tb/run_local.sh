#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_local.sh    Build and run the testbench with Verilator
# ------------------------------------------------------------------
# Usage, from anywhere: tb/run_local.sh [test ...]
# TB_OUT moves the build folder and TB_RTL replaces the RTL file list.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
all="workload flat edges core_reset apb_reset frames config backpressure registers saturate status_reset"
tests=(${@:-$all})
mkdir -p $out

# Clock gate cell with its latch primitive. Verilator wants the primitive instances named.
{
  awk '/^primitive ihp_latch /,/^endprimitive/' $cells/sg13g2_udp.v
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $cells/sg13g2_stdcell.v |
    sed -E 's/^\t(not|or|ihp_latch|and) \(/\t\1 u_\1 (/'
} > $out/sg13g2_slgcp_1.v

if [[ -n ${TB_RTL:-} ]]; then
  rtl=$TB_RTL
elif [[ -f design.json ]]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl=$(ls rtl/*.sv)
fi

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j 4 \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module lbp_tracker_tb -Mdir $out/obj -o bench -Irtl \
  $rtl tb/lbp_tracker_tb.sv \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $out/sg13g2_slgcp_1.v > $out/build.log 2>&1 || { grep -E '%Error' $out/build.log | head -20; exit 1; }

status=0
total=0
for test in "${tests[@]}"; do
  start=$(date +%s%N)
  $out/obj/bench +verilator+seed+1 +test=$test +period_ns=7.407 > $out/$test.log 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $out/$test.log | tail -1 || true)
  printf '%-14s %6d ms  %s\n' "$test" "$milliseconds" "${verdict:-no verdict}"
  [[ $verdict == "BENCH PASS" ]] || status=1
done
printf '%-14s %6d ms\n' total "$total"
exit $status
