# =============================================================================
# reset_tree.tcl : planned buffer trees of the asynchronous resets
# =============================================================================

# Runs after global placement and before repair. The placer's own buffers and
# inverters on each reset are taken out, the clear pins are clustered by
# location into groups of at most eight, and each level of buffers stands at
# the centres of the clusters below it. The trees are marked dont_touch, so
# repair leaves them as built.
set block [ord::get_db_block]
set db    [ord::get_db]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]

source [file join [file dirname [info script]] wire_rc.tcl]

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Liberty's fanout limit
set ::fanout 8

# Longest wire from a driver to one of its loads, in um. A longer hop gets
# repeaters at equal steps. 600 um of the estimated signal wire adds about
# 0.15 ns of delay and keeps the slew near 0.3 ns at the slow corner.
set ::reach 600.0

# Largest load of each size for 0.4 ns of output transition at the slow
# corner (0.34 ns at the input), from the transition tables. A reset edge
# needs no more than the half of the transition bound that this leaves, and
# the smaller buffers keep the trees' area down.
set ::sizes {
    sg13g2_buf_1  0.062
    sg13g2_buf_2  0.123
    sg13g2_buf_4  0.245
    sg13g2_buf_8  0.493
    sg13g2_buf_16 0.983
}

# Cell that new buffers take until they are sized
set ::repeater sg13g2_buf_8

# Signal wire capacitance at the slow corner, in pF per um
foreach {line kind resistance capacitance} $wire_values {
    if {$kind eq "signal"} {
        set ::wire_cap [expr {$capacitance * [dict get $wire_scales slow]}]
    }
}

# Steiner length over half-perimeter by pin count
set ::steiner {1 1.0 2 1.0 3 1.0 4 1.08 5 1.15 6 1.22 7 1.28 8 1.34 9 1.40}

# -----------------------------------------------------------------------------
# Keep-out of the SRAMs
# -----------------------------------------------------------------------------

set halo [expr {20.0 * $::dbu}]
set ::keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
set ::core_box [list [$core xMin] [$core yMin] [expr {[$core xMax] - 20 * $::dbu}] [expr {[$core yMax] - 5 * $::dbu}]]

# A point moved out of any SRAM halo to its nearest edge, and into the core
proc free_point {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    lassign $::core_box x0 y0 x1 y1
    return [list [expr {int(min(max($x, $x0), $x1))}] [expr {int(min(max($y, $y0), $y1))}]]
}

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads below a net through buffers and inverters. Every load must see the
# net's own polarity. The repeaters are removed and their loads joined to
# the net.
proc flatten {net} {
    set loads {}
    set repeaters {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set inverts [string match *inv* [[$inst getMaster] getName]]
                lappend pending [list [[output_of $inst] getNet] [expr {$parity ^ $inverts}]]
                lappend repeaters $inst
            } elseif {$parity} {
                error "reset_tree: [$inst getName]/[[$iterm getMTerm] getName] reads [$net getName] inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $repeaters {
        set output [[output_of $inst] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return [list $loads [llength $repeaters]]
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    return [free_point [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] \
                       [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
}

proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}]
}

# Groups of at most fanout items, by halving along the longer side with the
# counts kept in proportion to the groups on each side
proc cluster {items} {
    set count [llength $items]
    set groups [expr {($count + $::fanout - 1) / $::fanout}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1 0}]
    set ys [lmap item $items {lindex $item 1 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $items]
    set low_groups [expr {$groups / 2}]
    set high_groups [expr {$groups - $low_groups}]
    set split [expr {int(round(double($count) * $low_groups / $groups))}]
    set split [expr {min(max($split, $count - $::fanout * $high_groups), $::fanout * $low_groups)}]
    return [concat [cluster [lrange $sorted 0 [expr {$split - 1}]]] [cluster [lrange $sorted $split end]]]
}

proc add_buffer {name point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::repeater] $name]
    if {$inst eq "NULL"} {
        error "reset_tree: cannot create $name"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    lappend ::built $inst
    return $inst
}

# Joins a load to the net of a driver at the given point, through repeaters
# where the hop is longer than the reach
proc join_load {driver_net driver_point iterm point prefix} {
    set hop [distance $driver_point $point]
    set steps [expr {int(ceil($hop / $::reach))}]
    set net $driver_net
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set at [free_point \
            [expr {[lindex $driver_point 0] + $fraction * ([lindex $point 0] - [lindex $driver_point 0])}] \
            [expr {[lindex $driver_point 1] + $fraction * ([lindex $point 1] - [lindex $driver_point 1])}]]
        set repeater [add_buffer "${prefix}_repeater_$::serial" $at]
        incr ::serial
        incr ::repeaters
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm X] getNet]
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Input capacitance of a library pin, the larger over the loaded corners
proc pin_capacitance {master pin} {
    if {![info exists ::pin_caps($master/$pin)]} {
        set ::pin_caps($master/$pin) 0.0
        foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
            set ::pin_caps($master/$pin) [expr {max($::pin_caps($master/$pin), [get_property $lib_pin capacitance])}]
        }
    }
    return $::pin_caps($master/$pin)
}

# Load of a net in pF: its input pins and its estimated wire
proc net_load {net} {
    set points {}
    set load 0.0
    foreach iterm [$net getITerms] {
        lappend points [pin_point $iterm]
        if {[$iterm isInputSignal]} {
            set load [expr {$load + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    set factor [dict get $::steiner [expr {min([llength $points], 9)}]]
    return [expr {$load + $span * $factor * $::wire_cap}]
}

# Smallest buffer for the load of an instance's output. Loads sized later can
# change a driver's load, so the sizes are set twice.
proc size_buffers {insts} {
    foreach pass {1 2} {
        foreach inst $insts {
            set load [net_load [[output_of $inst] getNet]]
            set chosen sg13g2_buf_16
            foreach {size limit} $::sizes {
                if {$load <= $limit} {
                    set chosen $size
                    break
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $chosen]
        }
    }
    set count {}
    foreach inst $insts {
        dict incr count [[$inst getMaster] getName]
        $inst setDoNotTouch 1
        [[output_of $inst] getNet] setDoNotTouch 1
    }
    return [lsort -stride 2 -index 0 $count]
}

# -----------------------------------------------------------------------------
# Tree builder
# -----------------------------------------------------------------------------

# Builds the levels from the clear pins up to a root at the centre of the top
# level, driven from the source pin, and sizes each buffer for its load from
# the leaves up.
proc build_tree {name source loads} {
    set ::built {}
    set ::serial 0
    set ::repeaters 0
    set source_net [$source getNet]
    foreach iterm $loads {
        $iterm disconnect
    }

    set items [lmap iterm $loads {list $iterm [pin_point $iterm]}]
    set level 0
    set plan {}
    while {[llength $items] > 1} {
        incr level
        set next {}
        set index 0
        foreach group [cluster $items] {
            set point [centre [lmap item $group {lindex $item 1}]]
            set buffer [add_buffer "${name}_${level}_$index" $point]
            set net [[$buffer findITerm X] getNet]
            foreach item $group {
                join_load $net $point [lindex $item 0] [lindex $item 1] "${name}_${level}"
            }
            lappend next [list [$buffer findITerm A] $point]
            incr index
        }
        lappend plan $level [llength $next]
        set items $next
    }

    # The source drives the root
    set source_point [pin_point $source]
    lassign [lindex $items 0] root_input root_point
    join_load $source_net $source_point $root_input $root_point "${name}_0"

    # A port buffer that drives the tree is sized with it
    set sized $::built
    if {[is_repeater [$source getInst]]} {
        lappend sized [$source getInst]
    }
    set count [size_buffers $sized]
    $source_net setDoNotTouch 1
    puts "reset_tree: $name, [llength $loads] loads, buffers by level from the clear pins up $plan,\
          $::repeaters repeaters, sizes $count"
    return $::built
}

# -----------------------------------------------------------------------------
# Compute reset
# -----------------------------------------------------------------------------

# The scan mux of the compute reset synchronizer is found from the second
# stage, whose output it selects in functional mode.
set second [$block findInst {u_reset_sync.second_stage$_DFF_PN0_}]
if {$second eq "NULL"} {
    error "reset_tree: no compute reset synchronizer"
}
set mux ""
foreach iterm [[[$second findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        set mux [$iterm getInst]
    }
}
if {$mux eq ""} {
    error "reset_tree: no scan mux after u_reset_sync.second_stage"
}

lassign [flatten [[$mux findITerm X] getNet]] compute_loads removed
puts "reset_tree: compute reset, $removed placed repeaters removed"

# The scan mux stands at the centre of the clear pins, which is also close to
# rst_n on the north edge, and then beside the root once that is placed. The
# synchronizer's flops stay where the placer put them: two clk sinks moved
# across the die changed the clock tree, and its hold repair took 582 cells
# in place of 103.
proc place_mux {point} {
    lassign $point x y
    $::mux setLocation $x [expr {$y + [[$::mux getMaster] getHeight]}]
    $::mux setPlacementStatus PLACED
}

set ::mux $mux
place_mux [centre [lmap iterm $compute_loads {pin_point $iterm}]]
build_tree reset_compute [$mux findITerm X] $compute_loads
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        place_mux [[$iterm getInst] getLocation]
    }
}

# The mux drives the root at the stronger size
$mux swapMaster [$db findMaster sg13g2_mux2_2]

# The second stage reaches the mux through repeaters of its own
set ::built {}
set ::serial 0
set ::repeaters 0
set synchronized [$mux findITerm A0]
$synchronized disconnect
join_load [[$second findITerm Q] getNet] [pin_point [$second findITerm Q]] $synchronized \
    [pin_point $synchronized] reset_synchronized
set count [size_buffers $::built]
puts "reset_tree: synchronizer to mux, $::repeaters repeaters, sizes $count"

# -----------------------------------------------------------------------------
# Fabric reset
# -----------------------------------------------------------------------------

# ahb_hresetn clears the fabric registers directly, through its port buffer
set port_net [[$block findBTerm ahb_hresetn] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![is_repeater $port_buffer]} {
    error "reset_tree: ahb_hresetn has no single port buffer"
}
lassign [flatten [[output_of $port_buffer] getNet]] fabric_loads removed
puts "reset_tree: fabric reset, $removed placed repeaters removed"
build_tree reset_fabric [output_of $port_buffer] $fabric_loads

# -----------------------------------------------------------------------------
# Reset pin
# -----------------------------------------------------------------------------

# rst_n reaches the scan muxes and the clears of both synchronizers. Its port
# buffer drives each synchronizer through a buffer of its own, with repeaters
# on the long hops.
set port_net [[$block findBTerm rst_n] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![is_repeater $port_buffer]} {
    error "reset_tree: rst_n has no single port buffer"
}
set pin_net [[output_of $port_buffer] getNet]
lassign [flatten $pin_net] pin_loads removed
puts "reset_tree: rst_n, [llength $pin_loads] loads, $removed placed repeaters removed"

set groups {}
foreach iterm $pin_loads {
    $iterm disconnect
    set point [pin_point $iterm]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {[distance [lindex $groups $index 0 1] $point] < 100.0} {
            lset groups $index end+1 [list $iterm $point]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list [list $iterm $point]]
    }
}

set ::built {}
set ::serial 0
set ::repeaters 0
set index 0
foreach group $groups {
    set point [centre [lmap item $group {lindex $item 1}]]
    set buffer [add_buffer "reset_pin_$index" $point]
    foreach item $group {
        join_load [[$buffer findITerm X] getNet] $point [lindex $item 0] [lindex $item 1] reset_pin_$index
    }
    join_load $pin_net [pin_point [output_of $port_buffer]] [$buffer findITerm A] $point reset_pin
    incr index
}
set count [size_buffers [concat $::built [list $port_buffer]]]
puts "reset_tree: rst_n, $::repeaters repeaters, sizes $count"
$mux setDoNotTouch 1

# The new buffers join the supplies, as the placed design's checks ask
global_connect

estimate_parasitics -placement
