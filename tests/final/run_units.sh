#!/bin/sh
# ==============================================================================
# run_units.sh
# Builds and runs the FP32 unit testbenches
# ==============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/final}
cases=${CASES_DIR:-$build/cases}
rtl=${RTL_DIR:-$root/rtl}
units=${*:-"add mul div from_int"}

# Unit vectors are large, so they are generated here rather than committed
if [ -z "${CASES_DIR:-}" ]; then
  python3 "$root/tests/final/gen_vectors.py" --out "$cases" > /dev/null
fi

for unit in $units; do
  work=$build/tb_fp_$unit
  mkdir -p "$work"
  verilator --binary -j 2 --timing -Wno-fatal --top-module tb_fp_$unit \
    --Mdir "$work" -o tb \
    "$rtl/ndt_fp_$unit.sv" "$root/tests/final/tb_fp_$unit.sv" > "$work/build.log" 2>&1 \
    || { echo "FAIL ndt_fp_$unit: build, see $work/build.log"; exit 1; }
  "$work/tb" +vectors="$cases/fp_$unit.hex" | tee "$work/run.log"
  grep -q "^PASS ndt_fp_$unit" "$work/run.log" || { echo "FAIL ndt_fp_$unit"; exit 1; }
done
