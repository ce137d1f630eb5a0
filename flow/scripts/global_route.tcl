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
    # macro. Every input pin of a retimer SRAM, and every gate that an SRAM
    # output drives, gets a diode beside it before routing. An input tied off
    # by a tie cell within TIE_DIODE_REACH needs none: the tie's own
    # diffusion joins the net on Metal1, a few microns from the pin.
    # The input diodes stand right below their pins, fixed, in the first row
    # clear of the macro's halo and of the keep-out strip along the pair's pin
    # edge, so that a diode joins its pin by a short straight Metal2 run; the
    # cells that stood there move aside. Left to legalization, they stood a
    # median 32 um off their pins, and their wires took the channel's
    # horizontal tracks.
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::env(TIE_DIODE_REACH) * $dbu)}]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set diode_width [$diode getWidth]
    set macro_count 0
    set input_count 0
    set tied 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(MACROS) [[$inst getMaster] getName]] < 0} continue
        set outline [$inst getBBox]
        # The row segments next to the halo on the pin edge, and what stands in them
        set edge_rows {}
        set top -1
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] > [$outline yMin] - $halo} continue
            if {[$box xMax] <= [$outline xMin] || [$box xMin] >= [$outline xMax]} continue
            set blocked 0
            foreach blockage [$block getBlockages] {
                set keepout [$blockage getBBox]
                if {[$blockage isSoft] || [$keepout xMax] <= [$outline xMin] || [$keepout xMin] >= [$outline xMax]} continue
                if {[$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            if {[$box yMax] > $top} {
                set top [$box yMax]
                set edge_rows {}
            }
            if {[$box yMax] == $top} {
                lappend edge_rows $row
            }
        }
        if {![llength $edge_rows]} {
            error "no row below [$inst getName] outside its halo"
        }
        set row_box [[lindex $edge_rows 0] getBBox]
        set taken {}
        foreach other [$block getInsts] {
            if {![$other isFixed]} continue
            set box [$other getBBox]
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            lappend taken [list [$box xMin] [$box xMax]]
        }
        set pins {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lassign [$pin getAvgXY] -> px py
            if {[$pin isInputSignal]} {
                set tie 0
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    if {![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
                    lassign [$driver getAvgXY] -> dx dy
                    if {abs($dx - $px) + abs($dy - $py) <= $reach} {
                        set tie 1
                    }
                }
                if {$tie} {
                    incr tied
                    continue
                }
                if {abs($py - [$outline yMin]) > $dbu} {
                    error "[$inst getName]/[[$pin getMTerm] getName] is not on the macro's south edge"
                }
                lappend pins [list $px $pin]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lassign [$load getAvgXY] -> x y
                        set cell [odb::dbInst_create $block $diode macro_antenna_$macro_count]
                        $cell setLocation [expr {int($x)}] [expr {int($y)}]
                        $cell setPlacementStatus PLACED
                        [$cell findITerm A] connect $net
                        incr macro_count
                    }
                }
            }
        }
        foreach entry [lsort -integer -index 0 $pins] {
            lassign $entry px pin
            set best ""
            foreach row $edge_rows {
                set box [$row getBBox]
                set site [[$row getSite] getWidth]
                set wanted [expr {[$box xMin] + round(($px - $diode_width / 2.0 - [$box xMin]) / double($site)) * $site}]
                for {set step 0} {$step * $site <= 50 * $dbu} {incr step} {
                    foreach x [list [expr {$wanted - $step * $site}] [expr {$wanted + $step * $site}]] {
                        if {$x < [$box xMin] || $x + $diode_width > [$box xMax]} continue
                        set free 1
                        foreach span $taken {
                            if {$x < [lindex $span 1] && $x + $diode_width > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                        if {$free && ($best eq "" || abs($x - $wanted) < abs([lindex $best 0] - $wanted))} {
                            set best [list $x $row]
                        }
                    }
                    if {$best ne ""} break
                }
            }
            if {$best eq ""} {
                error "no free site within 50 um below [$inst getName]/[[$pin getMTerm] getName]"
            }
            lassign $best x row
            set cell [odb::dbInst_create $block $diode macro_antenna_$macro_count]
            $cell setOrient [$row getOrient]
            $cell setLocation $x [[$row getBBox] yMin]
            $cell setPlacementStatus FIRM
            [$cell findITerm A] connect [$pin getNet]
            lappend taken [list $x [expr {$x + $diode_width}]]
            incr macro_count
            incr input_count
        }
    }
    if {$input_count == 0} {
        error "no SRAM pin got a diode, see MACROS"
    }
    puts "SRAM antennas: $macro_count diodes, $input_count of them below input pins, $tied tied inputs without one"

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
