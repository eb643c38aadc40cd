#!/bin/bash
# ============================================================================
# table.sh
# Runs the power table on bad inputs, expecting failure
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
table_dir=${POWER_TABLE_DIR:-$root/build/power_table}
signoff=${SIGNOFF_RUN:-$root/build/signoff/full}
odb=${POWER_ODB:?POWER_ODB names the database of the power table}
spef=${POWER_SPEF:?POWER_SPEF names its parasitics}

# The copies link to these, so the paths are made absolute.
for folder in "$table_dir" "$signoff"; do
  if [ ! -d "$folder" ]; then
    echo "power table bad cases: $folder is missing, run make power-table first"
    exit 1
  fi
done
table_dir=$(cd "$table_dir" && pwd)
signoff=$(cd "$signoff" && pwd)
work=$table_dir/bad
rm -rf "$work"
mkdir -p "$work"
failed=0

for file in "$table_dir"/TT/{idle,partial_load,workload_full}.{activity,power.rpt,macros.rpt} \
            "$signoff/report.json" "$signoff/power/instances.tsv"; do
  if [ ! -f "$file" ]; then
    echo "power table bad cases: $file is missing, run make power-table first"
    exit 1
  fi
done

# A copy of the sign-off run and of the table's reports, with one fault
# planted by a Python statement on the report (data) or a sed script on
# the IR logs
plant() {
  local name=$1 statement=$2 ir_edit=$3
  local copy=$work/$name
  mkdir -p "$copy/signoff/ir" "$copy/signoff/power" "$copy/table/TT"
  ln -s "$signoff/power/instances.tsv" "$copy/signoff/power/instances.tsv"
  for log in "$signoff"/ir/*.log; do
    sed -e "$ir_edit" "$log" > "$copy/signoff/ir/$(basename "$log")"
  done
  python3 - "$signoff/report.json" "$copy/signoff/report.json" "$statement" <<'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
exec(sys.argv[3])
json.dump(data, open(sys.argv[2], "w"))
EOF
  for file in "$table_dir"/TT/*.activity "$table_dir"/TT/*.rpt; do
    ln -s "$file" "$copy/table/TT/$(basename "$file")"
  done
}

# Runs power_table.py on a copy and wants its exit status, one line of its
# output and no table
expect() {
  local name=$1 want=$2 pattern=$3
  local copy=$work/$name
  python3 "$root/scripts/power_table.py" --reports --run R0 --odb "$odb" --spef "$spef" \
    --signoff "$copy/signoff" --out "$copy/table" --table "$copy/power_loads.rst" > "$copy.log" 2>&1
  local status=$?
  if [ $status -ne "$want" ]; then
    echo "$name: power_table.py exited with $status, not $want"
    tail -20 "$copy.log"
    failed=1
  elif ! grep -E -q -- "$pattern" "$copy.log"; then
    echo "$name: no line matches '$pattern'"
    tail -20 "$copy.log"
    failed=1
  elif [ -e "$copy/power_loads.rst" ]; then
    echo "$name: the table was written all the same"
    failed=1
  else
    echo "$name: exit status $status as expected, $(grep -E -- "$pattern" "$copy.log" | head -1)"
  fi
}

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

# The power check's total item no longer names its corner.
plant no_corner 'for item in data["checks"]["power"]["items"]:
    item["text"] = item["text"].replace(", corner ", ", at ")' ''
expect no_corner 2 'ERROR .*names no run, mode and corner'

# The IR analysis was fed other power than the check reported.
plant ir_other_power '' 's/^Total power *:.*/Total power      : 1.50e-01 W/'
expect ir_other_power 2 'ERROR .*IR analysis took 1.50e-01 W.*corner is unknown'

# Sign-off judged another database.
plant other_database 'for key in data["inputs"]:
    if key.endswith(".odb"):
        data["inputs"][key] = "0" * 64' ''
expect other_database 2 'ERROR .*did not judge this database'

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# idle's reports are those of the full load.
plant swapped_reports '' ''
for kind in power macros; do
  ln -sf "$table_dir/TT/workload_full.$kind.rpt" "$work/swapped_reports/table/TT/idle.$kind.rpt"
done
expect swapped_reports 1 'FAIL idle/full is 100\.0%, over 15%'

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The SPEF is cut after its first 1,000 nets, so most loaded drivers have no
# parasitics. load_power.py must stop at the first load.
mkdir -p "$work/truncated_spef"
awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' "$spef" > "$work/truncated_spef/cut.spef"
python3 "$root/scripts/load_power.py" --odb "$odb" --spef "$work/truncated_spef/cut.spef" \
  --out "$work/truncated_spef" --activity "idle=$table_dir/TT/idle.activity" \
  --activity "partial_load=$table_dir/TT/partial_load.activity" \
  --activity "workload_full=$table_dir/TT/workload_full.activity" > "$work/truncated_spef.log" 2>&1
status=$?
pattern='ERROR .*cut\.spef leaves [0-9]+ loaded drivers without parasitics'
if [ $status -ne 2 ] || ! grep -E -q -- "$pattern" "$work/truncated_spef.log"; then
  echo "truncated_spef: load_power.py exited with $status, expected 2 and '$pattern'"
  tail -20 "$work/truncated_spef.log"
  failed=1
else
  echo "truncated_spef: exit status 2 as expected, $(grep -E -- "$pattern" "$work/truncated_spef.log")"
fi
rm -f "$work/truncated_spef/cut.spef"

exit $failed
