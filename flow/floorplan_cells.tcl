# =============================================================================
# floorplan_cells.tcl : cells fixed after the power grid
# =============================================================================

set flow_dir [file dirname [info script]]

source [file join $flow_dir spares.tcl]
source [file join $flow_dir read_registers.tcl]
