# =============================================================================
# global_place_finish.tcl : reset trees and shared ties after global placement
# =============================================================================

source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] share_ties.tcl]
