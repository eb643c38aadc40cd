#!/bin/bash
# ============================================================================
# ci_part.sh
# Runs one CI part into its own log
# ============================================================================

set -u
logs=$1
name=$2
shift 2
log=$logs/$name.log
summary=$logs/parts.txt

# Parts run side by side, so each prints under a lock to keep its lines
# together in the CI log.
exec 9>> "$logs/print.lock"

flock 9
echo "ci: $name started at $(date -u +%H:%M:%S)"
flock -u 9

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
minutes=$(awk -v seconds=$(( $(date +%s) - start )) 'BEGIN { printf "%.1f", seconds / 60 }')

flock 9
echo "=============================================================================="
echo "ci: $name, exit status $status after $minutes min ($log)"
echo "=============================================================================="
cat "$log"
echo "=============================================================================="
printf "%-14s %6s %8s\n" "$name" "$status" "$minutes" >> "$summary"
flock -u 9

exit $status
