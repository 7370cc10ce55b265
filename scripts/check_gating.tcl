# =============================================================================
# check_gating.tcl : share of flops clocked through clock gates
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     RM_IHPSG13_1P_1024x64_c2_bm_bist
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
        link_design mackay_emu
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
    set net [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "name == GATE"]]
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
# Flops
# -----------------------------------------------------------------------------

# Flops and latches, scan flops included, without the SRAMs. Spare flops
# carry no function and are counted apart.
set flops    0
set gated    0
set spares   0
set ungated  {}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    if {[string match spare_* [get_full_name $cell]]} {
        incr spares
        continue
    }
    incr flops
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [net_is_gated $net]} {
        incr gated
    } else {
        dict incr ungated [lindex [split [get_full_name $cell] .] 0]
    }
}

if {$flops == 0} {
    verdict FAIL "no flops found in $design"
}

# Ungated flops by unit, the largest groups first
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts [format "  ungated %-30s %6d" $unit $count]
}

set share [expr {100.0 * $gated / $flops}]
set figure [format "%.1f%% of %d flops behind clock gates (target %.0f%%, %d spare flops apart) in %s" \
    $share $flops $target $spares $design]
verdict [expr {$share >= $target ? "PASS" : "FAIL"}] $figure
