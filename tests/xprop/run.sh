#!/bin/bash
# ------------------------------------------------------------------
# run.sh    Four-state reset check of the top level in Icarus
# ------------------------------------------------------------------
# Usage: tests/xprop/run.sh [RTL file list; default: design.json's]
# DESIGN_JSON names another design.json, XPROP_OUT another output folder.

set -uo pipefail
cd "$(dirname "$0")/../.."

out=${XPROP_OUT:-build/xprop}
design=${DESIGN_JSON:-design.json}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

if [ $# -gt 0 ]; then
    rtl="$*"
elif ! rtl=$(${PYTHON:-python3} -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$design"); then
    echo "no RTL file list in $design"
    echo FAIL
    exit 1
fi

# Icarus skips the RTL's concurrent assertions; the bench keeps its own
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -s lbp_tracker_x_tb -o $out/x.vvp \
        tests/xprop/lbp_tracker_x_tb.sv $rtl \
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v > $out/build.log 2>&1; then
    grep -v sorry $out/build.log | head -10
    echo FAIL
    exit 1
fi
timeout 300 vvp -n $out/x.vvp | tee $out/run.log | grep -E '^(ERROR|PASS|FAIL)'
grep -qx PASS $out/run.log
