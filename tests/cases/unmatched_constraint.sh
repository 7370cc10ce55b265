#!/usr/bin/env bash
# =============================================================================
# unmatched_constraint.sh : placement check against a constraint on nothing
# =============================================================================
#
# Usage: unmatched_constraint.sh PLACED_DB FLOW_SDC WORK_DIR LAYOUT_COMMAND...
# Adds a false path to a port that does not exist, then expects
# scripts/check_placed.tcl to fail on it and name the query.

set -euo pipefail

placed_db=$1
flow_sdc=$2
work_dir=$3
shift 3

mkdir -p "$work_dir"
bad_sdc=$work_dir/unmatched_constraint.sdc
cp "$flow_sdc" "$bad_sdc"
echo "set_false_path -to [get_ports rc_tready]" >> "$bad_sdc"

log=$work_dir/unmatched_constraint.log
if CHECK_DB=$placed_db CHECK_SDC=$bad_sdc "$@" scripts/check_placed.tcl > "$log" 2>&1; then
    echo "unmatched_constraint: the check passed a constraint that matches nothing"
    exit 1
fi
if ! grep -q "FAIL: constraint matches nothing: get_ports rc_tready" "$log"; then
    echo "unmatched_constraint: the check failed without naming the query"
    cat "$log"
    exit 1
fi
grep "FAIL:" "$log"
echo "unmatched_constraint: the check fails as it should"
