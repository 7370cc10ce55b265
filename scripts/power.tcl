# =============================================================================
# power.tcl : power of one activity run at the typical corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM)
set netlist  $::env(POWER_NETLIST)
set activity $::env(POWER_VCD)
set report   $::env(POWER_REPORT)

foreach input [list $netlist $activity $::env(POWER_SDC)] {
    if {![file readable $input]} {
        error "power: cannot read $input"
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib

# A layout stage before routing comes as DEF and is priced on estimated
# wires; a routed netlist comes with its SPEF
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
    read_sdc $::env(POWER_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_verilog $netlist
    link_design $::env(TOP)
    read_sdc $::env(POWER_SDC)
}

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) $activity

# Clock periods of the constraints and of the run
# Power takes each clock's activity from the constraints and every other net's
# from the simulation, so a run made at another period than the constraints
# is priced wrongly without a warning. Both periods go into the report.
set ports {}
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set ports $port [get_property $clock period]
}

set vcd [open $activity]
set header {}
while {[gets $vcd line] >= 0 && [string first {$enddefinitions} $line] < 0} {
    lappend header {*}[regexp -all -inline {\S+} $line]
}

# Clock ports in the scope of the design, by their codes
set scope [split $::env(POWER_SCOPE) /]
set path {}
set codes {}
set unit ""
for {set at 0} {$at < [llength $header]} {incr at} {
    switch -- [lindex $header $at] {
        {$scope} {
            lappend path [lindex $header [incr at 2]]
        }
        {$upscope} {
            set path [lrange $path 0 end-1]
        }
        {$timescale} {
            while {[lindex $header [incr at]] ni [list {$end} ""]} {
                append unit [lindex $header $at]
            }
        }
        {$var} {
            set code [lindex $header [incr at 3]]
            set name [lindex $header [incr at]]
            if {$path eq $scope && [dict exists $ports $name]} {
                dict set codes $code $name
            }
        }
    }
}
set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
if {![regexp {^(\d+)([a-z]+)$} $unit - count name] || ![dict exists $units $name]} {
    error "power: cannot read the time scale '$unit' of $activity"
}
set step [expr {$count * [dict get $units $name]}]
if {[lsort [dict values $codes]] ne [lsort [dict keys $ports]]} {
    error "power: $activity does not hold every clock port ([dict keys $ports]) in $::env(POWER_SCOPE)"
}

# Rising edges of each clock until every one has four
set now 0
set values {}
set rising [dict map {code name} $codes {list}]
set waiting [dict size $codes]
while {$waiting > 0} {
    if {[gets $vcd line] < 0} {
        error "power: $activity ends before four rising edges of every clock"
    }
    set line [string trim $line]
    set code [string range $line 1 end]
    if {[string index $line 0] eq "#"} {
        set now $code
    } elseif {[dict exists $codes $code]} {
        set value [string index $line 0]
        if {$value eq "1" && [dict exists $values $code] && [dict get $values $code] eq "0"} {
            dict lappend rising $code $now
            if {[llength [dict get $rising $code]] == 4} {
                incr waiting -1
            }
        }
        dict set values $code $value
    }
}
close $vcd

# Periods from the last two intervals
set periods [open $report.clocks w]
puts $periods [format "%-8s %12s %12s" "# clock" "constraints" "activity"]
dict for {code port} $codes {
    set edges [lrange [dict get $rising $code] end-2 end]
    set first [expr {([lindex $edges 1] - [lindex $edges 0]) * $step}]
    set second [expr {([lindex $edges 2] - [lindex $edges 1]) * $step}]
    if {abs($first - $second) > 1e-3} {
        error "power: $port in $activity toggles irregularly ($first ns, then $second ns)"
    }
    puts $periods [format "%-8s %12.3f %12.3f" $port [dict get $ports $port] $second]
}
close $periods

report_activity_annotation > $report.annotation
report_power -format json > $report.json
report_power
