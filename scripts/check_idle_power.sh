#!/bin/bash
# Idle against full-load power: gate-level runs of the bench's idle and workload cases, then OpenSTA on CHECK_ODB
set -uo pipefail
netlist=${CHECK_NETLIST:?CHECK_NETLIST is not given}
work=${POWER_DIR:-build/checks/power}
mkdir -p "$work"

fail() {
    echo "FAIL check_idle_power: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "${CHECK_ODB:-}" ] || fail "no database ${CHECK_ODB:-(CHECK_ODB unset)}"
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"

# Gate-level testbench
# Signals whose names begin with an underscore are most of the netlist's nets,
# and Verilator traces them only when asked. An ECO's database is driven by
# the bench of its own patched sources (CHECK_DESIGN).
design=${CHECK_DESIGN:-design.json}
bench=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' "$design") || fail "no bench in $design"
models=(tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_32x46.sv)
bench_files=()
for file in $bench; do
    case $file in
        *tb/models/*) ;;
        *) bench_files+=("$file") ;;
    esac
done
rm -f "$work/obj/power_trace"
verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module power_trace --Mdir "$work/obj" -o power_trace "$work/cells.v" "${models[@]}" "$netlist" \
    "${bench_files[@]}" scripts/power_trace.sv > "$work/build.log" 2>&1 || fail "the simulation did not build (see $work/build.log)"

# Activity of each window
for run in idle workload; do
    "$work/obj/power_trace" +test=$run +period_ns=1.0 +window=$run +saif="$work/$run.saif" > "$work/$run.log" 2>&1
    grep -E '^(WINDOW|BENCH FAIL)' "$work/$run.log"
    window=$(sed -n 's/^WINDOW_PS \([0-9]*\) \([0-9]*\)$/\1 \2/p' "$work/$run.log")
    [ -n "$window" ] && [ -f "$work/$run.saif" ] || fail "the $run run closed no window (see $work/$run.log)"
    declare "${run}_window=$window"
done

# Power
IDLE_SAIF=$work/idle.saif IDLE_WINDOW="$idle_window" WORKLOAD_SAIF=$work/workload.saif WORKLOAD_WINDOW="$workload_window" \
    openroad -no_splash -exit -threads 2 scripts/idle_power.tcl > "$work/power.log" 2>&1
status=$?
grep -E '^(note|parasitics|saif|unannotated|idle|workload|PASS|FAIL)' "$work/power.log"
[ $status -eq 0 ] || fail "see $work/power.log"
