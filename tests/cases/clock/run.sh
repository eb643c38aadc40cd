#!/bin/bash
# ============================================================================
# run.sh
# Runs the clock report on a database without a tree
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${CLOCK_CASE_DIR:-$root/build/flow/clock_no_tree}
odb=${CLOCK_CASE_ODB:-$root/build/flow/placed.odb}
log=$work/clock_report.log

if [ ! -f "$odb" ]; then
  echo "clock report case: $odb is missing"
  exit 1
fi

# ----------------------------------------------------------------------------
# The report must refuse the placed database
# ----------------------------------------------------------------------------

mkdir -p "$work"
make --no-print-directory -C "$root" clock-report FLOW_WORK="$work" \
  CLOCK_REPORT_ODB="$odb" CLOCK_REPORT_CORNERS=slow > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "clock report case: the report passed on $odb, which has no tree"
  exit 1
fi

if ! grep -q "clock clk has no built tree" "$log"; then
  echo "clock report case: the report failed for another reason (see $log)"
  tail -5 "$log"
  exit 1
fi
if [ -f "$work/reports/clock_report_slow.txt" ]; then
  echo "clock report case: a report was written for a database without a tree"
  exit 1
fi
echo "clock report case: the report failed as expected"
grep "has no built tree" "$log" | head -2
