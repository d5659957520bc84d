#!/bin/bash
# ------------------------------------------------------------------
# run.sh    Scan shift simulation of every chain
# ------------------------------------------------------------------
# Usage: tests/scan/run.sh [--break | --break=skip] [NETLIST]

set -uo pipefail
cd "$(dirname "$0")/../.."

mode=""
case "${1:-}" in
    --break)      mode=loop; shift ;;
    --break=loop) mode=loop; shift ;;
    --break=skip) mode=skip; shift ;;
esac
netlist=${1:-build/lbp_tracker/4_place.v}
out=build/scan
[ -z "$mode" ] || out=build/scan/break_$mode
python=${PYTHON:-python3}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "$1"
    echo FAIL
    exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist not found"
mkdir -p $out
echo "netlist $netlist ($(date -r "$netlist" '+%F %T'))"

# Chains in the netlist
$python tests/scan/chains.py trace "$netlist" $out/chains.json > $out/trace.log \
    || fail "trace of $netlist failed"

# Broken copy
# loop ties the SCD of the middle flop of chain 3 to its own Q, skip takes
# it from two flops back, so that one flop drops out of the chain.
if [ -n "$mode" ]; then
    victim=$($python tests/scan/chains.py victim --kind $mode $out/chains.json) \
        || fail "no flop to break in $netlist"
    IFS=$'\t' read -r line net flop <<< "$victim"
    sed "${line}s|\.SCD([^)]*)|.SCD(${net})|" "$netlist" > $out/netlist.v
    [ "$(diff "$netlist" $out/netlist.v | grep -c '^>')" = 1 ] || fail "sed did not change one line"
    echo "broken copy: $(diff "$netlist" $out/netlist.v | grep '^>' | sed 's/^> *//') in $flop"
    netlist=$out/netlist.v
    $python tests/scan/chains.py trace "$netlist" $out/chains.json > $out/trace.log \
        || fail "trace of $netlist failed"
fi

# Cell models with a flop delay
# The kit's flops change Q in the time step of their clock edge. Behind a
# clock tree of zero-delay buffers, a flop on a later leaf would then take
# its neighbour's new value, so the copy gives Q a delay of 100 ps.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    $cells/sg13g2_stdcell.v > $out/sg13g2_stdcell_delayed.v
[ "$(grep -c 'buf #0.1 (Q' $out/sg13g2_stdcell_delayed.v)" -gt 0 ] || fail "no flop model delayed"

# Build
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -s scan_shift_tb -o $out/shift.vvp \
        tests/scan/scan_shift_tb.sv "$netlist" \
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $cells/sg13g2_udp.v $out/sg13g2_stdcell_delayed.v > $out/build.log 2>&1; then
    grep -v sorry $out/build.log | head -10
    fail "build failed"
fi

# Shift
timeout 900 vvp -n $out/shift.vvp $($python tests/scan/chains.py plusargs $out/chains.json) \
    > $out/shift.log 2>&1
grep -qx 'shift done' $out/shift.log || tail -5 $out/shift.log
$python tests/scan/chains.py report $out/chains.json $out/shift.log | tee $out/report.log
