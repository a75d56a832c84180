#!/bin/bash
# Builds the hostif unit testbench with Verilator and runs it at several hclk periods and seeds.
set -u
cd "$(dirname "$0")/../.."
out=build/top/hostif_tb
mkdir -p "$out"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module hostif_tb \
    --Mdir "$out/obj" -o hostif_tb \
    tb/unit/hostif_tb.sv tb/unit/host_port_model.sv \
    rtl/hostif.sv rtl/ahb_slave.sv rtl/host_regs.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
    > "$out/build.log" 2>&1; then
  grep -A3 '%Error' "$out/build.log" | head -20
  echo "FAIL build"
  exit 1
fi

failed=0
for period in 2.0 2.013 1.93 2.5 3.3; do
  for seed in 1 2 3; do
    log="$out/run_${period}_${seed}.log"
    "$out/obj/hostif_tb" +hclk_period=$period +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS hclk_period=$period seed=$seed"
    else
      echo "FAIL hclk_period=$period seed=$seed"
      grep -E 'ERROR|BENCH FAIL' "$log" | head -5
      failed=$((failed + 1))
    fi
  done
done

[ $failed -eq 0 ]
