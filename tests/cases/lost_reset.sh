#!/usr/bin/env bash
# =============================================================================
# lost_reset.sh : RTL copy whose readout valid pipeline has no reset
# =============================================================================

set -euo pipefail

rtl_dir=$1
copy_dir=$2

mkdir -p "$copy_dir"
cp -r "$rtl_dir"/. "$copy_dir"/
sed -i "/^ *stage_valid *<= '0;/d" "$copy_dir/mackay_readout.sv"

if cmp -s "$rtl_dir/mackay_readout.sv" "$copy_dir/mackay_readout.sv"; then
    echo "lost_reset: the reset of stage_valid was not found"
    exit 1
fi
echo "lost_reset: $copy_dir/mackay_readout.sv has no reset on stage_valid"
