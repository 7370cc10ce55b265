# =============================================================================
# eco.tcl : release 1.3, blank marker on spare cells in metal
# =============================================================================

# Works on a copy of the routed database of release 1.2. The Makefile passes
# files and settings as ECO_* variables.

set platform $::env(PLATFORM_DIR)
set reports  $::env(ECO_REPORT_DIR)
file mkdir $reports

source [file join [file dirname [info script]] connections.tcl]

# -----------------------------------------------------------------------------
# Database and corners
# -----------------------------------------------------------------------------

define_corners slow typ fast
foreach corner {slow typ fast} variable {ECO_SLOW_LIBS ECO_TYP_LIBS ECO_FAST_LIBS} {
    foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        puts "eco: new net $name"
    }
    return $net
}

set tie_nets {}
foreach {inst_name pin net_name} $eco_connections {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $inst_name/$pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        set driver [[$old getFirstOutput] getInst]
        if {[string match spare_* $inst_name] && [[$driver getMaster] getName] ne "sg13g2_tielo"} {
            error "eco: spare pin $inst_name/$pin is on [$old getName], not on a tie net"
        }
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# A net is changed when its pins differ from the start. Its wires are routed
# again, on the layers that the ECO may change, so each one must lie on them
# today.
set allowed_layers $::env(ECO_LAYERS)
set changed {}
set failures 0
set out [open $reports/changed_nets.txt w]
puts $out [format "%-40s %6s %6s  %s" net pins fanout "layers before"]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins
        && [lsearch -exact $eco_moved_nets $name] < 0} {
        continue
    }
    lappend changed $net
    set layers [wire_layers $net]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    puts $out [format "%-40s %6d %6d  %s" $name [llength $pins] $fanout $layers]
    foreach layer $layers {
        if {[lsearch -exact $allowed_layers $layer] < 0} {
            puts "eco: FAIL $name is routed on $layer, which the ECO keeps"
            incr failures
        }
    }
    if {$fanout > $::env(ECO_MAX_FANOUT)} {
        puts "eco: FAIL $name drives $fanout pins"
        incr failures
    }
}
close $out
puts "eco: [llength $changed] changed nets"

# No cell is added, removed, moved or resized
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne $state} {
        puts "eco: FAIL cell $name differs from the start"
        incr failures
    }
}
if {[dict size $start_places] != [llength [$block getInsts]]} {
    puts "eco: FAIL the cell count differs from the start"
    incr failures
}
if {$failures} {
    error "eco: $failures faults in the connections"
}

# -----------------------------------------------------------------------------
# Timing of the new connections before routing
# -----------------------------------------------------------------------------

read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Sign-off's wire values at the slow and fast corners, the platform's at the
# typical one, where the clock slew limit applies
set ::env(CORNERS) "slow fast"
source $::env(ECO_WIRE_RC)
foreach {line layer resistance capacitance} $layer_values {
    set_layer_rc -corner typ -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {line kind resistance capacitance} $wire_values {
    set_wire_rc -corner typ -$kind -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement

set used_pins {}
set spare_flops {}
foreach {inst_name role} $eco_roles {
    lappend used_pins {*}[get_pins $inst_name/*]
    if {[[[$block findInst $inst_name] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend spare_flops $inst_name
    }
}

with_output_to_variable estimate {
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -through $used_pins \
            -group_path_count 20 -format end
        report_checks -corner $corner -path_delay min -through $used_pins \
            -group_path_count 20 -format end
    }
    foreach corner {slow fast} {
        foreach flop $spare_flops {
            report_checks -corner $corner -path_delay max -to $flop/D -fields {slew cap fanout}
        }
        report_checks -corner $corner -path_delay max -to [get_pins {u_readout.rc_tdata[15]$_DFF_PP0_/D}] \
            -fields {slew cap}
        report_checks -corner $corner -path_delay max -to [get_pins u_readout.u_gate_output.u_cell/GATE] \
            -fields {slew cap}
    }
}
set out [open $reports/estimate.txt w]
puts $out $estimate
close $out

with_output_to_variable clock_pins {
    foreach corner {slow typ fast} {
        puts "corner $corner"
        foreach flop $spare_flops {
            report_slews -corner $corner -digits 3 [get_pins $flop/CLK]
        }
    }
}
set out [open $reports/clock_pins.txt w]
puts $out $clock_pins
close $out

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# The router moves the wires of every regular net that it reads. For this run
# each net that the ECO leaves alone is made special, which the router reads
# as fixed metal, and is made regular again after.
set changed_names {}
foreach net $changed {
    dict set changed_names [$net getName] 1
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} {
        continue
    }
    lappend held $net
    $net setSpecial
}
puts "eco: [llength $held] nets held"

foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose -congestion_report_file $reports/congestion.rpt

detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1

foreach net $held {
    $net clearSpecial
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set failures 0
set out [open $reports/rerouted_nets.txt w]
puts $out [format "%-40s %s" net "layers after"]
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts $out [format "%-40s %s" [$net getName] "(no load)"]
        continue
    }
    set layers [wire_layers $net]
    puts $out [format "%-40s %s" [$net getName] $layers]
    if {![llength $layers]} {
        puts "eco: FAIL [$net getName] is not routed"
        incr failures
    }
    foreach layer $layers {
        if {[lsearch -exact $allowed_layers $layer] < 0} {
            puts "eco: FAIL [$net getName] is routed on $layer"
            incr failures
        }
    }
}
close $out

check_antennas -report_file $reports/antennas.rpt

if {$failures} {
    error "eco: $failures faults after routing"
}

# -----------------------------------------------------------------------------
# Spare cells used and chain order
# -----------------------------------------------------------------------------

set out [open $::env(ECO_SPARES_FILE) w]
puts $out "# spare cells of release 1.3 made design cells by the ECO"
puts $out [format "# %-12s %-18s %s" instance cell role]
foreach {inst_name role} $eco_roles {
    puts $out [format "%-14s %-18s %s" $inst_name [[[$block findInst $inst_name] getMaster] getName] $role]
}
close $out

# A used spare flop takes the chain place after the flop that drives its scan
# input, through buffers if any.
proc scan_source {inst} {
    set net [[$inst findITerm SCD] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: no driver on the scan input of [$inst getName]"
        }
        set source [$driver getInst]
        if {[string match sg13g2_buf* [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        return [string map {\\ {}} [$source getName]]
    }
}

set chains {}
set file [open $::env(ECO_CHAINS_IN)]
set header {}
while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
        lappend header $line
        continue
    }
    lassign $line chain position name
    dict lappend chains $chain $name
}
close $file

foreach flop $spare_flops {
    set source [scan_source [$block findInst $flop]]
    set placed 0
    dict for {chain names} $chains {
        set index [lsearch -exact $names $source]
        if {$index >= 0} {
            dict set chains $chain [linsert $names [expr {$index + 1}] $flop]
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "eco: scan source $source of $flop is in no chain"
    }
}

set out [open $::env(ECO_CHAINS_OUT) w]
foreach line $header {
    puts $out $line
}
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $out [format "%d %5d %s" $chain $position $name]
        incr position
    }
}
close $out

write_db $::env(ECO_OUT_DB)
