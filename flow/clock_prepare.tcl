# =============================================================================
# clock_prepare.tcl : clock gates placed beside their registers
# =============================================================================

set block [ord::get_db_block]

source [file join [file dirname [info script]] wire_rc.tcl]

# -----------------------------------------------------------------------------
# Clock gates beside their registers
# -----------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock_prepare: $moved clock gates moved to the median of their registers"

detailed_placement

# -----------------------------------------------------------------------------
# Read-data registers ahead of the tree
# -----------------------------------------------------------------------------

# The read data and the parity and half selects of edge 9 launch ahead of the
# registers that capture from them, by the block's READ_CLOCK_LEAD. The SRAM
# clock leads by more, so the read keeps its margin and the transport to the
# merge operands gains the lead.
set read_lead $::env(READ_CLOCK_LEAD)
set early_cells [get_cells -regexp {u_strip[01]\.g_beam\[\d\]\.read_data\[.*|u_readout\.g_delay\[8\]\.held_(parity|half).*}]
set early_pins [get_pins -of_objects $early_cells -filter "direction == input && is_clock"]
if {[llength $early_pins] != 514} {
    error "clock_prepare: [llength $early_pins] early register clock pins, 514 expected"
}
set_clock_latency -[expr {$read_lead}] $early_pins
puts "clock_prepare: [llength $early_pins] register clock pins $read_lead ns ahead"

# -----------------------------------------------------------------------------
# Transfer register ahead of the tree
# -----------------------------------------------------------------------------

# The transfer register takes the staging registers over short wires, 516 bits
# behind one clock gate, whose branch the tree builder balances only coarsely
# against the register port's gates. A block may clock it ahead by
# TRANSFER_CLOCK_LEAD, so that its hold does not rest on that balance. It
# launches only into the compute domain, under a bound that ignores latency.
if {[info exists ::env(TRANSFER_CLOCK_LEAD)] && $::env(TRANSFER_CLOCK_LEAD) > 0} {
    set transfer_lead $::env(TRANSFER_CLOCK_LEAD)
    set transfer_pins [get_pins -of_objects [get_cells u_cfg_cdc.transfer*] -filter "direction == input && is_clock"]
    set_clock_latency -[expr {$transfer_lead}] $transfer_pins
    puts "clock_prepare: [llength $transfer_pins] transfer register clock pins $transfer_lead ns ahead"
}
