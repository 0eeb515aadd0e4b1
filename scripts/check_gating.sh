#!/usr/bin/env bash
# Clock-gate and memory-enable rules of the keyer RTL over the committed test cases
# usage: scripts/check_gating.sh [NAME [RTL_DIR]]
set -u -o pipefail

name=${1:-gating}
rtl_dir=${2:-rtl}
cases=${CHECKS_CASES:-tests/cases}
work=${CHECKS_DIR:-build/checks}/$name
report=${CHECKS_DIR:-build/checks}/$name.rpt
mkdir -p "$work"
rm -rf "$report" "$work"/*

fail() {
    { echo "Clock-gate and memory-enable rules"; echo "failure: $1"; echo FAIL; } > "$report"
    cat "$report"
    exit 1
}

# Cell and memory models
rtl=$(ls "$rtl_dir"/*.v 2>/dev/null) || fail "no RTL in $rtl_dir"
tclsh scripts/cell_models.tcl -verilator "$work/cells.v" $rtl > "$work/models.log" 2>&1 \
    || fail "cell models, see $work/models.log"
scripts/fakeram_model.sh "$work/fakeram7_2048x39.v" || fail "memory model"

# Bench with the monitor
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module gating_check_tb -j 4 --Mdir "$work/obj" -o gating_check \
    scripts/gating_check_tb.sv "${CHECKS_TB:-tb/keyer_tb.sv}" $rtl "$work/cells.v" "$work/fakeram7_2048x39.v" \
    > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"

# Every committed case, four at a time
runs=$(ls "$cases"/*.stim.hex | sed 's|.*/||; s|\.stim\.hex$||')
[ -n "$runs" ] || fail "no cases in $cases"
printf '%s\n' $runs | xargs -P 4 -I RUN sh -c \
    "timeout 300 $work/obj/gating_check +test=RUN +period_ns=0.941 > $work/RUN.log 2>&1"

# Report
rules="keyer_clock controller_loads count_gates memory_access"
{
    echo "Clock-gate and memory-enable rules of the keyer RTL ($rtl_dir), one run per case in $cases"
    echo ""
    echo "keyer_clock       no keyer clock edge with ENABLE low, out of reset, once every generated valid"
    echo "                  has been clear for three cycles"
    echo "controller_loads  line-start copies change only at a line start, region selects only at their"
    echo "                  region's copy"
    echo "count_gates       a memory group's count gate opens only in its read or write window, at a cut"
    echo "                  or in reset"
    echo "memory_access     ce_in only for a read in the group's read window or a write in its write window"
    echo ""
    echo "Each cell gives the violations, then the cycles, loads, edges or accesses judged."
    echo ""
    printf '%-11s %-6s' run bench
    printf ' %-18s' $rules
    printf '\n'
} > "$report"

problems=""
declare -A total
for rule in $rules; do
    total[$rule]=0
done
for run in $runs; do
    log=$work/$run.log
    bench=FAIL
    grep -q '^BENCH PASS' "$log" && bench=PASS
    [ $bench = PASS ] || problems="$problems, bench failed in $run"
    printf '%-11s %-6s' "$run" "$bench" >> "$report"
    for rule in $rules; do
        counts=$(awk -v rule="$rule" '$1 == "GATING" && $2 == rule {print $3, $4}' "$log")
        if [ -z "$counts" ]; then
            problems="$problems, no $rule count in $run"
            printf ' %-18s' "-" >> "$report"
            continue
        fi
        set -- $counts
        total[$rule]=$((total[$rule] + $1))
        printf ' %-18s' "$1 of $2" >> "$report"
    done
    printf '\n' >> "$report"
done

echo "" >> "$report"
for rule in $rules; do
    echo "$rule violations: ${total[$rule]}" >> "$report"
    [ "${total[$rule]}" -eq 0 ] || problems="$problems, ${total[$rule]} violations of $rule"
done
if [ -z "$problems" ]; then
    echo PASS >> "$report"
else
    { echo "failure: ${problems#, }"; echo FAIL; } >> "$report"
fi
cat "$report"
[ "$(tail -n 1 "$report")" = PASS ]
