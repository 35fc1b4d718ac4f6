#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the point-to-bin latency test
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LATENCY_BUILD:-$root/build/latency}
mkdir -p "$build"

list="$build/files.f"
{
  echo "$root/rtl/ndt_pkg.sv"
  ls "$root"/rtl/*_pkg.sv | grep -v '/ndt_pkg\.sv$'
  ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$'
  ls "$root"/sim/*.v
  echo "$root/tb/ndt_tb_pkg.sv"
  echo "$root/tests/latency/ndt_latency_tb.sv"
} > "$list"

# LATENCY_SIM can name a command that builds and runs a file list and a top module
if [ -n "${LATENCY_SIM:-}" ]; then
  $LATENCY_SIM "$list" ndt_latency_tb > "$build/latency.log" 2>&1 || true
else
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ndt_latency_tb --Mdir "$build/obj" -o Vndt_latency_tb -f "$list" \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "latency build failed"; exit 1; }
  "$build/obj/Vndt_latency_tb" > "$build/latency.log" 2>&1 || true
fi

grep -v '^- ' "$build/latency.log"
grep -q '^LATENCY PASS$' "$build/latency.log" && ! grep -q 'LATENCY FAIL\|%Error' "$build/latency.log"
