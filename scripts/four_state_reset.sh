#!/bin/bash
# ============================================================================
# four_state_reset.sh
# Four-state Icarus reset check of the RTL
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/four_state
plusargs=()
replacements=()

usage() {
  echo "usage: $0 [--out DIR] [--skip-reset] [--replace rtl/FILE.sv=COPY]..."
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --out)        out=$2; shift 2 ;;
    --skip-reset) plusargs+=("+skip_reset"); shift ;;
    --replace)    replacements+=("$2"); shift 2 ;;
    *)            usage ;;
  esac
done

fail() {
  echo "FAIL four-state reset: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro_model=$root/tb/models/fakeregfile_128x64.sv
bench=$root/tb/four_state/reset_check_tb.sv
for file in "$cell_models" "$macro_model" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

# A replacement swaps one design file for a copy, to try an edited module.
sources=$(cd "$root" && python3 - "${replacements[@]}" <<'EOF'
import json
import os
import sys

design = json.load(open("design.json"))
swap = dict(item.split("=", 1) for item in sys.argv[1:])
files = []
for name in design["files"]:
    files.append(os.path.abspath(swap.pop(name, name)))
if swap:
    sys.exit("not a design file: " + " ".join(swap))
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
print("\n".join(files))
EOF
) || fail "design.json could not be read"

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Icarus reports every constant select in an always_* block as "sorry", and
# the kit file has ifnone paths that it skips. Neither changes the function.
cd "$root"
iverilog -g2012 -s reset_check_tb -o "$out/reset_check.vvp" \
  "$macro_model" "$cell_models" $sources "$bench" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out/reset_check.vvp" ]; then
  echo "Icarus errors (full log in $out/compile.log):"
  grep -v -e "constant selects in always_" -e "ifnone with an edge-sensitive path" \
    "$out/compile.log" | sort -u | head -40
  fail "iverilog exited with $status"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

# Both resets together, then the core reset 600 clk cycles before the ring's
for order in together core_first; do
  log=$out/run_$order.log
  extra=()
  [ $order = core_first ] && extra=("+core_first")
  timeout 600 vvp -n "$out/reset_check.vvp" "${plusargs[@]}" "${extra[@]}" > "$log" 2>&1
  status=$?
  grep "^RESET CHECK" "$log"
  [ $status -eq 0 ] || fail "vvp exited with $status (log in $log)"
  grep -q "^RESET CHECK window" "$log" || fail "the check window never opened ($order)"
  grep -q "^RESET CHECK FAIL" "$log" && fail "control outputs are unknown after reset ($order)"
  [ "$(grep -c '^RESET CHECK PASS' "$log")" -eq 1 ] || fail "no verdict in $log"
done
echo "PASS four-state reset"
