#!/usr/bin/env bash
# =============================================================================
# check_synth_log.sh : constraints that synthesis dropped, and RTL that reads
# past the end of a signal
# =============================================================================

# gatesyn gives a constraint that it cannot run as a warning (SDC-002) and
# builds the netlist without it. It gives a constant select that runs past
# the range of its signal (SV-250) and an unknown that such a read may carry
# to a clock or an asynchronous control (SV-295) as warnings too, and builds
# the netlist all the same. Each fails here.
set -uo pipefail

log=$1
if [ ! -s "$log" ]; then
    echo "synth_log: FAIL no synthesis log $log"
    exit 1
fi
status=0
if grep -n 'SDC-002' "$log"; then
    echo "synth_log: FAIL constraints not applied in $log"
    status=1
fi
if grep -n 'SV-250\]' "$log"; then
    echo "synth_log: FAIL a select runs past the range of its signal in $log"
    status=1
fi
if grep -n 'SV-295\]' "$log"; then
    echo "synth_log: FAIL an unknown may reach a clock or an asynchronous control in $log"
    status=1
fi
[ $status -eq 0 ] && echo "synth_log: PASS every constraint applied, no select past a range, no unknown at a clock or a control"
exit $status
