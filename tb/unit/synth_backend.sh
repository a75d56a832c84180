#!/usr/bin/env bash
# Lint, synthesize and time the match, seqcheck, image and events units at SS.
# A unit fails when lint reports anything, a tool fails, or its worst path exceeds 850 ps.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/backend/synth
lib_dir=$root/build/backend/lib
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
target_ps=850
mkdir -p "$out" "$lib_dir"
export TMPDIR=/tmp

# Unpacked SS Liberty for ABC, outside the repository
for group in AO OA SIMPLE INVBUF; do
    if [ ! -s "$lib_dir/${group}_RVT_SS.lib" ]; then
        zcat "$kit_lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$lib_dir/${group}_RVT_SS.lib"
    fi
done
cp "$kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib_dir/SEQ_RVT_SS.lib"

declare -A files
files[match]="rtl/match.sv rtl/hash_index.sv rtl/sram_256x128.sv rtl/sram_256x64.sv"
files[seqcheck]="rtl/seqcheck.sv rtl/commit_queue.sv rtl/sweep_timer.sv rtl/priority_encoder_16.sv rtl/sram_256x64.sv"
files[image]="rtl/image.sv rtl/sram_256x64.sv"
files[events]="rtl/events.sv rtl/pending_vector.sv rtl/error_queue.sv rtl/priority_encoder_16.sv"
units=${UNITS:-"match seqcheck image events"}

failed=0
printf '%-10s %8s %10s %8s %10s\n' unit cells area_um2 flops worst_ps > "$out/summary.txt"
cd "$root"
for unit in $units; do
    echo "== $unit"
    unit_files=$(for f in ${files[$unit]}; do echo "$root/$f"; done | tr '\n' ' ')

    # Lint, with the macro models standing in for the kit's
    if ! verilator --lint-only -Wall --top-module "$unit" ${files[$unit]} \
            tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv > "$out/$unit.lint.log" 2>&1; then
        echo "FAIL $unit: lint"; cat "$out/$unit.lint.log"; failed=1; continue
    fi

    if ! UNIT=$unit UNIT_FILES="$unit_files" LIB_DIR=$lib_dir OUT_DIR=$out \
            timeout 1800 yosys -q -c tb/unit/synth_unit.tcl > "$out/$unit.yosys.log" 2>&1; then
        echo "FAIL $unit: synthesis"; tail -20 "$out/$unit.yosys.log"; failed=1; continue
    fi

    if ! UNIT=$unit LIB_DIR=$lib_dir OUT_DIR=$out \
            timeout 600 sta -no_init -exit tb/unit/sta_unit.tcl > "$out/$unit.sta.log" 2>&1; then
        echo "FAIL $unit: timing run"; tail -20 "$out/$unit.sta.log"; failed=1; continue
    fi

    worst=$(awk '/^WORST_PATH/ {print $2}' "$out/$unit.sta.log")
    cells=$(awk '/cells$/ {print $1; exit}' "$out/$unit.stat.txt")
    area=$(awk '/Chip area/ {print $NF; exit}' "$out/$unit.stat.txt")
    flops=$(awk '/DFF/ {n += $1} END {print n + 0}' "$out/$unit.stat.txt")
    if [ -z "$worst" ] || [ -z "$cells" ]; then
        echo "FAIL $unit: no result in the reports"; failed=1; continue
    fi
    printf '%-10s %8s %10s %8s %10s\n' "$unit" "$cells" "$area" "$flops" "$worst" >> "$out/summary.txt"
    if awk -v w="$worst" -v t="$target_ps" 'BEGIN {exit !(w > t)}'; then
        echo "FAIL $unit: worst path $worst ps over $target_ps ps"; failed=1
    fi
done

cat "$out/summary.txt"
exit $failed
