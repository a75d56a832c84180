#!/usr/bin/env bash
# Lint, unit tests, synthesis and timing of the ingress and parser units
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/parser
lib_dir=$out/lib
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
target_ps=850
mkdir -p "$out" "$lib_dir"
export TMPDIR=/tmp
cd "$root"

# Every step must run: a missing tool, a crash or a time-out counts as a failure.
passed=0
failed=0

check() {
    local name=$1
    shift
    if "$@"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

parser_rtl="rtl/parser.sv rtl/message_control.sv rtl/header_parser.sv rtl/frame_stream.sv
            rtl/payload_parser.sv rtl/byte_aligner.sv"
ingress_rtl="rtl/ingress.sv rtl/ingress_write.sv rtl/ingress_read.sv rtl/sync_2ff.sv rtl/regfile_32x46.sv"
macro_model="tb/models/fakeregfile_32x46.sv"

lint() {
    local top=$1
    shift
    verilator --lint-only -Wall --top-module "$top" "$@" > "$out/lint_$top.log" 2>&1
    local status=$?
    grep -E "%(Warning|Error)" "$out/lint_$top.log"
    [ $status -eq 0 ] && ! grep -qE "%(Warning|Error)" "$out/lint_$top.log"
}

build() {
    local top=$1
    shift
    timeout 900 verilator --binary --timing --assert -j 2 -Wno-lint -Wno-style --top-module "$top" \
        -Mdir "$out/${top}_obj" -o "$top" "$@" > "$out/build_$top.log" 2>&1
}

# A test passes only on its closing line. Its run with +mutate, which corrupts one
# expected value, must fail.
run_test() {
    local top=$1
    timeout 600 "$out/${top}_obj/$top" > "$out/$top.log" 2>&1
    grep -E "ERROR|core cycles|clock stopped|frames" "$out/$top.log"
    grep -qx "1 passed, 0 failed" "$out/$top.log"
}

run_mutated() {
    local top=$1
    timeout 600 "$out/${top}_obj/$top" +mutate > "$out/${top}_mutated.log" 2>&1
    grep -qx "0 passed, 1 failed" "$out/${top}_mutated.log"
}

# the four-state checks run on Icarus, which is stricter about enum assignments
elaborate() {
    local top=$1
    shift
    iverilog -g2012 -s "$top" -o "$out/$top.vvp" "$@" > "$out/icarus_$top.log" 2>&1
    local status=$?
    grep -i "error" "$out/icarus_$top.log"
    [ $status -eq 0 ]
}

check "lint parser" lint parser $parser_rtl
check "lint ingress" lint ingress $ingress_rtl $macro_model
check "icarus parser" elaborate parser $parser_rtl
check "icarus ingress" elaborate ingress $ingress_rtl $macro_model

check "build ingress_tb" build ingress_tb tb/unit/ingress_tb.sv $ingress_rtl $macro_model
check "ingress_tb" run_test ingress_tb
check "ingress_tb fails when mutated" run_mutated ingress_tb

check "build parser_tb" build parser_tb tb/unit/parser_tb.sv $parser_rtl $ingress_rtl $macro_model
check "parser_tb" run_test parser_tb
check "parser_tb fails when mutated" run_mutated parser_tb

# SS Liberty unpacked outside the repository
unpack() {
    for group in AO OA SIMPLE INVBUF; do
        if [ ! -s "$lib_dir/${group}_RVT_SS.lib" ]; then
            zcat "$kit_lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$lib_dir/${group}_RVT_SS.lib" || return 1
        fi
    done
    cp "$kit_lib"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$lib_dir/SEQ_RVT_SS.lib"
}

synthesize() {
    rm -f "$out/parser.v" "$out/parser.stat.txt"
    LIB_DIR=$lib_dir OUT_DIR=$out RTL_DIR=$root/rtl timeout 1200 yosys -q -c tb/unit/synth_parser.tcl \
        > "$out/synth.log" 2>&1 || return 1
    grep -E "cells$|Chip area|sequential" "$out/parser.stat.txt"
}

timing() {
    LIB_DIR=$lib_dir OUT_DIR=$out timeout 1200 sta -exit tb/unit/sta_parser.tcl > "$out/sta.log" 2>&1 || return 1
    local worst
    worst=$(awk '/^REG_TO_REG/ {print $2}' "$out/sta.log")
    [ -n "$worst" ] || return 1
    echo "worst register-to-register path ${worst} ps, target ${target_ps} ps"
    awk -v worst="$worst" -v target="$target_ps" 'BEGIN {exit !(worst <= target)}'
}

check "liberty" unpack
check "synthesis" synthesize
check "timing" timing

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
