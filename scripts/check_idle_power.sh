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
simulation=${POWER_SIMULATION:-$work/obj/power_trace}
if [ -z "${POWER_SIMULATION:-}" ]; then
    rm -f "$simulation"
    verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module power_trace --Mdir "$work/obj" -o power_trace "$work/cells.v" "${models[@]}" "$netlist" \
        "${bench_files[@]}" scripts/power_trace.sv > "$work/build.log" 2>&1 || fail "the simulation did not build (see $work/build.log)"
fi
[ -x "$simulation" ] || fail "no simulation $simulation"

# Activity of each window
# Full load is the workload case paced to the most subscribed traffic that the
# block gets, with the idle case's polling of five registers a microsecond.
load_gbps=5.0
load_tolerance_pct=2
poll_share_min_pct=90
workload_args=${POWER_WORKLOAD_ARGS-+pace_gbps=$load_gbps +poll_ns=1000}
for run in idle workload; do
    args=()
    [ $run = workload ] && read -ra args <<< "$workload_args"
    "$simulation" +test=$run +period_ns=1.0 +window=$run +saif="$work/$run.saif" "${args[@]}" > "$work/$run.log" 2>&1
    grep -E '^(WINDOW|BENCH FAIL)' "$work/$run.log"
    ! grep -q '^BENCH FAIL' "$work/$run.log" || fail "the bench failed in the $run run (see $work/$run.log)"
    window=$(sed -n 's/^WINDOW_PS \([0-9]*\) \([0-9]*\)$/\1 \2/p' "$work/$run.log")
    [ -n "$window" ] && [ -f "$work/$run.saif" ] || fail "the $run run closed no window (see $work/$run.log)"
    load=$(sed -n 's/^WINDOW_LOAD \([0-9]*\) AHB transfers, \([0-9]*\) stream beats, \([0-9]*\) bytes in [0-9]* clk_sw cycles, \([0-9.]*\) Gb\/s$/\1 \2 \3 \4/p' "$work/$run.log")
    [ -n "$load" ] || fail "the $run run gave no load that could be read (see $work/$run.log)"
    declare "${run}_window=$window"
    declare "${run}_load=$load"
done

# Loads
# Either window fails here on a load that is not its own, before any power is
# computed.
awk -v idle="$idle_window $idle_load" -v workload="$workload_window $workload_load" -v gbps=$load_gbps \
    -v tolerance=$load_tolerance_pct -v poll_share=$poll_share_min_pct '
    BEGIN {
        split(idle, i, " ")
        split(workload, w, " ")
        idle_us = (i[2] - i[1]) / 1e6
        workload_us = (w[2] - w[1]) / 1e6
        idle_poll = i[3] / idle_us
        workload_poll = w[3] / workload_us
        printf "load: idle window %d AHB transfers (%.2f a microsecond), %d stream beats over %.1f us\n", i[3], idle_poll, i[4], idle_us
        printf "load: full-load window %d AHB transfers (%.2f a microsecond), %d stream beats, %d bytes, %.3f Gb/s over %.1f us\n", \
            w[3], workload_poll, w[4], w[5], w[6], workload_us
        failed = 0
        if (i[4] > 0) {
            printf "FAIL check_idle_power: the idle window carries %d stream beats\n", i[4]
            failed = 1
        }
        if (i[3] == 0) {
            print "FAIL check_idle_power: the idle window has no AHB polling"
            failed = 1
        }
        if (w[6] < gbps * (1 - tolerance / 100) || w[6] > gbps * (1 + tolerance / 100)) {
            printf "FAIL check_idle_power: the full-load window carries %.3f Gb/s, not %.1f Gb/s within %d%%\n", w[6], gbps, tolerance
            failed = 1
        }
        if (w[3] == 0) {
            print "FAIL check_idle_power: the full-load window has no AHB polling"
            failed = 1
        } else if (workload_poll < idle_poll * poll_share / 100) {
            printf "FAIL check_idle_power: the full-load window has %.2f AHB transfers a microsecond, under %d%% of the idle window\047s %.2f\n", \
                workload_poll, poll_share, idle_poll
            failed = 1
        }
        exit failed
    }' || exit 1

# Power
IDLE_SAIF=$work/idle.saif IDLE_WINDOW="$idle_window" WORKLOAD_SAIF=$work/workload.saif WORKLOAD_WINDOW="$workload_window" \
    openroad -no_splash -exit -threads 2 scripts/idle_power.tcl > "$work/power.log" 2>&1
status=$?
grep -E '^(note|parasitics|saif|unannotated|idle|workload|PASS|FAIL)' "$work/power.log"
[ $status -eq 0 ] || fail "see $work/power.log"
