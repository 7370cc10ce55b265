# =============================================================================
# layout.sdc : constraints of the ECO, functional with scan left free
# =============================================================================

# The layout constraints of release 1.0, which time scan_en as data, with the
# maximum transition of release 1.1
source [file join [file dirname [info script]] .. flow mackay_emu.sdc]
source [file join [file dirname [info script]] transition.sdc]
