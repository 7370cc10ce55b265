# =============================================================================
# layout_parts.tcl : laypnr settings kept in the layout database
# =============================================================================

# No buffering against crosstalk: no limit asks for it, and it crowds the
# routes over the SRAMs
set_signoff_parts -noise_cures 0

# The read data crosses half the die to the merge at edge 9: Metal4 and Metal5
# keep it clear of the pin access on the lower layers
set read_data [get_cells -regexp {u_strip[01]\.g_beam\[\d\]\.read_data\[.*}]
set transport [get_nets -of_objects [get_pins -of_objects $read_data -filter "direction == output"]]
if {[llength $transport] != 512} {
    error "layout_parts: [llength $transport] read-data nets, 512 expected"
}
set_net_routing -layers Metal4-Metal5 $transport
