# =============================================================================
# report_placed.tcl : slow-corner timing of the placed design
# =============================================================================

set platform $::env(PLATFORM_DIR)
set reports  $::env(REPORT_DIR)

file mkdir $reports

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

with_output_to_variable ends { report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end }
set setup_fails [regexp -all {VIOLATED} $ends]
with_output_to_variable ends { report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end }
set hold_fails [regexp -all {VIOLATED} $ends]

puts [format "placed: setup WNS %.3f ns TNS %.3f ns (%d ends), hold WNS %.3f ns TNS %.3f ns (%d ends)" \
    $setup_wns $setup_tns $setup_fails $hold_wns $hold_tns $hold_fails]

set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_wns_ns  %.3f" $hold_wns]
puts $summary [format "hold_tns_ns  %.3f" $hold_tns]
puts $summary [format "setup_fails  %d" $setup_fails]
puts $summary [format "hold_fails   %d" $hold_fails]
close $summary

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
