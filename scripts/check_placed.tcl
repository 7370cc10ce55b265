# =============================================================================
# check_placed.tcl : constraints, macros and supplies after global placement
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM)
set failures {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# Each object query of the constraints is recorded while they are read; one
# that finds nothing fails the check.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}

read_sdc $::env(CHECK_SDC)

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::unchecked_$query $query
}

foreach query $::empty_queries {
    lappend failures "constraint matches nothing: $query"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# An unused spare has every input on a net that a tie-low cell drives and its
# outputs open, clock included. Only such registers may stay without a clock:
# a spare flop that a metal change wired up is held to the rules of any
# design flop, whatever its name.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set tie_nets [[$iterm getNet] getName] 1
            }
        }
    }
}

proc iterm_is_tied {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [dict exists $::tie_nets [$net getName]]}]
}

proc tied_off {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {![iterm_is_tied $iterm]} {
                return 0
            }
            incr inputs
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return [expr {$inputs > 0}]
}

# Input pins of the unused spare registers, named as the timer prints them
set spare_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [tied_off $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict set spare_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# -----------------------------------------------------------------------------

source $platform/setRC.tcl
estimate_parasitics -placement

foreach kind {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
    with_output_to_variable text { check_setup -verbose $kind }
    if {$kind eq "-no_clock"} {
        set pins {}
        set spares 0
        foreach line [split $text \n] {
            set pin [string trim $line]
            if {$pin eq "" || [string match "Warning:*" $pin]} {
                continue
            }
            if {[dict exists $spare_pins $pin]} {
                incr spares
            } else {
                lappend pins $pin
            }
        }
        puts "check_placed: $spares unused spare flops without a clock"
        set text [join $pins \n]
    }
    if {[string trim $text] ne ""} {
        lappend failures "check_setup $kind:\n$text"
    }
}

# -----------------------------------------------------------------------------
# List of used spare cells
# -----------------------------------------------------------------------------

# A metal change may list the spare cells that it used (instance, cell, role).
# A listed flop must have its clock off the tie net and a listed gate must be
# wired, and each of them is then checked above like any other cell.
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set list_file $::env(SPARES_USED)
    set used_flops 0
    if {[catch {open $list_file} channel]} {
        lappend failures "cannot read the spare list $list_file"
        set lines {}
    } else {
        set lines [split [read $channel] \n]
        close $channel
    }
    set number 0
    set seen   {}
    foreach line $lines {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match #* [lindex $fields 0]]} {
            continue
        }
        if {[llength $fields] < 3 || [dict exists $seen [lindex $fields 0]]} {
            lappend failures "cannot read line $number of the spare list $list_file: $line"
            continue
        }
        dict set seen [lindex $fields 0] 1
        set name   [lindex $fields 0]
        set master [lindex $fields 1]
        set role   [join [lrange $fields 2 end]]
        set inst   [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend failures "spare list: $name ($role) is not in the design"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend failures "spare list: $name ($role) is listed as $master but is [[$inst getMaster] getName]"
        } elseif {[[$inst getMaster] isSequential]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [iterm_is_tied $iterm]} {
                    lappend failures "spare list: $name ($role) is listed as used but its clock is tied low"
                }
            }
            incr used_flops
        } elseif {[tied_off $inst]} {
            lappend failures "spare list: $name ($role) is listed as used but has every input tied low"
        }
    }
    puts "check_placed: $used_flops used spare flops of $list_file checked as design flops"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    lappend failures "[llength $macros] macros found, 8 expected"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}

# Overlaps between macros, each pair once
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first  [[lindex $macros $i] getBBox]
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# Cells are not yet legal on the rows, so the grid itself is checked
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid of $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "check_placed: [llength $failures] failures"
}
puts "check_placed: constraints, macros and supplies pass"
