# =============================================================================
# route_repair.tcl : laypnr repair of the routed layout, after detailed routing
# =============================================================================

# Repair at global routing sizes and buffers for setup after its own slew
# repair, and sign-off's extraction of the routed block read a few nets over
# the transition bound (up to 0.956 ns against 0.8 in signoff_9). The routed layout is saved
# first, then repaired on extracted wires and routed again where it changed.
# Extraction gives the typical corner's wire capacitance, which sign-off
# scales by 1.12 at the slow corner, so slew repair aims 20% under the bound.
write_db $::env(RESULTS_DIR)/5_2_1_droute.odb

repair_routed_timing -rounds 2 -skip_hold \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 10}

# -----------------------------------------------------------------------------
# Slew on sign-off's view of the wires
# -----------------------------------------------------------------------------

# laypnr's timer read the slew of heavily loaded weak drivers far under what
# sign-off's reads on the same parasitics (0.20 against 0.85 ns at a mux
# select driven by an inv_2 across 1 mm), so its repair left them. The routed
# layout is extracted and timed in OpenROAD as sign-off does it, and each pin
# within 5% of the bound or over it gets its driver upsized, or a buf_8 after
# it where no larger cell of its kind may be used, routed as an ECO. At most
# two rounds.
set wires_dir $::env(RESULTS_DIR)/wires
set project [file dirname [file dirname [file normalize [info script]]]]
set ::wires_script [file join $project flow extract_wires.tcl]
set ::env(WIRES_SDC) [file join $project constraints $::env(BLOCK) func.sdc]
file mkdir $wires_dir

proc wires_over {round} {
    set dir $::env(RESULTS_DIR)/wires
    write_def $dir/round_$round.def
    set ::env(WIRES_DEF)  $dir/round_$round.def
    set ::env(WIRES_SPEF) $dir/round_$round.spef
    set ::env(WIRES_PINS) $dir/round_$round.pins
    exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::wires_script >@ stdout 2>@ stderr
    set pins {}
    set file [open $dir/round_$round.pins]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} {
            lappend pins [lindex $line 0]
        }
    }
    close $file
    return $pins
}

proc larger_cell {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind size]} {
        return ""
    }
    foreach larger [list [expr {$size * 4}] [expr {$size * 2}]] {
        set name ${kind}_$larger
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && [llength [get_lib_cells -quiet */$name]]} {
            return $name
        }
    }
    return ""
}

set ::env(WIRES_LIBS) "$::env(SLOW_LIB_FILES)"
for {set round 1} {$round <= 3} {incr round} {
    set pins [wires_over $round]
    puts "route_repair: check $round, [llength $pins] pins within 5% of the transition bound or over it"
    if {![llength $pins] || $round == 3} {
        break
    }
    set drivers {}
    foreach name $pins {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] [get_full_name $net]
        }
    }
    global_route -start_incremental
    dict for {driver net} $drivers {
        set inst [[sta::sta_to_db_pin [get_pins $driver]] getInst]
        if {[$inst isDoNotTouch]} {
            puts "route_repair: $driver is held, left as it is"
            continue
        }
        set larger [larger_cell [[$inst getMaster] getName]]
        if {$larger ne ""} {
            replace_cell [get_cells [$inst getName]] $larger
            puts "route_repair: [$inst getName] to $larger"
        } else {
            insert_buffer -net [get_nets $net] -buffer_cell sg13g2_buf_8 \
                -buffer_name wires_buffer -net_name wires_net
            puts "route_repair: sg13g2_buf_8 after $driver"
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 10
}

# -----------------------------------------------------------------------------
# Hold on sign-off's view of the wires
# -----------------------------------------------------------------------------

# laypnr's extraction read hold up to 0.056 ns better than sign-off's fast
# corner at a few scan and SRAM-input registers of the derivative, so its
# repair left them. The routed layout is extracted and timed at the fast
# corner in OpenROAD as sign-off does it, and each endpoint under the margin
# gets a buf_1 before its pin, routed as an ECO. laypnr's own hold repair of
# the routed layout is left out: it padded 239 ends of the grade to its own
# view's margin. At most four rounds.
set ::hold_script [file join $project flow extract_hold.tcl]
set ::env(HOLD_MARGIN) [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 0.02}]
set ::env(HOLD_LIBS) "$::env(FAST_LIB_FILES)"
set ::env(HOLD_SDC) $::env(WIRES_SDC)

proc hold_under {round} {
    set dir $::env(RESULTS_DIR)/wires
    write_def $dir/hold_$round.def
    set ::env(HOLD_DEF)  $dir/hold_$round.def
    set ::env(HOLD_SPEF) $dir/hold_$round.spef
    set ::env(HOLD_PINS) $dir/hold_$round.pins
    exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::hold_script >@ stdout 2>@ stderr
    set pins {}
    set file [open $dir/hold_$round.pins]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} {
            lappend pins [lindex $line 0]
        }
    }
    close $file
    return $pins
}

for {set round 1} {$round <= 5} {incr round} {
    set pins [hold_under $round]
    puts "route_repair: hold check $round, [llength $pins] endpoints under [expr {1000 * $::env(HOLD_MARGIN)}] ps"
    if {![llength $pins] || $round == 5} {
        break
    }
    global_route -start_incremental
    foreach name $pins {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $name] \
            -buffer_name hold_eco -net_name hold_eco_net
        puts "route_repair: sg13g2_buf_1 before $name"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 10
}
