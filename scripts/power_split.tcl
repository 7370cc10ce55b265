# =============================================================================
# power_split.tcl : per-cell power and per-net loads of one activity run
# =============================================================================
#
# Reads a netlist with its parasitics and the activity of one simulated run at
# the typical corner, as scripts/power.tcl does, and writes three tables for
# scripts/power_split.py:
#   cells.tsv  instance, cell, area, internal, switching and leakage power (W)
#   pins.tsv   every pin of every net: net, instance (or empty for a port),
#              pin, direction, the clocks that the pin carries (only pins of
#              the clock network carry one)
#   nets.tsv   net, wire and pin capacitance (F), transitions per second of
#              its driver

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM)
set data     $::env(SPLIT_DATA)

foreach input [list $::env(POWER_NETLIST) $::env(POWER_VCD) $::env(POWER_SDC)] {
    if {![file readable $input]} {
        error "power_split: cannot read $input"
    }
}
set layout [expr {[info exists ::env(POWER_DEF)] ? $::env(POWER_DEF) : ""}]
if {$layout eq "" && ($::env(POWER_SPEF) eq "" || ![file readable $::env(POWER_SPEF)])} {
    error "power_split: neither parasitics nor a placed layout given"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib

# A layout stage before routing is priced on wires estimated from its
# placement, a routed netlist on its parasitics
if {$layout ne ""} {
    read_def $layout
    read_sdc $::env(POWER_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(TOP)
    read_sdc $::env(POWER_SDC)
    read_spef $::env(POWER_SPEF)
}
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

file mkdir $data
set scene [sta::cmd_scene]

# Whole-design figures, to which the cells must add up
report_power -format json > $data/design.json

set out [open $data/cells.tsv w]
puts $out "# instance\tcell\tarea_um2\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells *] {
    set cell [get_lib_cells -of_objects $inst]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $out [join [list [get_full_name $inst] [get_name $cell] [get_property $cell area] \
        $internal $switching $leakage] \t]
}
close $out

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend clock_ports [get_full_name $source] [get_name $clock]
    }
}

set pins [open $data/pins.tsv w]
set nets [open $data/nets.tsv w]
puts $pins "# net\towner\tpin\tdirection\tclocks"
puts $nets "# net\twire_f\tpin_f\ttransitions_per_s"
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    set name [get_full_name $net]
    set density ""
    foreach pin [get_pins -of_objects $net] {
        set full [get_full_name $pin]
        set owner [get_full_name [get_cells -of_objects $pin]]
        set direction [get_property $pin direction]
        set clocks [get_property $pin clocks]
        if {[llength $clocks]} {
            set clocks [join [lsort [get_name $clocks]] ,]
        }
        puts $pins [join [list $name $owner [get_property $pin lib_pin_name] $direction $clocks] \t]
        if {$direction eq "output"} {
            set density [lindex [get_property $pin activity] 0]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        set direction [get_property $port direction]
        set clocks [expr {[dict exists $clock_ports [get_full_name $port]] ? \
            [dict get $clock_ports [get_full_name $port]] : ""}]
        puts $pins [join [list $name {} [get_full_name $port] $direction $clocks] \t]
        if {$direction eq "input"} {
            set density [lindex [get_property $port activity] 0]
        }
    }
    puts $nets [join [list $name [$net wire_capacitance $scene max] \
        [$net pin_capacitance $scene max] $density] \t]
}
close $pins
close $nets
puts "power_split: wrote $data"
