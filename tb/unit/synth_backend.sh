#!/usr/bin/env bash
# Synthesize the match, seqcheck, image and events units and time them at SS.
# A unit fails when a tool fails, a report lacks its figures, its worst path exceeds 850 ps, or a
# path into an SRAM exceeds 750 ps, which leaves room for SRAM clocks scheduled 100 ps early.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/backend/synth
lib_dir=$root/build/backend/lib
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
target_ps=850
sram_target_ps=750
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
printf '%-10s %8s %10s %8s %10s %10s %10s\n' unit cells area_um2 flops worst_ps sram_in sram_out > "$out/summary.txt"
cd "$root"
for unit in $units; do
    echo "== $unit"
    unit_files=$(for f in ${files[$unit]}; do echo "$root/$f"; done | tr '\n' ' ')

    if ! UNIT=$unit UNIT_FILES="$unit_files" LIB_DIR=$lib_dir OUT_DIR=$out \
            timeout 1800 yosys -q -c tb/unit/synth_backend.tcl > "$out/$unit.yosys.log" 2>&1; then
        echo "FAIL $unit: synthesis"; tail -20 "$out/$unit.yosys.log"; failed=1; continue
    fi

    if ! UNIT=$unit LIB_DIR=$lib_dir OUT_DIR=$out \
            timeout 600 sta -no_init -exit tb/unit/sta_backend.tcl > "$out/$unit.sta.log" 2>&1; then
        echo "FAIL $unit: timing run"; tail -20 "$out/$unit.sta.log"; failed=1; continue
    fi

    worst=$(awk '/^WORST_PATH/ {print $2}' "$out/$unit.sta.log")
    sram_in=$(awk '/^SRAM_IN_PATH/ {print $2}' "$out/$unit.sta.log")
    sram_out=$(awk '/^SRAM_OUT_PATH/ {print $2}' "$out/$unit.sta.log")
    cells=$(awk '/cells$/ {print $1; exit}' "$out/$unit.stat.txt")
    area=$(awk '/Chip area/ {print $NF; exit}' "$out/$unit.stat.txt")
    flops=$(awk '/DFF/ {n += $1} END {print n + 0}' "$out/$unit.stat.txt")
    if [ -z "$worst" ] || [ -z "$cells" ]; then
        echo "FAIL $unit: no result in the reports"; failed=1; continue
    fi
    if [[ "${files[$unit]}" == *sram_* ]] && { [ -z "$sram_in" ] || [ -z "$sram_out" ]; }; then
        echo "FAIL $unit: no SRAM paths in the timing report"; failed=1; continue
    fi
    printf '%-10s %8s %10s %8s %10s %10s %10s\n' "$unit" "$cells" "$area" "$flops" "$worst" "${sram_in:--}" "${sram_out:--}" >> "$out/summary.txt"
    if awk -v w="$worst" -v t="$target_ps" 'BEGIN {exit !(w > t)}'; then
        echo "FAIL $unit: worst path $worst ps over $target_ps ps"; failed=1
    fi
    if [ -n "$sram_in" ] && awk -v w="$sram_in" -v t="$sram_target_ps" 'BEGIN {exit !(w > t)}'; then
        echo "FAIL $unit: SRAM input path $sram_in ps over $sram_target_ps ps"; failed=1
    fi
done

cat "$out/summary.txt"
exit $failed
