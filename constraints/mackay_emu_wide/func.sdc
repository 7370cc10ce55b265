# =============================================================================
# func.sdc : functional mode constraints of mackay_emu_wide
# =============================================================================

set clk_period 10.0

source [file join [file dirname [info script]] .. func.sdc]
