#!/usr/bin/env bash
# =============================================================================
# expect_fail.sh : a check run on a bad input must fail
# =============================================================================

set -uo pipefail

name=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
    echo "$name: passed a bad input (see $log)"
    exit 1
fi
if ! grep "^$name: FAIL" "$log"; then
    echo "$name: stopped without its FAIL line (see $log)"
    exit 1
fi
echo "$name: fails on the bad input as it should"
