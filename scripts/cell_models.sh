#!/bin/bash
# Verilog models of the ASAP7 cells for gate-level simulation (scripts/cell_models.sh OUT.v)
set -euo pipefail
output=$1
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Cells with a function or a flop or latch group, from Liberty
libs=()
for flavor in L R SL; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${flavor}VT_TT_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_TT_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${flavor}VT_TT_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_TT_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${flavor}VT_TT_nldm_220123.lib")
done
commands=""
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "cell_models: no file $lib"; exit 1; }
    commands+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$commands write_verilog -noattr $output.cells"

# Clock gates
# Yosys leaves out cells described by a state table. The latch is open while
# CLK is low, as in the kit's integrated clock gates.
{
    cat "$output.cells"
    for name in $(grep -ho 'cell (ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)' "$lib_dir"/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_220123.lib | sed 's/cell (\(.*\))/\1/' | sort -u); do
        cat <<MODEL
module $name (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
    done
} > "$output"
rm -f "$output.cells"
grep -q '^module ICGx1_ASAP7_75t_R' "$output" || { echo "cell_models: no clock gate model"; exit 1; }
echo "cell_models: $(grep -c '^module' "$output") cells in $output"
