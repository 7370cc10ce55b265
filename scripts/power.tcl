# =============================================================================
# power.tcl : power of one activity run at the typical corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     RM_IHPSG13_1P_1024x64_c2_bm_bist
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
    link_design mackay_emu
    read_sdc $::env(POWER_SDC)
}

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) $activity

report_activity_annotation > $report.annotation
report_power -format json > $report.json
report_power
