#!/bin/sh
# ==============================================================================
# run_final.sh
# Builds and runs the finalize stream testbench
# ==============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/final}/tb_final
cases=${CASES_DIR:-$root/tests/cases/final}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$work"

verilator --binary -j 2 --timing -Wno-fatal --top-module tb_final --Mdir "$work" -o tb \
  "$rtl/ndt_final_program_pkg.sv" "$rtl/ndt_fp_add.sv" "$rtl/ndt_fp_mul.sv" \
  "$rtl/ndt_fp_div.sv" "$rtl/ndt_fp_from_int.sv" "$rtl/ndt_final.sv" \
  "$root/tests/final/tb_final.sv" > "$work/build.log" 2>&1 \
  || { echo "FAIL ndt_final: build, see $work/build.log"; exit 1; }

# Full rate first, for the initiation interval, then idle inputs, random
# stalls and long stalls
for run in "0 0 0" "30 40 0" "5 85 0" "10 0 3000"; do
  set -- $run
  log=$work/run_$1_$2_$3.log
  "$work/tb" +bins_in="$cases/bins_in.hex" +bins_out="$cases/bins_out.hex" \
    +gap="$1" +stall="$2" +burst="$3" +verilator+seed+7 | tee "$log"
  grep -q "^PASS ndt_final" "$log" || { echo "FAIL ndt_final"; exit 1; }
done
