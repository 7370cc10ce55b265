# =============================================================================
# scan_swap.tcl : flops replaced by their scan twins
# =============================================================================

# Each flop keeps its name and nets. Its scan input takes the flop's own
# output until the chains are stitched after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]

set shift_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] -> plain]} {
        continue
    }
    set name   [$inst getName]
    set twin   [$db findMaster sg13g2_s$plain]
    set nets   {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }

    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block $name.scan_q]
        [$scan findITerm Q] connect [dict get $nets Q]
    }
    [$scan findITerm SCE] connect $shift_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
if {$swapped == 0} {
    error "scan_swap: no flop found"
}

# Exceptions on the replaced flops' pins were lost with them: read the
# constraints again so that they name the new pins.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
