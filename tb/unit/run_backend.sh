#!/usr/bin/env bash
# Lint, elaborate and simulate the match, seqcheck, image and events units, with output in build/backend/.
# Each testbench prints "N passed, N failed". A missing line, a failed check or a tool error fails the run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/backend
mkdir -p "$out/sim"
cd "$root"

declare -A files
files[match]="rtl/match.sv rtl/hash_index.sv rtl/sram_256x128.sv rtl/sram_256x64.sv"
files[seqcheck]="rtl/seqcheck.sv rtl/commit_queue.sv rtl/sweep_timer.sv rtl/priority_encoder_16.sv rtl/sram_256x64.sv"
files[image]="rtl/image.sv rtl/sram_256x64.sv"
files[events]="rtl/events.sv rtl/pending_vector.sv rtl/error_queue.sv rtl/priority_encoder_16.sv"
models="tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv"
units=${UNITS:-"match seqcheck image events"}

passed=0
failed=0
for unit in $units; do
    # Lint of the unit alone, every warning enabled
    if verilator --lint-only -Wall --top-module "$unit" tb/unit/lint_backend.vlt ${files[$unit]} $models \
            > "$out/sim/$unit.lint.log" 2>&1; then
        echo "PASS $unit lint"
        passed=$((passed + 1))
    else
        echo "FAIL $unit lint"
        cat "$out/sim/$unit.lint.log"
        failed=$((failed + 1))
    fi

    # Icarus elaboration, as the four-state check builds the design
    if iverilog -g2012 -o "$out/sim/$unit.vvp" -s "$unit" ${files[$unit]} $models > "$out/sim/$unit.icarus.log" 2>&1; then
        echo "PASS $unit Icarus elaboration"
        passed=$((passed + 1))
    else
        echo "FAIL $unit Icarus elaboration"
        cat "$out/sim/$unit.icarus.log"
        failed=$((failed + 1))
    fi

    # Testbench
    work=$out/sim/$unit
    rm -rf "$work"
    if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "${unit}_tb" --Mdir "$work" -o "${unit}_tb" \
            "tb/unit/${unit}_tb.sv" ${files[$unit]} $models > "$out/sim/$unit.build.log" 2>&1; then
        echo "FAIL $unit testbench build"
        tail -30 "$out/sim/$unit.build.log"
        failed=$((failed + 1))
        continue
    fi
    timeout 600 "$work/${unit}_tb" > "$out/sim/$unit.log" 2>&1
    status=$?
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim/$unit.log" | tail -1)
    if [ $status -eq 0 ] && [ -n "$result" ] && [ "${result#*, }" = "0 failed" ]; then
        echo "PASS $unit testbench: $result"
        passed=$((passed + 1))
    else
        echo "FAIL $unit testbench (exit $status): ${result:-no result line}"
        grep -E '^FAIL' "$out/sim/$unit.log" | head -20
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
