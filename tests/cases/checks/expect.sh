#!/bin/bash
# ============================================================================
# expect.sh
# Runs a command and wants its exit status and lines
# ============================================================================

set -u
if [ $# -lt 6 ] || [ "$5" != "--" ]; then
  echo "usage: $0 NAME STATUS LOG PATTERNS|- -- COMMAND..."
  exit 2
fi

# Every line of the pattern file must match some line of the output.
name=$1
want=$2
log=$3
patterns=$4
shift 5

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

failed=0
if [ "$status" -ne "$want" ]; then
  echo "$name: exit status $status, expected $want"
  failed=1
fi
if [ "$patterns" != "-" ]; then
  while IFS= read -r pattern; do
    [ -z "$pattern" ] && continue
    if ! grep -q -E -- "$pattern" "$log"; then
      echo "$name: no output line matches '$pattern'"
      failed=1
    fi
  done < "$patterns"
fi

if [ $failed -ne 0 ]; then
  sed 's/^/  | /' "$log" | tail -40
  exit 1
fi
echo "$name: exit status $status as expected, $(grep -c . "$log") lines in $log"
