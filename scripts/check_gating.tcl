# =============================================================================
# check_gating.tcl : share of flops clocked through clock gates
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM)
set design   $::env(GATING_DESIGN)
set target   90.0

proc verdict {result text} {
    puts "check_gating: $result $text"
    if {$result ne "PASS"} {
        exit 1
    }
}

if {![file readable $design]} {
    verdict FAIL "cannot read $design"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib

switch [file extension $design] {
    .def {
        read_def $design
    }
    .v {
        read_verilog $design
        link_design $::env(TOP)
    }
    default {
        verdict FAIL "$design is neither a netlist (.v) nor a DEF"
    }
}

# -----------------------------------------------------------------------------
# Clock path tracing
# -----------------------------------------------------------------------------

# A net is gated when a clock gate drives it, directly or through buffers and
# inverters. A gate whose enable is tied or left open never stops the clock,
# so it does not count.
set gated_nets {}

proc enable_is_live {gate} {
    set net [net_of [get_pins -of_objects $gate -filter "name == GATE"]]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [expr {![string match sg13g2_tie* [get_property [$driver instance] ref_name]]}]
    }
    return [expr {[get_ports -quiet -of_objects $net] ne ""}]
}

proc net_is_gated {net} {
    set name [get_full_name $net]
    if {[dict exists $::gated_nets $name]} {
        return [dict get $::gated_nets $name]
    }
    set gated 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell   [$driver instance]
        set master [get_property $cell ref_name]
        set lib    [get_lib_cells -of_objects $cell]
        if {[regexp {^sg13g2_slgcp_\d+$} $master]} {
            set gated [enable_is_live $cell]
        } elseif {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set gated [net_is_gated [get_nets -of_objects $input]]
        }
    }
    dict set ::gated_nets $name $gated
    return $gated
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# An unused spare has every input on a net that a tie-low cell drives and its
# outputs open. Names are not read, so a spare flop that a metal change wired
# up counts as a design flop, gated or not by what drives its clock.
set tied_nets {}

proc net_is_tied {net} {
    set name [get_full_name $net]
    if {![dict exists $::tied_nets $name]} {
        set tied 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set tied [string equal [get_property [$driver instance] ref_name] sg13g2_tielo]
        }
        dict set ::tied_nets $name $tied
    }
    return [dict get $::tied_nets $name]
}

# The layout tool answers NULL for the net of an open pin
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc pin_is_tied {pin} {
    set net [net_of $pin]
    return [expr {$net ne "" && [net_is_tied $net]}]
}

proc tied_off {cell} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    foreach pin $inputs {
        if {![pin_is_tied $pin]} {
            return 0
        }
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[net_of $pin] ne ""} {
            return 0
        }
    }
    return [expr {[llength $inputs] > 0}]
}

# -----------------------------------------------------------------------------
# List of used spare cells
# -----------------------------------------------------------------------------

# A metal change may list the spare cells that it used, one line each with
# instance, cell and role. The list must then agree with the connections.
set listed {}
set list_file ""
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set list_file $::env(SPARES_USED)
    if {[catch {open $list_file} channel]} {
        verdict FAIL "cannot read the spare list $list_file"
    }
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match #* [lindex $fields 0]]} {
            continue
        }
        if {[llength $fields] < 3 || [dict exists $listed [lindex $fields 0]]} {
            verdict FAIL "cannot read line $number of the spare list $list_file: $line"
        }
        dict set listed [lindex $fields 0] [list [lindex $fields 1] [join [lrange $fields 2 end]]]
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# Flops and latches, scan flops included, without the SRAMs
set flops     0
set gated     0
set spares    0
set ungated   {}
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    set name [get_full_name $cell]
    dict set registers $name $pin
    if {[pin_is_tied $pin] && [tied_off $cell]} {
        incr spares
        continue
    }
    incr flops
    set net [net_of $pin]
    if {$net ne "" && [net_is_gated $net]} {
        incr gated
    } elseif {[dict exists $listed $name]} {
        dict incr ungated [lindex [split [lindex [dict get $listed $name] 1] .] 0]
    } else {
        dict incr ungated [lindex [split $name .] 0]
    }
}

if {$flops == 0} {
    verdict FAIL "no flops found in $design"
}

# A listed flop has a clock that is not tied low, and a listed gate is wired
set disagreements {}
set used_flops    0
dict for {name entry} $listed {
    lassign $entry master role
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$cell eq ""} {
        lappend disagreements "$name ($role) is not in the design"
    } elseif {[get_property $cell ref_name] ne $master} {
        lappend disagreements "$name ($role) is listed as $master but is [get_property $cell ref_name]"
    } elseif {[dict exists $registers $name]} {
        if {[pin_is_tied [dict get $registers $name]]} {
            lappend disagreements "$name ($role) is listed as used but its clock is tied low"
        } else {
            incr used_flops
        }
    } elseif {[tied_off $cell]} {
        lappend disagreements "$name ($role) is listed as used but has every input tied low"
    }
}
if {[llength $disagreements]} {
    verdict FAIL "the spare list $list_file disagrees with the design: [join $disagreements {; }]"
}

# Ungated flops by unit, the largest groups first
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts [format "  ungated %-30s %6d" $unit $count]
}

set listing [expr {$list_file ne "" ? ", $used_flops used spare flops of $list_file counted" : ""}]
set share   [expr {100.0 * $gated / $flops}]
set figure  [format "%.1f%% of %d flops behind clock gates (target %.0f%%%s, %d unused spare flops apart) in %s" \
    $share $flops $target $listing $spares $design]
verdict [expr {$share >= $target ? "PASS" : "FAIL"}] $figure
