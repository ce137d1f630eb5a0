# Antenna rounds on the top's routed wires after the repair round

source flow/scripts/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Rounds
# The repair round's own antenna round left four nets over the ratio on a
# routed top (up to 406 against 200 on a retimer data pin), because its
# reroute makes new long wires. Each round here costs an incremental route,
# so it runs only while a violation is left, at most three times.
file delete -force $reports/7_antenna_drc.rpt
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $reports/7_antenna_drc.rpt -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
    puts "antenna round $round done"
}
# What is left stands for sign-off to judge
check_antennas -report_file $reports/7_antenna.txt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set markers 0
if {[file exists $reports/7_antenna_drc.rpt]} {
    set file [open $reports/7_antenna_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "antenna rounds: $markers markers"

write_db $::env(OUTPUT)
