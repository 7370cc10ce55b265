# =============================================================================
# mackay_emu.sdc : layout constraints, functional with scan left free
# =============================================================================

source [file join [file dirname [info script]] .. constraints func.sdc]

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------

# Layout times scan_en and scan_mode as data, so that the shift paths get hold
# repair and scan_en gets a buffer tree. The sign-off modes hold them constant.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay {*}$compute -max 5.0 $scan_controls
set_input_delay {*}$compute -min 0.0 $scan_controls
