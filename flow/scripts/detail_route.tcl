# Detailed route of the partition, with a second antenna round on the real wires

source flow/scripts/common.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)

if {![grt::have_routes]} {
    error "no global route guides in $::env(INPUT)"
}

# Routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 4 -verbose 1]
detailed_route {*}$route_args

# Antennas on the routed wires
# One more round only, because each costs another detailed route.
if {[check_antennas]} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/7_route_antennas.txt

if {![design_is_routed]} {
    error "unrouted nets remain"
}

# Router markers
set markers 0
if {[file exists $reports/7_route_drc.rpt]} {
    set file [open $reports/7_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "detailed route: $markers markers"
set metrics [open $reports/7_route.metrics w]
puts $metrics "drc $markers"
close $metrics
report_design_area

write_db $::env(OUTPUT)
