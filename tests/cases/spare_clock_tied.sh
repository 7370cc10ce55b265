#!/usr/bin/env bash
# =============================================================================
# spare_clock_tied.sh : placement check against a wired spare flop
# =============================================================================
#
# Usage: spare_clock_tied.sh PLACED_DB FLOW_SDC WORK_DIR LAYOUT_COMMAND...
# Wires a spare flop beside the readout with tests/cases/spare_wired.tcl. With
# the gated clock scripts/check_placed.tcl must pass it as a design flop; with
# its clock left on the tie net it must fail and name the clock pin.

set -euo pipefail

placed_db=$1
flow_sdc=$2
work_dir=$3
shift 3

mkdir -p "$work_dir"

# Spare flop on the readout's gated clock
SPARE_DB=$placed_db SPARE_CLOCK=gated SPARE_OUT=$work_dir/spare_gated.odb SPARE_LIST=$work_dir/spare_gated.txt \
    "$@" tests/cases/spare_wired.tcl > "$work_dir/spare_gated_wired.log" 2>&1
log=$work_dir/spare_gated.log
if ! CHECK_DB=$work_dir/spare_gated.odb CHECK_SDC=$flow_sdc SPARES_USED=$work_dir/spare_gated.txt \
        "$@" scripts/check_placed.tcl > "$log" 2>&1; then
    echo "spare_clock_tied: the check failed a spare flop on a gated clock"
    grep "FAIL:" "$log" || tail -n 5 "$log"
    exit 1
fi
grep "^check_placed:" "$log"

# The same flop with its clock left on the tie net
SPARE_DB=$placed_db SPARE_CLOCK=tied SPARE_OUT=$work_dir/spare_tied.odb SPARE_LIST=$work_dir/spare_tied.txt \
    "$@" tests/cases/spare_wired.tcl > "$work_dir/spare_tied_wired.log" 2>&1
spare=$(awk '!/^#/ && NF { print $1; exit }' "$work_dir/spare_tied.txt")
log=$work_dir/spare_tied.log
if CHECK_DB=$work_dir/spare_tied.odb CHECK_SDC=$flow_sdc "$@" scripts/check_placed.tcl > "$log" 2>&1; then
    echo "spare_clock_tied: the check passed $spare with its clock tied low"
    exit 1
fi
if ! grep -q "FAIL: check_setup -no_clock" "$log" || ! grep -qx "$spare/CLK" "$log"; then
    echo "spare_clock_tied: the check failed without naming $spare/CLK"
    cat "$log"
    exit 1
fi
grep "FAIL:" "$log"
grep -x "$spare/CLK" "$log"
echo "spare_clock_tied: the check fails as it should"
