# =============================================================================
# func.sdc : functional mode constraints of mackay_emu_125
# =============================================================================

set clk_period 8.0

source [file join [file dirname [info script]] .. func.sdc]
