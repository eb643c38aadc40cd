#!/bin/bash
# ============================================================================
# run.sh
# Runs the scan shift check on damaged chains, expecting failure
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/scan
work=${BAD_CASE_DIR:-$root/build/scan/bad}
odb=${BAD_CASE_ODB:-$root/build/flow/placed.odb}

# ----------------------------------------------------------------------------
# Build the bad netlist
# ----------------------------------------------------------------------------

mkdir -p "$work"
rm -f "$work/bad_chains.v"
BAD_CASE_DIR=$work BAD_CASE_ODB=$odb openroad -no_init -no_splash -threads 2 -exit \
  "$case_dir/bad_chains.tcl" > "$work/build.log" 2>&1
if [ ! -f "$work/bad_chains.v" ]; then
  echo "bad scan case: the netlist was not written (see $work/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# The check must fail, and for each planted fault
# ----------------------------------------------------------------------------

python3 "$root/scripts/scan_shift.py" --netlist "$work/bad_chains.v" --work "$work" > "$work/check.log" 2>&1
status=$?
if [ $status -ne 1 ]; then
  echo "bad scan case: scan_shift.py exited with $status, not 1"
  cat "$work/check.log"
  exit 1
fi

missing=0
while IFS= read -r expected; do
  if ! grep -F "FAIL" "$work/check.log" | grep -F -q "$expected"; then
    echo "bad scan case: no failure reported for '$expected'"
    missing=1
  fi
done < "$case_dir/expected_failures.txt"

# The extra inverter only flips the parity of chain 11, which must still pass.
if ! grep -E -q "^chain 11 .* pass$" "$work/check.log"; then
  echo "bad scan case: chain 11 with its extra inverter did not pass"
  missing=1
fi

if [ $missing -ne 0 ]; then
  cat "$work/check.log"
  exit 1
fi
echo "bad scan case: scan_shift.py failed as expected ($(grep -c FAIL "$work/check.log") lines)"
