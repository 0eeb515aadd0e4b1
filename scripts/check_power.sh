#!/usr/bin/env bash
# Power ratios of the keyer at full load, partial load and idle, from gate-level activity
set -u -o pipefail

checks=${CHECKS_DIR:-build/checks}
work=${POWER_WORK:-$checks/power}
report=${POWER_REPORT:-$checks/power.rpt}
handoff=${POWER_HANDOFF:-${VIEWS_DIR:-build/views}/power_report.txt}
mkdir -p "$work"
rm -f "$report" "$work"/*.fig "$work"/*.saif "$work"/*.log

fail() {
    { echo "Keyer power ratios"; echo "failure: $1"; echo FAIL; } > "$report"
    cat "$report"
    exit 1
}

# Netlist, cell models and the corrected memory model
POWER_WORK=$work openroad -no_init -exit -threads 2 scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "no netlist, see $work/netlist.log"
tclsh scripts/cell_models.tcl -verilator "$work/cells.v" "$work/netlist.v" > "$work/models.log" 2>&1 \
    || fail "cell models, see $work/models.log"
scripts/fakeram_model.sh "$work/fakeram7_2048x39.v" || fail "memory model"

# Gate-level bench
# Sequential cells come from the generated models, the rest from the kit.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$work/obj"
verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --top-module keyer_power -j 4 --Mdir "$work/obj" -o keyer_power \
    scripts/power_top.sv "${CHECKS_TB:-tb/keyer_tb.sv}" "$work/netlist.v" "$work/cells.v" \
    "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/empty.v "$work/fakeram7_2048x39.v" \
    > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"

# One load: the whole bench run for its verdict and window, then the window's activity
run_load() {
    local load=$1 test=$2
    local log=$work/$load.log
    timeout 3600 "$work/obj/keyer_power" +test="$test" +period_ns=0.941 > "$log" 2>&1
    grep -q '^BENCH PASS' "$log" || { echo "$load: the bench did not pass on the netlist, see $log"; return 1; }
    local start end
    start=$(awk '$1 == "FIGURE" && $2 == "window_start_ns" {print $3}' "$log")
    end=$(awk '$1 == "FIGURE" && $2 == "window_end_ns" {print $3}' "$log")
    [ -n "$start" ] && [ -n "$end" ] || { echo "$load: no window figures in $log"; return 1; }
    for edge in start end; do
        local until=$start
        [ $edge = end ] && until=$end
        timeout 3600 "$work/obj/keyer_power" +test="$test" +period_ns=0.941 +saif_until_ns="$until" \
            +saif="$work/$load.$edge.saif" > "$work/$load.$edge.log" 2>&1
        grep -q "^SAIF .* written up to" "$work/$load.$edge.log" || { echo "$load: SAIF run failed, see $work/$load.$edge.log"; return 1; }
    done
    tclsh scripts/saif_window.tcl "$work/$load.start.saif" "$work/$load.end.saif" keyer_power/bench/dut "$work/$load.saif" \
        > "$work/$load.window.log" 2>&1 || { echo "$load: see $work/$load.window.log"; return 1; }
    rm -f "$work/$load.start.saif" "$work/$load.end.saif"
    POWER_LOAD=$load POWER_SAIF=$work/$load.saif POWER_OUTPUT=$work/$load.fig CHECK_NETLIST=$(cat "$work/netlist.source") \
        openroad -no_init -exit -threads 1 scripts/power_figures.tcl > "$work/$load.power.log" 2>&1 \
        || { echo "$load: power analysis failed, see $work/$load.power.log"; return 1; }
    echo "$load window_ns $start $end" >> "$work/$load.fig"
}

# The three loads run side by side, one thread each.
run_load full workload > "$work/full.status" 2>&1 &
full=$!
run_load partial partial > "$work/partial.status" 2>&1 &
partial=$!
run_load idle idle > "$work/idle.status" 2>&1 &
idle=$!
errors=""
wait $full || errors="$errors $(cat "$work/full.status")"
wait $partial || errors="$errors $(cat "$work/partial.status")"
wait $idle || errors="$errors $(cat "$work/idle.status")"
[ -z "$errors" ] || fail "$errors"

tclsh scripts/check_power.tcl "$report" "$handoff" "$work"/full.fig "$work"/partial.fig "$work"/idle.fig
