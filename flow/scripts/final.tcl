# Final database and DEF, then timing on extracted parasitics

source flow/scripts/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# Database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT).new
write_def [file rootname $::env(OUTPUT)].def

# Extracted timing, each corner
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
check_constraints $reports/check_setup_final.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/9_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/9_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final_electrical.txt
report_clock_skew -digits 3 > $reports/9_final_clock.txt
report_design_area

set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set metrics [open $reports/9_final.metrics w]
puts $metrics [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\nstd_area_um2 %.0f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {$area / double($dbu * $dbu)}]]
close $metrics
report_wns
report_tns
report_worst_slack -min

file rename -force $::env(OUTPUT).new $::env(OUTPUT)
