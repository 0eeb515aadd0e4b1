#!/usr/bin/env bash
# Scan shift simulation through every chain of the keyer netlist
# usage: scripts/check_scan.sh [--cut CHAIN]
set -u -o pipefail

name=scan_shift
if [ "${1:-}" = "--cut" ]; then
    export SCAN_CUT_CHAIN=${2:?--cut needs a chain number}
    name=scan_shift_cut
fi
export SCAN_WORK=${CHECKS_DIR:-build/checks}/$name
report=${CHECKS_DIR:-build/checks}/$name.rpt
mkdir -p "$SCAN_WORK"
rm -f "$report" "$SCAN_WORK"/*

fail() {
    { [ -f "$SCAN_WORK/chains.txt" ] && cat "$SCAN_WORK/chains.txt"
      echo "failure: $1"
      echo FAIL; } > "$report"
    cat "$report"
    exit 1
}

# Chains from the netlist
openroad -no_init -exit -threads 2 scripts/scan_chains.tcl > "$SCAN_WORK/chains.log" 2>&1 \
    || fail "chain trace failed, see $SCAN_WORK/chains.log"

# Cell models and the corrected memory model
models=$FLOW_HOME/platforms/asap7/verilog
# The kit's flop primitives update at once on the clock edge, so a flop whose
# clock passes fewer zero-delay buffers than its neighbour's shifts into it
# in the same edge (chain 3 of run r08). The nonblocking models let every
# flop sample before any output changes; shift timing is sign-off's.
tclsh scripts/cell_models.tcl -verilator "$SCAN_WORK/cells.v" "$SCAN_WORK/netlist.v" > "$SCAN_WORK/models.log" 2>&1 \
    || fail "cell models, see $SCAN_WORK/models.log"
scripts/fakeram_model.sh "$SCAN_WORK/fakeram7_2048x39.v" || fail "memory model"

# Simulation
iverilog -g2012 -o "$SCAN_WORK/shift.vvp" -s scan_shift_tb -I "$SCAN_WORK" \
    scripts/scan_shift_tb.v "$SCAN_WORK/netlist.v" "$SCAN_WORK/cells.v" \
    "$models"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/stdcell/empty.v "$SCAN_WORK/fakeram7_2048x39.v" \
    > "$SCAN_WORK/compile.log" 2>&1 || fail "iverilog, see $SCAN_WORK/compile.log"
timeout 1800 vvp -n "$SCAN_WORK/shift.vvp" +report="$SCAN_WORK/shift.txt" > "$SCAN_WORK/shift.log" 2>&1 \
    || fail "vvp, see $SCAN_WORK/shift.log"
[ -s "$SCAN_WORK/shift.txt" ] || fail "the simulation wrote no result"

cat "$SCAN_WORK/chains.txt" "$SCAN_WORK/shift.txt" > "$report"
cat "$report"
[ "$(tail -n 1 "$report")" = PASS ]
