# =============================================================================
# shift.sdc : scan shift mode constraints of release 1.1
# =============================================================================

# The constraints of release 1.0 with the maximum transition of release 1.1
source [file join [file dirname [info script]] .. constraints shift.sdc]
source [file join [file dirname [info script]] transition.sdc]
