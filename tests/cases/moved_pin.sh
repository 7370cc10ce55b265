#!/usr/bin/env bash
# =============================================================================
# moved_pin.sh : floorplan check against a DEF with a misplaced pin
# =============================================================================
#
# Usage: moved_pin.sh PLACED_DEF WORK_DIR LAYOUT_COMMAND...
# Copies the DEF with rx_tvalid moved from the north edge to the west edge,
# then expects scripts/check_floorplan.tcl to fail on it and name that pin.

set -euo pipefail

placed_def=$1
work_dir=$2
shift 2

mkdir -p "$work_dir"
bad_def=$work_dir/moved_pin.def

# Move the pin to x = 0 at the middle of the die height
height=$(awk '/^DIEAREA/ {print $8}' "$placed_def")
awk -v y=$((height / 2)) '
    /^PINS/ { in_pins = 1 }
    /^END PINS/ { in_pins = 0 }
    in_pins && /^ *- rx_tvalid / { moving = 1 }
    moving && /PLACED|FIXED/ {
        sub(/\( *-?[0-9]+ +-?[0-9]+ *\) *[NSEW]+/, "( 0 " y " ) E")
        moving = 0
    }
    { print }
' "$placed_def" > "$bad_def"

if cmp -s "$placed_def" "$bad_def"; then
    echo "moved_pin: the pin was not found in $placed_def"
    exit 1
fi

log=$work_dir/moved_pin.log
if CHECK_DEF=$bad_def CHECK_SETTINGS=flow/config.mk "$@" scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "moved_pin: the check passed a misplaced pin"
    exit 1
fi
if ! grep -q "FAIL: pin rx_tvalid .* not on the north edge" "$log"; then
    echo "moved_pin: the check failed without naming the pin"
    cat "$log"
    exit 1
fi
grep "FAIL:" "$log"
echo "moved_pin: the check fails as it should"
