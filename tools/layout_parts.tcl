# =============================================================================
# layout_parts.tcl : laypnr settings kept in the layout database
# =============================================================================

# No buffering against crosstalk: no limit asks for it, and it crowds the
# routes over the SRAMs
set_signoff_parts -noise_cures 0
