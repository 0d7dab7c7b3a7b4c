#!/usr/bin/env bash
# Runs one of the project's own checks and accepts its failures only where
# signoff/pending lists each failed rule as PREFIX/RULE.
# usage: known_misses.sh PREFIX LOG COMMAND...
set -uo pipefail
prefix=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
rules=$(sed -n 's/^FAIL \([a-z0-9_-]*\):.*/\1/p' "$log" | sort -u)
if [ "$status" -ne 0 ] && [ -z "$rules" ]; then
  echo "$prefix: the check failed with no FAIL line (exit $status); see $log"
  exit 1
fi
unlisted=0
for rule in $rules; do
  if grep -q "^$prefix/$rule[[:space:]]" signoff/pending 2>/dev/null; then
    echo "$prefix/$rule: listed miss"
  else
    echo "$prefix/$rule: FAIL, not listed in signoff/pending"
    unlisted=1
  fi
done
grep -E "^(pass|FAIL) " "$log"
exit $unlisted
