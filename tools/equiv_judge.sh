#!/usr/bin/env bash
# =============================================================================
# equiv_judge.sh : runs eqcheck on job.yaml in the current folder and judges it
# =============================================================================
#
# equiv_judge.sh NAME WHAT prints "NAME: PASS WHAT" only when eqcheck exits 0.
# Exit 1 is a difference that it found; any other exit, a time-out among them,
# is no answer. Both fail.

set -uo pipefail

name=$1
what=$2

status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -m1 'Verdict' equiv.log || echo "$name: equiv.log holds no verdict line"
case $status in
    0) echo "$name: PASS $what" ;;
    1) echo "$name: FAIL not equivalent: $what (see $PWD/equiv.log)"; exit 1 ;;
    *) echo "$name: FAIL no answer, eqcheck exit $status (see $PWD/equiv.log)"; exit 1 ;;
esac
