# =============================================================================
# pins.tcl : pins placed from the block's floorplan
# =============================================================================

# The chip's floorplan holds the pins of release 1.0: each signal pin takes
# the layer, shape and place that the floorplan DEF gives it.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set file [open $::env(FLOORPLAN_PINS)]
set text [read $file]
close $file

if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins]} {
    error "pins: $::env(FLOORPLAN_PINS) has no PINS section"
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

set placed 0
foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$pins"] "\x01"] 1 end] {
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
        continue
    }
    set shape {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
    set place {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    if {![regexp {^(\S+)} $entry -> name]
        || ![regexp $shape $entry -> layer x1 y1 x2 y2]
        || ![regexp $place $entry -> x y]} {
        error "pins: cannot read the entry [lindex [split $entry \n] 0]"
    }
    set name [string map {\\ {}} $name]
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]]
    set size   [list [expr {($x2 - $x1) / $dbu}] [expr {($y2 - $y1) / $dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    incr placed
}

# Every signal port must have its place
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "pins: [$bterm getName] has no place in the floorplan"
        }
    }
}
if {$placed != $ports} {
    error "pins: the floorplan places $placed pins, the netlist has $ports signal ports"
}
puts "pins: $placed pins placed from $::env(FLOORPLAN_PINS)"
