#!/bin/bash
# Scan flush of SCAN_NETLIST: trace the chains, then shift a pattern through each in Verilator
set -uo pipefail
netlist=${SCAN_NETLIST:?SCAN_NETLIST is not given}
work=${SCAN_DIR:-build/checks/scan}
mkdir -p "$work"

fail() {
    echo "FAIL check_scan_flush: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"

# Chains
SCAN_NETLIST=$netlist SCAN_CHAINS=$work/chains.svh openroad -no_splash -exit -threads 2 scripts/scan_chains.tcl \
    > "$work/chains.log" 2>&1
status=$?
grep -E '^(chain|flops|FAIL)' "$work/chains.log"
[ $status -eq 0 ] && [ -f "$work/chains.svh" ] || fail "the chains were not traced (see $work/chains.log)"

# Shift
macros=(tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_32x46.sv)
rm -f "$work/obj/scan_flush"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module scan_flush_tb \
    -I"$work" --Mdir "$work/obj" -o scan_flush "$work/cells.v" "${macros[@]}" "$netlist" scripts/scan_flush_tb.sv \
    > "$work/build.log" 2>&1 || fail "the simulation did not build (see $work/build.log)"
"$work/obj/scan_flush" > "$work/flush.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SCAN FLUSH)' "$work/flush.log"
[ $status -eq 0 ] && [ "$(grep '^SCAN FLUSH' "$work/flush.log")" = "SCAN FLUSH PASS" ] || fail "see $work/flush.log"
echo "PASS check_scan_flush"
