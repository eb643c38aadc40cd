#!/bin/bash
# ============================================================================
# run.sh
# Runs the floorplan check on its bad case, expecting failure
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/floorplan
work=${BAD_CASE_DIR:-$root/build/flow/bad_floorplan}

# ----------------------------------------------------------------------------
# Build the bad database
# ----------------------------------------------------------------------------

mkdir -p "$work"
BAD_CASE_DIR=$work openroad -no_init -no_splash -exit "$case_dir/bad_floorplan.tcl" > "$work/build.log" 2>&1
if [ ! -f "$work/bad_floorplan.odb" ]; then
  echo "bad floorplan case: the database was not built (see $work/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# The check must fail, and for each planted fault
# ----------------------------------------------------------------------------

# Runs the check with the given options and compares its failures with a
# list of expected ones.
expect_failures() {
  local label=$1 log=$2 expected_list=$3
  shift 3
  python3 "$root/scripts/check_floorplan.py" --odb "$work/bad_floorplan.odb" "$@" > "$log" 2>&1
  local status=$? missing=0 expected
  if [ $status -ne 1 ]; then
    echo "bad floorplan case, $label: check_floorplan.py exited with $status, not 1"
    cat "$log"
    return 1
  fi
  while IFS= read -r expected; do
    if ! grep -F "FAIL" "$log" | grep -F -q "$expected"; then
      echo "bad floorplan case, $label: no failure reported for '$expected'"
      missing=1
    fi
  done < "$expected_list"
  if [ $missing -ne 0 ]; then
    cat "$log"
    return 1
  fi
  echo "bad floorplan case, $label: check_floorplan.py failed as expected ($(grep -c FAIL "$log") lines)"
}

status=0
expect_failures "legal placement" "$work/check.log" "$case_dir/expected_failures.txt" || status=1

# On a globally placed database a cell in a halo is a note, and every other
# fault still fails.
global_log=$work/check_global.log
expect_failures "global placement" "$global_log" "$case_dir/expected_failures_global.txt" \
  --global-placement || status=1
if ! grep -v FAIL "$global_log" | grep -F -q "macro ram has 1 cells inside its halo, left to legalization"; then
  echo "bad floorplan case, global placement: no note for the cell inside the halo"
  status=1
fi

exit $status
