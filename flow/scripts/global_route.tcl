# Global route of the partition: guides, repair on routed estimates, antennas

source flow/scripts/common.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Partition antennas
# A partition's abstract has no antenna values, so check_antennas can't see
# a long top wire on a partition input or on a gate that a partition drives.
# Each such pin gets a diode beside it.
if {[info exists ::env(PARTITION)]} {
    set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$pin isInputSignal]} {
                set targets [list $pin]
            } else {
                set targets {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend targets $load
                    }
                }
            }
            foreach target $targets {
                lassign [$target getAvgXY] -> x y
                set cell [odb::dbInst_create $block $diode partition_antenna_$count]
                $cell setLocation [expr {int($x)}] [expr {int($y)}]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                incr count
            }
        }
    }
    puts "partition antennas: $count diodes"

    # SRAM antennas
    # The SRAM's own wire behind each input pin takes up to 41% of the kit's
    # ratio, and check_antennas does not count the gates and wire inside the
    # macro, so repair_antennas left a retimer address pin over the ratio on
    # the routed top. Every input pin of a retimer SRAM, and every gate that
    # an SRAM output drives, gets a diode beside it before routing. An input
    # tied off by a tie cell within TIE_DIODE_REACH needs none: the tie's
    # own diffusion joins the net on Metal1, a few microns from the pin.
    set reach [expr {round($::env(TIE_DIODE_REACH) * [$block getDbUnitsPerMicron])}]
    set macro_count 0
    set tied 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(MACROS) [[$inst getMaster] getName]] < 0} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$pin isInputSignal]} {
                set targets [list $pin]
                lassign [$pin getAvgXY] -> px py
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    if {![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
                    lassign [$driver getAvgXY] -> dx dy
                    if {abs($dx - $px) + abs($dy - $py) <= $reach} {
                        set targets {}
                        incr tied
                    }
                }
            } else {
                set targets {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend targets $load
                    }
                }
            }
            foreach target $targets {
                lassign [$target getAvgXY] -> x y
                set cell [odb::dbInst_create $block $diode macro_antenna_$macro_count]
                $cell setLocation [expr {int($x)}] [expr {int($y)}]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                incr macro_count
            }
        }
    }
    if {$macro_count == 0} {
        error "no SRAM pin got a diode, see MACROS"
    }
    puts "SRAM antennas: $macro_count diodes, $tied tied inputs without one"

    detailed_placement
    check_placement -verbose
    global_connect
}

# Guides
# Overflow stops the stage, after the congestion report is written.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
puts "global route, before repair:"
report_wns
report_tns
report_worst_slack -min

# Repair on global-route parasitics
# Removing buffers under incremental routing stopped the partition's first
# repair move with an edge usage underflow (GRT-0228), so setup repair here
# only sizes, swaps and adds buffers.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair.rpt

# Antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
check_antennas -report_file $reports/6_groute_antennas.txt

# Timing on global-route parasitics
estimate_parasitics -global_routing
check_constraints $reports/check_setup_groute.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/6_groute_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/6_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.txt
report_design_area
set dbu [$block getDbUnitsPerMicron]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
set metrics [open $reports/6_groute.metrics w]
puts $metrics [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\nstd_area_um2 %.0f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {$area / double($dbu * $dbu)}]]
close $metrics
report_wns
report_tns
report_worst_slack -min

write_db $::env(OUTPUT)
