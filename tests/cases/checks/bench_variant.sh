#!/bin/bash
# ============================================================================
# bench_variant.sh
# Bench run on the RTL with one file edited
# ============================================================================

set -u
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: $0 NAME TEST [rtl/FILE.sv SED_SCRIPT]"
  exit 2
fi

# Exit status 0 is BENCH PASS, 1 is BENCH FAIL and 2 a build that failed.
root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$1
test=$2
target=${3:-}
edit=${4:-}
work=$root/build/checks/variants/$name
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Edited copy
# ----------------------------------------------------------------------------

swap=""
if [ -n "$target" ]; then
  copy=$work/$(basename "$target")
  sed -e "$edit" "$root/$target" > "$copy"
  if cmp -s "$copy" "$root/$target"; then
    echo "$name: the edit changed nothing in $target"
    exit 2
  fi
  diff "$root/$target" "$copy" | sed 's/^/  /'
  swap="$target=$copy"
fi

sources=$(cd "$root" && python3 - "$swap" <<'EOF'
import json
import os
import sys

design = json.load(open("design.json"))
swap = dict(item.split("=", 1) for item in sys.argv[1:] if item)
names = [swap.get(name, name) for name in design["files"]]
names += design["bench"]["files"]
print(" ".join(os.path.abspath(name) for name in names))
EOF
) || exit 2

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module yuv_sampler_tb -j 4 \
  --Mdir "$work/obj" -o bench \
  "$root/tb/models/fakeregfile_128x64.sv" "$root/tests/cases/checks/icg_model.sv" $sources \
  > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  echo "$name: the bench did not build (see $work/build.log)"
  exit 2
fi

timeout 120 "$work/obj/bench" +test="$test" > "$work/run.log" 2>&1
grep -E "^(BENCH FAIL|L1 model|credit overrun)" "$work/run.log" | head -8 | sed 's/^/  /'
if grep -q "^BENCH PASS" "$work/run.log" && ! grep -q "^BENCH FAIL" "$work/run.log"; then
  echo "$name: BENCH PASS"
  exit 0
fi
if grep -q "^BENCH FAIL" "$work/run.log"; then
  echo "$name: BENCH FAIL"
  exit 1
fi
echo "$name: no verdict (see $work/run.log)"
exit 2
