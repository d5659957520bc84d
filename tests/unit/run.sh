#!/bin/bash
# ------------------------------------------------------------------
# run.sh    Build and run every unit testbench
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_1p="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_2p="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
kit_cells="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
verilator_flags="--binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL -j 4"
mkdir -p $out
status=0

# Verilator bench: NAME EXTRA_FLAGS FILES...
verilate() {
    local name=$1
    local extra=$2
    shift 2
    if ! verilator $verilator_flags $extra --top-module ${name}_tb -Mdir $out/$name -o bench "$@" \
            > $out/$name.build.log 2>&1; then
        echo "$name: build failed"
        grep -E '%Error' $out/$name.build.log | head -5
        status=1
        return
    fi
    report $name $out/$name/bench +verilator+quiet
}

# Icarus bench: NAME TOP FLAGS FILES...
icarus() {
    local name=$1
    local top=$2
    local extra=$3
    shift 3
    if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL $extra -s $top -o $out/$name.vvp "$@" \
            > $out/$name.build.log 2>&1; then
        echo "$name: build failed"
        head -5 $out/$name.build.log
        status=1
        return
    fi
    report $name vvp -n $out/$name.vvp
}

# A bench ends with a line PASS or FAIL
report() {
    local name=$1
    shift
    timeout 300 "$@" > $out/$name.log 2>&1
    local verdict
    verdict=$(grep -E '^(PASS|FAIL)' $out/$name.log | tail -1)
    echo "$name: $verdict"
    [ "$verdict" = "PASS" ] || status=1
}

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------

verilate trk_match      "" rtl/trk_match.sv tests/unit/trk_match_tb.sv
verilate trk_through    "" rtl/trk_through.sv tests/unit/trk_through_tb.sv
verilate trk_regfile    "" rtl/trk_sync.sv rtl/trk_reset_sync.sv rtl/trk_regfile.sv tests/unit/trk_regfile_tb.sv
verilate trk_sequencer  "" rtl/trk_sync.sv rtl/trk_reset_sync.sv rtl/trk_regfile.sv rtl/trk_match.sv \
                           rtl/trk_sequencer.sv tests/unit/trk_sequencer_tb.sv
# The bench's loops must stay rolled, or the build needs gigabytes.
verilate trk_patch      "--unroll-count 1" tests/unit/trk_patch_tb.sv rtl/trk_patch.sv rtl/trk_sram_2p.sv \
                           rtl/trk_clock_gate.sv $kit_2p $kit_cells

icarus trk_capture trk_capture_tb "" tests/unit/trk_capture_tb.sv rtl/trk_capture.sv rtl/trk_sram_1p.sv $kit_1p
for columns in 8 12 24; do
    icarus trk_pe_array_c$columns trk_pe_array_tb "-Ptrk_pe_array_tb.COLUMNS=$columns" tests/unit/trk_pe_array_tb.sv \
        rtl/trk_capture.sv rtl/trk_pe_array.sv rtl/trk_pe.sv rtl/trk_code_bus.sv rtl/trk_uniform_map.sv \
        rtl/trk_sram_1p.sv rtl/trk_clock_gate.sv $kit_1p $kit_cells
done

exit $status
