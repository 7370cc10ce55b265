# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
        continue
    }

    # Spare flops carry no function and join no chain
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked by '$clock', neither clk nor hclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# -----------------------------------------------------------------------------
# Order within a chain
# -----------------------------------------------------------------------------

# Flops are visited in an even number of horizontal passes, eastward and back,
# so that a chain starts and ends at the west pins. The pass height suits an
# even spread of the flops over their bounding box.
proc serpentine {members} {
    set count [llength $members]
    set xs {}
    set ys {}
    foreach member $members {
        lappend xs [lindex $member 1]
        lappend ys [lindex $member 2]
    }
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set pass_height [expr {sqrt(3.0 * $width * $height / $count)}]
    set passes [expr {max(2, 2 * round($height / (2.0 * $pass_height)))}]

    set by_height [lsort -real -decreasing -index 2 $members]
    set order {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set first [expr {$pass * $count / $passes}]
        set last  [expr {($pass + 1) * $count / $passes - 1}]
        set row   [lrange $by_height $first $last]
        if {$pass % 2 == 0} {
            lappend order {*}[lsort -real -increasing -index 1 $row]
        } else {
            lappend order {*}[lsort -real -decreasing -index 1 $row]
        }
    }
    return $order
}

# A flop whose reset pin is tied off has no reset, and its state after a
# reset is unknown
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal] && [string match sg13g2_tie* [[[$candidate getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# The registers that the tree clocks ahead of the rest
# (clock_prepare.tcl) meet no port: a scan port's budget counts from the mean
# clock arrival, and sign-off holds the registers at ports within 0.5 ns of it
proc clocked_ahead {inst} {
    set name [$inst getName]
    if {$::env(TRANSFER_CLOCK_LEAD) > 0 && [string match u_cfg_cdc.transfer* $name]} {
        return 1
    }
    return [regexp {read_data\\?\[|g_delay\\?\[8\\?\]\.held_(parity|half)} $name]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port, nor on a flop without a reset, which would leave the scan
# output unknown after a functional reset. The last flop that is none of these
# is moved to the end, and the first flop that is not clocked ahead to the
# start.
proc ends_at_ports {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index 0]
        if {![string match *first_stage* [$inst getName]] && [has_reset $inst] && ![clocked_ahead $inst]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds no flop with a reset that is not a synchronizer first stage"
    }
    set last  [lindex $order $index]
    set order [lreplace $order $index $index]
    set order [linsert $order end $last]

    for {set index 0} {$index < [llength $order]} {incr index} {
        if {![clocked_ahead [lindex $order $index 0]]} {
            break
        }
    }
    set first [lindex $order $index]
    set order [lreplace $order $index $index]
    return [linsert $order 0 $first]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Six chains take the clk flops and two the hclk flops, so that no chain mixes
# clocks and the longest stays near the mean. Within a clock the chains take
# horizontal bands of equal count, from the north edge down.
proc banded_chains {members count} {
    set members [lsort -real -decreasing -index 2 $members]
    set total   [llength $members]
    set chains  {}
    set first   0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        lappend chains [ends_at_ports [serpentine [lrange $members $first [expr {$first + $length - 1}]]]]
        incr first $length
    }
    return $chains
}

set chains [concat [banded_chains [dict get $flops clk] 6] [banded_chains [dict get $flops hclk] 2]]

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $iterm connect $net
    }
    return $net
}

# The tied-off scan outputs of the netlist lose their drivers, which are
# removed with their nets once nothing else reads them.
proc release_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne ""} {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# chain position instance (chains 0 to 5 on clk, 6 and 7 on hclk)"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: ports of chain $chain are missing"
    }

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }

    set position 0
    foreach member [lindex $chains $chain] {
        set inst [lindex $member 0]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [output_net $inst]
        puts $chain_file [format "%d %5d %s" $chain $position [string map {\\ {}} [$inst getName]]]
        incr position
    }

    release_port $scan_out
    $scan_out connect $source
    puts "scan_stitch: chain $chain holds $position flops"
}
close $chain_file
