# =============================================================================
# check_placed.tcl : constraints, macros and supplies after global placement
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     RM_IHPSG13_1P_1024x64_c2_bm_bist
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
# Unconstrained endpoints and unclocked registers
# -----------------------------------------------------------------------------

source $platform/setRC.tcl
estimate_parasitics -placement

# Spare flops are built with their clock pin tied low, so they are the only
# registers allowed without a clock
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
            if {[string match spare_*/CLK $pin]} {
                incr spares
            } else {
                lappend pins $pin
            }
        }
        puts "check_placed: $spares spare flops without a clock"
        set text [join $pins \n]
    }
    if {[string trim $text] ne ""} {
        lappend failures "check_setup $kind:\n$text"
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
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
