#!/usr/bin/env bash
# =============================================================================
# run_check.sh : one check under a time limit, with its verdict
# =============================================================================

set -uo pipefail

name=$1
log=$2
limit=$3
shift 3

mkdir -p "$(dirname "$log")"
timeout "$limit" "$@" > "$log" 2>&1
status=$?
grep -v '^\[INFO' "$log" | tail -n 30

# A crash or a time-out never reads as a pass
if ! grep -q "^$name: \(PASS\|FAIL\)" "$log"; then
    echo "$name: FAIL stopped without a verdict (exit $status, see $log)"
fi
[ "$status" -eq 0 ] && grep -q "^$name: PASS" "$log"
