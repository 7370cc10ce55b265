# =============================================================================
# spare_wired.tcl : placed database with one spare flop wired up
# =============================================================================

# The unused spare flop nearest to the readout's stage_valid[9] register takes
# that register's reset, scan enable and data, and its scan input from the
# register's output. SPARE_CLOCK=gated also gives it the register's gated
# clock, SPARE_CLOCK=tied leaves its clock on the tie net.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set mode  $::env(SPARE_CLOCK)

if {$mode ni {gated tied}} {
    error "spare_wired: SPARE_CLOCK is $mode, not gated or tied"
}

# -----------------------------------------------------------------------------
# Register and spare flop
# -----------------------------------------------------------------------------

set register ""
foreach inst [$block getInsts] {
    if {[regexp {^u_readout\.stage_valid\\?\[9\\?\]} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "spare_wired: no register u_readout.stage_valid\[9\] in $::env(SPARE_DB)"
}

set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set net [[$inst findITerm L_LO] getNet]
        if {$net ne "NULL"} {
            dict set tie_nets [$net getName] $net
        }
    }
}

# Unused when every input is on a tie net and the output is open
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![dict exists $::tie_nets [$net getName]])} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

lassign [$register getLocation] x y
set spare ""
set nearest inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![unused $inst]} {
        continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $nearest} {
        set spare $inst
        set nearest $distance
    }
}
if {$spare eq ""} {
    error "spare_wired: no unused spare flop in $::env(SPARE_DB)"
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# The tie nets are kept from repair by a do-not-touch mark, which the database
# also enforces on connection changes
set sources {RESET_B RESET_B SCE SCE D D SCD Q}
if {$mode eq "gated"} {
    lappend sources CLK CLK
}
set marked {}
foreach {pin source} $sources {
    set iterm [$spare findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            lappend marked $old
            $old setDoNotTouch 0
        }
        $iterm disconnect
    }
    $iterm connect [[$register findITerm $source] getNet]
}
foreach net $marked {
    $net setDoNotTouch 1
}

write_db $::env(SPARE_OUT)

set list [open $::env(SPARE_LIST) w]
puts $list "# spare flop wired by spare_wired.tcl, clock $mode"
puts $list "[$spare getName] sg13g2_sdfrbpq_1 u_readout.stage_valid_copy\[9\]"
close $list
puts [format "spare_wired: %s beside %s, %.0f um away, clock %s" [$spare getName] [$register getName] \
    [expr {$nearest / [$block getDbUnitsPerMicron]}] $mode]
