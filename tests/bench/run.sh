#!/bin/sh
# ============================================================================
# run.sh
# Builds the testbench and runs every bench run
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=0.869565
mkdir -p "$build/logs"
cd "$root"

# ----------------------------------------------------------------------------
# Sources and runs from design.json
# ----------------------------------------------------------------------------

# BENCH_RTL can point at another copy of rtl/, such as a deliberately broken one
python3 - "${BENCH_RTL:-$root/rtl}" "$build" <<'EOF'
import glob
import json
import sys

rtl, build = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
files = [rtl + name[3:] if name.startswith("rtl/") else name for name in design["files"]]

# The macro and cell models in sim/ belong to the design in simulation
files += [name for name in sorted(glob.glob("sim/*.v")) if name not in design["files"]]
with open(build + "/design.f", "w") as listing:
    listing.write("\n".join(files + design["bench"]["files"]) + "\n")
with open(build + "/runs.txt", "w") as runs:
    runs.write("\n".join(design["bench"]["plusargs"]) + "\n")
EOF

if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build/runs.txt"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ndt_tb --Mdir "$build/obj" -o Vndt_tb -f "$build/design.f" \
  > "$build/logs/build.log" 2>&1 || {
  tail -20 "$build/logs/build.log"
  echo "bench build failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

failures=0
total=0
start_all=$(date +%s.%N)
while IFS= read -r args; do
  [ -n "$args" ] || continue
  name=$(printf '%s' "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vndt_tb" $args +period_ns=$period_ns > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  total=$((total + 1))
  printf '%-4s %-22s %6.2f s  %s\n' "$verdict" "$name" "$(echo "$end - $start" | bc)" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  [ "$verdict" = PASS ] || grep 'BENCH FAIL' "$log" | head -1
done < "$build/runs.txt"
end_all=$(date +%s.%N)

printf 'total %.2f s of simulation for %d runs, %d failed\n' "$(echo "$end_all - $start_all" | bc)" \
  "$total" "$failures"
[ "$failures" -eq 0 ]
