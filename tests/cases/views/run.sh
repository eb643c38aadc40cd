#!/bin/bash
# ============================================================================
# run.sh
# Runs the views check on damaged views, expecting failure
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/views
views=${VIEWS_DIR:-$root/build/views}
work=${BAD_CASE_DIR:-$root/build/views_bad}

for file in yuv_sampler.lef yuv_sampler_ss.lib yuv_sampler_ff.lib check/port_timing_ss.txt check/port_timing_ff.txt \
            check/output_arrivals_ss.txt check/output_arrivals_ff.txt; do
  if [ ! -f "$views/$file" ]; then
    echo "bad views case: $views/$file is missing (make views port-timing)"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/check"
cp "$views"/check/*.txt "$work/check/"

# LEF: die height, and one west pin moved from M4 to M5
sed -e 's/^  SIZE 175.293 BY 260.78 ;/  SIZE 175.293 BY 262.94 ;/' \
    -e '/^  PIN pix_req_data\[0\]$/,/^  END pix_req_data\[0\]$/s/LAYER M4 ;/LAYER M5 ;/' \
    "$views/yuv_sampler.lef" > "$work/yuv_sampler.lef"

# SS Liberty: setup of pix_req_valid raised by 10 ps
python3 - "$views/yuv_sampler_ss.lib" "$work/yuv_sampler_ss.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("pix_req_valid")')
setup = text.index("timing_type : setup_rising;", start)
match = re.compile(r'values\("(-?[0-9.]+)"\)').search(text, setup)
raised = f'values("{float(match.group(1)) + 10.0:.5f}")'
open(sys.argv[2], "w").write(text[:match.start()] + raised + text[match.end():])
PYTHON

# FF Liberty: header line dropped
tail -n +2 "$views/yuv_sampler_ff.lib" > "$work/yuv_sampler_ff.lib"

# ----------------------------------------------------------------------------
# The check must fail, and for each planted fault
# ----------------------------------------------------------------------------

python3 "$root/scripts/check_views.py" --views "$work" --timing "$work/check" \
  --config "$root/flow/config.mk" --sdc "$root/constraints/yuv_sampler_func.sdc" \
  --signoff "$root/signoff/yuv_sampler.toml" > "$work/check.log" 2>&1
status=$?
if [ $status -ne 1 ]; then
  echo "bad views case: check_views.py exited with $status, not 1"
  tail -5 "$work/check.log"
  exit 1
fi

missing=0
while IFS= read -r expected; do
  if ! grep -F "FAIL" "$work/check.log" | grep -F -q "$expected"; then
    echo "bad views case: no failure reported for '$expected'"
    missing=1
  fi
done < "$case_dir/expected_failures.txt"
if [ $missing -ne 0 ]; then
  grep FAIL "$work/check.log"
  exit 1
fi
echo "bad views case: check_views.py failed as expected ($(grep -c '^FAIL' "$work/check.log") failures)"
grep '^FAIL' "$work/check.log"
