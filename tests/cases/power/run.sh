#!/bin/bash
# ============================================================================
# run.sh
# Runs the load power ratios on bad inputs, expecting failure
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/power
power_dir=${POWER_DIR:-$root/build/power}
work=$power_dir/bad
mkdir -p "$work"
failed=0

# Runs load_power.py and wants its exit status and one line of its output
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  python3 "$root/scripts/load_power.py" --out "$work/$name" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne "$want" ]; then
    echo "$name: load_power.py exited with $status, not $want"
    tail -20 "$work/$name.log"
    failed=1
  elif ! grep -E -q -- "$pattern" "$work/$name.log"; then
    echo "$name: no line matches '$pattern'"
    tail -20 "$work/$name.log"
    failed=1
  else
    echo "$name: exit status $status as expected, $(grep -E -- "$pattern" "$work/$name.log" | head -1)"
  fi
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The reports in swapped/ are those of the placed database, except that
# idle's are the full load's.
expect swapped_reports 1 '^idle/full +100\.0% .*FAIL' --reports "$case_dir/swapped"

# truncated/ holds the same reports with the Total row cut from idle's.
expect truncated_report 2 'ERROR .*idle\.power\.rpt: no row for Total' --reports "$case_dir/truncated"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The idle load is given the full load's activity, through the whole power
# step. The tables come from a run of make load-power, and name the database
# that they were made from.
full=$power_dir/workload_full.activity
partial=$power_dir/partial_load.activity
if [ ! -f "$full" ] || [ ! -f "$partial" ]; then
  echo "swapped_activity: $full or $partial is missing, run make load-power first"
  failed=1
else
  odb=$(sed -n '2s/^odb \(.*\) [0-9]*$/\1/p' "$full")
  expect swapped_activity 1 '^idle/full +100\.0% .*FAIL' --odb "$odb" \
    --activity "idle=$full" --activity "partial_load=$partial" --activity "workload_full=$full"
fi

exit $failed
