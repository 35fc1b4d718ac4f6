#!/bin/bash
# ============================================================================
# run_tests.sh
# Build and run the top-level unit tests
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/tests}
rtl=${RTL_DIR:-$root/rtl}
sim=$root/sim

declare -A sources=(
  [tb_quant]="$rtl/ndt_quant.sv"
  [tb_hash]="$rtl/ndt_pkg.sv $rtl/ndt_hash.sv"
  [tb_queue]="$rtl/ndt_pkg.sv $rtl/ndt_queue.sv $rtl/ndt_sram_64x64.sv $sim/fakeregfile_64x64.v"
  [tb_csr]="$rtl/ndt_pkg.sv $rtl/ndt_csr.sv $rtl/ndt_frame.sv $rtl/ndt_clkgate.sv $sim/ICGx1_ASAP7_75t_R.v"
  [tb_sync_reset]="$rtl/ndt_sync_reset.sv $sim/INVx1_ASAP7_75t_R.v $sim/AO32x1_ASAP7_75t_R.v"
  [tb_top]="$rtl/ndt_pkg.sv $(ls $rtl/ndt_*.sv | grep -v -e ndt_pkg -e ndt_final -e ndt_fp_) $sim/*.v $root/tests/top/final_standin.sv"
  [tb_stage]="$rtl/ndt_pkg.sv $rtl/ndt_stage.sv $rtl/ndt_sram_64x256.sv $sim/fakeram7_64x256.v"
)

tests=${*:-lint tb_quant tb_hash tb_queue tb_csr tb_sync_reset tb_stage tb_top}
failed=0

# Lint every top-level module on its own. Warnings located in the common
# package are listed apart, because they belong to its functions and not to
# the module under lint.
lint_modules="ndt_axis_in ndt_quant ndt_hash ndt_queue ndt_pipe ndt_collect ndt_stage ndt_csr
  ndt_frame ndt_clkgate ndt_sync_reset ndt_sram_64x64 ndt_sram_64x256 ndt_top"

run_lint() {
  local work=$build/lint
  local module
  local status=0
  mkdir -p "$work"
  : > "$work/lint.log"
  if [ ! -f "$rtl/ndt_final.sv" ] || [ ! -f "$rtl/ndt_part.sv" ]; then
    echo "lint: ndt_final.sv or ndt_part.sv missing, ndt_top cannot be linted"
    status=1
  fi
  for module in $lint_modules; do
    if [ "$module" = ndt_top ]; then
      files="$(ls "$rtl"/ndt_*_pkg.sv | grep -v ndt_pkg) $(ls "$rtl"/ndt_*.sv | grep -v _pkg.sv)"
    else
      files=$(echo "$rtl/$module.sv $rtl/ndt_sram_64x64.sv $rtl/ndt_sram_64x256.sv" | tr ' ' '\n' | sort -u)
    fi
    verilator --lint-only -Wall -Wno-fatal --top-module "$module" "$rtl/ndt_pkg.sv" $files "$sim"/*.v \
      > "$work/$module.log" 2>&1
    if grep "^%" "$work/$module.log" | grep -v -e "ndt_pkg.sv" -e "^%Error: Exiting due to" \
         >> "$work/lint.log"; then
      status=1
    fi
    if ! grep -q "^- V e r i l a t i o n" "$work/$module.log"; then
      echo "lint: $module did not elaborate" >> "$work/lint.log"
      status=1
    fi
  done
  sort -u "$work/lint.log"
  echo "lint: $(grep -h "^%Warning" "$work"/ndt_*.log | grep -c "ndt_pkg.sv") package warnings listed apart"
  return $status
}

for test in $tests; do
  if [ "$test" = lint ]; then
    if run_lint; then
      echo "lint: clean"
    else
      echo "lint: FAILED"
      failed=1
    fi
    continue
  fi

  work=$build/$test
  mkdir -p "$work"

  # Build. Warnings in testbench code are logged but not fatal, because the
  # lint step above already holds the RTL to -Wall.
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module "$test" \
       --Mdir "$work/obj" ${sources[$test]} "$root/tests/top/$test.sv" \
       > "$work/build.log" 2>&1; then
    echo "$test: BUILD FAILED (see $work/build.log)"
    failed=1
    continue
  fi

  # Normal run must pass
  "$work/obj/V$test" > "$work/run.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $test" "$work/run.log"; then
    normal=pass
  else
    normal=FAIL
    failed=1
  fi

  # Run with a broken input must fail
  "$work/obj/V$test" +break > "$work/break.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && ! grep -q "^PASS" "$work/break.log"; then
    broken=fails
  else
    broken="PASSED (check is blind)"
    failed=1
  fi

  echo "$test: normal $normal, broken input $broken"
done

exit $failed
