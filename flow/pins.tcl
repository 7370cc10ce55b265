# =============================================================================
# pins.tcl : pin regions by interface
# =============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Strips and channel from the placed SRAMs
# -----------------------------------------------------------------------------

set die_center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set west_end   [expr {[$die xMin] / $dbu}]
set east_end   [expr {[$die xMax] / $dbu}]
set north_low  [expr {[$die yMax] / $dbu}]
set south_high [expr {[$die yMin] / $dbu}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / $dbu}]
    set urx [expr {[$box xMax] / $dbu}]
    if {$urx < $die_center} {
        set west_end [expr {max($west_end, $urx)}]
    } else {
        set east_end [expr {min($east_end, $llx)}]
    }
    if {[$inst getOrient] eq "R0"} {
        set north_low [expr {min($north_low, [$box yMin] / $dbu)}]
    } else {
        set south_high [expr {max($south_high, [$box yMax] / $dbu)}]
    }
}

# Pins keep clear of the SRAM halos by this much
set clearance 40.0

set centre_begin  [expr {$west_end + $clearance}]
set centre_end    [expr {$east_end - $clearance}]
set channel_begin [expr {$south_high + $clearance}]
set channel_end   [expr {$north_low - $clearance}]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports $bterm
        }
    }
    return $ports
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [signal_ports] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set clock_reset  [ports_matching {clk rst_n}]
set receiver     [ports_matching {rx_*}]
set range_comp   [ports_matching {rc_*}]
set west_side    [ports_matching {tg_* hclk ahb_* scan_*}]

set clock_begin  [expr {$die_center - 15.0}]
set clock_end    [expr {$die_center + 15.0}]

set_io_pin_constraint -pin_names $clock_reset -region top:$clock_begin-$clock_end
set_io_pin_constraint -pin_names $receiver    -region top:$centre_begin-$centre_end
set_io_pin_constraint -pin_names $range_comp  -region bottom:$centre_begin-$centre_end
set_io_pin_constraint -pin_names $west_side   -region left:$channel_begin-$channel_end

# Every port must have a side
set sided [llength [concat $clock_reset $receiver $range_comp $west_side]]
if {$sided != [llength [signal_ports]]} {
    error "pins: [expr {[llength [signal_ports]] - $sided}] ports have no region"
}
