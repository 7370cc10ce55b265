#!/usr/bin/env bash
# =============================================================================
# check_synth_log.sh : constraints that synthesis dropped
# =============================================================================

# gatesyn gives a constraint that it cannot run as a warning (SDC-002) and
# builds the netlist without it
set -uo pipefail

log=$1
if [ ! -s "$log" ]; then
    echo "synth_log: FAIL no synthesis log $log"
    exit 1
fi
if grep -n 'SDC-002' "$log"; then
    echo "synth_log: FAIL constraints not applied in $log"
    exit 1
fi
echo "synth_log: PASS every constraint applied"
