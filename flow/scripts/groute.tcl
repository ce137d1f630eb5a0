# Global route of the placed top, for its congestion and for timing on routed estimates

source flow/scripts/common.tcl

read_db $::env(INPUT)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(LAYER_ADJUSTMENT)

# Congestion
# Congestion is allowed here so that the report shows where it is.
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/4_groute_congestion.rpt
set messages [utl::redirectStringEnd]
puts $messages
set overflow 0
foreach line [split $messages \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $line -> total]} {
        set overflow $total
    }
}

# Timing on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/4_groute_setup.txt
set metrics [open $reports/4_groute.metrics w]
puts $metrics [format "overflow %d\nwns_ns %.3f\ntns_ns %.3f" $overflow \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $metrics
puts "global route: overflow $overflow"
report_wns
report_tns

write_db $::env(OUTPUT)
