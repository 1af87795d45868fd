#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
log=build/own/logs
mkdir -p "$log"

passed=0
failed=0
failures=()

# Each step runs to the end, so one failure does not hide the others. The
# layout checks print their figures, pass or fail, and the others show the
# end of their log when they fail.
step() {
  local name=$1 filter=$2
  shift 2
  echo "=== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    [ -n "$filter" ] && grep -E "$filter" "$log/$name.log"
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    if [ -n "$filter" ]; then
      grep -E "$filter" "$log/$name.log"
    else
      tail -n 30 "$log/$name.log"
    fi
    echo "--- $name FAILED"
  fi
}

# LAYOUT CHECKS
step scan_shift '^(===|chain|[0-9]|CHAIN|CYCLES|FAIL|PASS|scan flops)' bash tests/run_scan_shift.sh
step bist_final '^(===|CYCLES|MACROS|FAIL|PASS| *[0-9]+  [a-z])' bash tests/run_bist_final.sh
step flat_timing '^(sge_|  |mode|func|mbist|shift|Ten|FAIL|PASS|Warning: There)' bash tests/run_flat_timing.sh
step clock_report '^[^W]' sta -no_splash -exit tests/clock_report.tcl
step vt_share '.' openroad -no_splash -no_init -exit tests/vt_share.tcl

# IR DROP
# Sign-off loads each slice at the centres of its supply straps, so the top's
# drop is judged again with each slice's power spread over its area.
step ir_top '^(VDD|VSS|LOADS|FAIL|PASS|database|slice|limit)' bash tests/run_own_ir.sh

# FUNCTION
step latency '' bash tests/run_latency.sh
step xprop '' bash tests/run_xprop.sh

# FLOORPLAN
# The slice is judged on its final database, the top on its placed one.
step floorplan_slice '' env SGE_CHECK_DB=$root/build/flow/sge_slice/results/asap7/sge_slice/base/6_final.odb \
  make --no-print-directory check-floorplan-sge_slice
step floorplan_top '' make --no-print-directory check-floorplan-sge_top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "own sign-off checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
