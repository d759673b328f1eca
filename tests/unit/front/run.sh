#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/front}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
jobs=${JOBS:-2}
mkdir -p "$out/models"

# The kit's SRAM models print every access, so a quiet copy is made outside the checkout.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$macros/$macro.v" > "$out/models/$macro.v"
done

declare -A units=(
  [wrappers_tb]="sram_512x32 sram_256x32 clock_gate clock_mux sync_2ff reset_sync"
  [sample_path_tb]="sram_512x32 clock_gate sync_2ff reset_sync rx_front ingest sample_store"
  [registers_tb]="sram_512x32 clock_gate sync_2ff reset_sync cfg_regs coef_store"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(wrappers_tb sample_path_tb registers_tb)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
  sources=()
  for unit in ${units[$bench]}; do
    sources+=("$rtl/$unit.sv")
  done
  if ! verilator --binary --timing -j "$jobs" --Mdir "$out/$bench" -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module "$bench" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out"/models/*.v \
      "${sources[@]}" "$root/tests/unit/front/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in ${SEEDS:-1 2}; do
    log=$out/$bench.$seed.log
    "$out/$bench/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
    if tail -n 5 "$log" | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "$bench seed $seed: pass"
      passed=$((passed + 1))
    else
      echo "$bench seed $seed: FAIL, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
