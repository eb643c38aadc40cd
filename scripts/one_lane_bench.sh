#!/bin/bash
# ============================================================================
# one_lane_bench.sh
# Bench runs of the block built with one lane
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/one_lane
jobs=3
tests=iso_quads_one_lane

usage() {
  echo "usage: $0 [--out DIR] [--jobs N] [--test NAME[,NAME...]]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --out)  out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --test) tests=$2; shift 2 ;;
    *)      usage ;;
  esac
done

fail() {
  echo "FAIL one-lane bench: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
macro_model=$root/tb/models/fakeregfile_128x64.sv
[ -f "$macro_model" ] || fail "$macro_model is missing"

# Design files, then the bench's, as design.json lists them, and the period
# of the first clock
listing=$(cd "$root" && python3 - <<'EOF'
import json
import os
import sys

design = json.load(open("design.json"))
files = [os.path.abspath(name) for name in design["files"] + design["bench"]["files"]]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
print(design["clocks"][0]["period_ns"])
print("\n".join(files))
EOF
) || fail "design.json could not be read"
period=$(echo "$listing" | head -1)
sources=$(echo "$listing" | tail -n +2)

mkdir -p "$out"

# Verilator reads neither the kit's latch primitive nor its delayed timing
# nets, so the clock gate cell is modelled here as its latch and AND.
cat > "$out/cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

cd "$root"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  -DBENCH_LANES=1 --top-module yuv_sampler_tb --Mdir "$out/obj" -o bench \
  --build-jobs "$jobs" -I"$root/tb" -I"$root/rtl" \
  "$out/cells.sv" "$macro_model" $sources > "$out/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$out/obj/bench" ] || fail "verilator exited with $status (log in $out/build.log)"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 600 "$out/obj/bench" +verilator+seed+1 "+test=$tests" "+period_ns=$period" > "$out/run.log" 2>&1
status=$?
grep -e "^BENCH" -e "cycles per" "$out/run.log"
[ $status -eq 0 ] || fail "the bench exited with $status (log in $out/run.log)"
grep -q "^BENCH FAIL" "$out/run.log" && fail "$tests failed (log in $out/run.log)"
[ "$(grep -v '^- ' "$out/run.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] || fail "no verdict in $out/run.log"
echo "PASS one-lane bench"
