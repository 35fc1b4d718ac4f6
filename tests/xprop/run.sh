#!/bin/sh
# ============================================================================
# run.sh
# Four-state reset check of the control outputs of ndt_top
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XPROP_DIR:-$root/build/reset_xprop}
report=$work/reset_xprop.rpt
mkdir -p "$work"

fail_setup() {
  echo "FAIL setup: $1" | tee "$report"
  echo "reset_xprop 0 of 0 runs known FAIL" | tee -a "$report"
  exit 1
}

[ -n "${XPROP_SIM:-}" ] || fail_setup "XPROP_SIM names no simulator command"

# Sources as the design file lists them, then the macro and cell models. An
# entry of XPROP_REPLACE (rtl/FILE=COPY) puts a copy in place of one source.
list=$work/files.f
python3 - "$root/design.json" > "$list.sources" <<'PY' || fail_setup "design.json unread"
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
PY
: > "$list"
while read -r source; do
  path=$root/$source
  for entry in ${XPROP_REPLACE:-}; do
    if [ "${entry%%=*}" = "$source" ]; then
      path=${entry#*=}
    fi
  done
  [ -f "$path" ] || fail_setup "no source $path"
  echo "$path" >> "$list"
done < "$list.sources"
ls "$root"/sim/*.v >> "$list"
echo "$root/tests/xprop/xprop_tb.sv" >> "$list"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

command=$(printf '%s' "$XPROP_SIM" | sed "s#{files}#$list#g; s#{top}#xprop_tb#g")
status=0
passed=0
runs=0
resets=0
printf '%-10s %8s %8s %9s  %-7s %s\n' run cycles checks failures result resets > "$report.table"
: > "$report.faults"
: > "$report.start"

for order in core register both; do
  runs=$((runs + 1))
  log=$work/$order.log
  echo "$command +order=$order" > "$log.cmd"
  $command +order=$order > "$log" 2>&1
  exit_code=$?
  done_line=$(grep '^XPROP DONE ' "$log" | tail -1)
  grep '^XPROP FAIL ' "$log" | sed "s/^XPROP FAIL /FAIL $order run: /" >> "$report.faults"
  if [ -z "$done_line" ]; then
    echo "FAIL $order run: stopped (exit $exit_code) without its verdict, see $log" >> "$report.faults"
    printf '%-10s %8s %8s %9s  %-7s %s\n' "$order" - - - FAIL - >> "$report.table"
    status=1
    continue
  fi
  set -- $done_line
  cycles=$6
  checks=$8
  failures=${10}
  sed -n "s/^XPROP start: /$order run, /p" "$log" >> "$report.start"
  resets=$((resets + $(grep -c '^XPROP phase ' "$log")))
  phases=$(sed -n 's/^XPROP phase \(.*\) ended at .*/\1/p' "$log" | paste -sd, - | sed 's/,/, /g')
  if [ "$exit_code" -eq 0 ] && [ "$failures" -eq 0 ]; then
    result=ok
    passed=$((passed + 1))
  else
    result=FAIL
    status=1
  fi
  printf '%-10s %8s %8s %9s  %-7s %s\n' "$order" "$cycles" "$checks" "$failures" "$result" "$phases" >> "$report.table"
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

verdict=PASS
[ "$status" -eq 0 ] || verdict=FAIL
{
  cat "$report.table"
  echo
  cat "$report.start"
  echo
  cat "$report.faults"
  echo "reset_xprop $passed of $runs runs known through $resets resets $verdict"
} > "$report"
rm -f "$report.table" "$report.faults" "$report.start" "$list.sources"
cat "$report"
exit $status
