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

python3 "$root/scripts/check_floorplan.py" --odb "$work/bad_floorplan.odb" > "$work/check.log" 2>&1
status=$?
if [ $status -ne 1 ]; then
  echo "bad floorplan case: check_floorplan.py exited with $status, not 1"
  cat "$work/check.log"
  exit 1
fi

missing=0
while IFS= read -r expected; do
  if ! grep -F "FAIL" "$work/check.log" | grep -F -q "$expected"; then
    echo "bad floorplan case: no failure reported for '$expected'"
    missing=1
  fi
done < "$case_dir/expected_failures.txt"

if [ $missing -ne 0 ]; then
  exit 1
fi
echo "bad floorplan case: check_floorplan.py failed as expected ($(grep -c FAIL "$work/check.log") lines)"
