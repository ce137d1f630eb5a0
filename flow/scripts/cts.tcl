# Clock tree: the register tree, an early branch for the SRAMs, then setup and hold repair at both corners
#
# A partition's clock pin stays on the register tree, which balances it
# with the insertion delay that the partition's view gives.

source flow/scripts/common.tcl

read_db $::env(INPUT)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM clock pins
# The tree builder would balance the SRAMs with the flops. Their A_CLK and
# A_BIST_CLK come off the tree here and go on an early branch once it is built.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} continue
    set clock_pins {}
    foreach name {A_CLK A_BIST_CLK} {
        set pin [$inst findITerm $name]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "[$inst getName]/$name is not on clk"
        }
        $pin disconnect
        lappend clock_pins $pin
    }
    lappend memories $inst $clock_pins
}

# Register tree
# Liberty's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_buffer $::env(CTS_SINK_BUF) \
    -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early SRAM branch
# Each SRAM gets a buffer beside its clock pins, fed from the tree net whose
# arrival puts the pins SRAM_CLOCK_LEAD ahead of the flops' mean at the slow
# corner. The branch delay is first guessed from the distance, then the
# guess is corrected once by the measured arrival.
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "clock: flops' mean arrival %.3f ns, SRAM target %.3f ns" $mean $target]

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# A tap must be on the free-running tree, never behind a clock gate
proc free_running {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {![free_running [$output getNet]]} continue
    lassign [$output getAvgXY] -> x y
    lappend taps [$output getNet] [$inst getName]/X $x $y
}
puts "clock: [expr {[llength $taps] / 4}] tree nets to tap"

set branch_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUF)]
set index 0
set branches {}
foreach {inst clock_pins} $memories {
    lassign [[lindex $clock_pins 0] getAvgXY] -> pin_x pin_y
    set orient [$inst getOrient]
    set offset [expr {round(($orient eq "MX" ? 24.0 : -24.0) * $dbu)}]
    set buffer [odb::dbInst_create $block $branch_cell sram_clock_buf$index]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y) + $offset}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_clock$index]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    foreach pin $clock_pins {
        $pin connect $branch
    }
    lappend branches $inst $buffer $pin_x $pin_y
    incr index
}
global_connect

# A macro still more than 0.1 ns off after the corrected guess gets one more
# try with twice the reach, and keeps the better of the two taps.
set correction {}
foreach {inst buffer pin_x pin_y} $branches {
    dict set correction [$inst getName] 0.0
}
foreach {round reach} [list guess $::env(SRAM_CLOCK_REACH) measured $::env(SRAM_CLOCK_REACH) \
    wide [expr {2 * $::env(SRAM_CLOCK_REACH)}]] {
    foreach {inst buffer pin_x pin_y} $branches {
        set name [$inst getName]
        if {$round eq "wide" && abs([dict get $result $name] - $target) <= 0.1} continue
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set best ""
        set best_error 1e9
        foreach {net driver x y} $taps {
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $reach} continue
            set estimate [expr {[arrival [get_pins $driver]] + 0.12 + 0.0004 * $distance
                + [dict get $correction $name]}]
            set error [expr {abs($estimate - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
                set best_estimate $estimate
            }
        }
        if {$best eq ""} {
            error "no tree net within $reach um of $name's clock pins"
        }
        $input connect $best
        dict set chosen $name $best
        dict set estimates $name $best_estimate
    }
    estimate_parasitics -placement
    foreach {inst buffer pin_x pin_y} $branches {
        set name [$inst getName]
        set measured [arrival [get_pins $name/A_CLK]]
        if {$round eq "guess"} {
            dict set correction $name [expr {$measured - [dict get $estimates $name]}]
        }
        if {$round eq "wide" && abs($measured - $target) > abs([dict get $result $name] - $target)} {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [dict get $kept $name]
            dict set chosen $name [dict get $kept $name]
            set measured [dict get $result $name]
        }
        dict set result $name $measured
        dict set kept $name [dict get $chosen $name]
        puts [format "clock: %s on %s, A_CLK at %.3f ns (%s)" $name \
            [[dict get $chosen $name] getName] $measured $round]
    }
}
estimate_parasitics -placement

# Tree report
set clock_report [open $reports/5_cts_clock.txt w]
puts $clock_report [format "flops' mean arrival, slow corner: %.3f ns" $mean]
foreach {inst buffer pin_x pin_y} $branches {
    set name [$inst getName]
    foreach pin {A_CLK A_BIST_CLK} {
        puts $clock_report [format "%s/%s: %.3f ns, %.3f ns ahead" $name $pin \
            [arrival [get_pins $name/$pin]] [expr {$mean - [arrival [get_pins $name/$pin]]}]]
    }
}
close $clock_report
report_clock_skew -digits 3 >> $reports/5_cts_clock.txt

detailed_placement

# Constraints on the built tree
# The SDC counts port budgets from the mean arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Setup and hold repair, both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Hold buffer area
set hold_area 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "hold buffers: %.0f um2 of %.0f um2 (%.1f%%)" $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
if {$hold_area > 0.1 * $cell_area} {
    puts "WARNING: hold buffers take more than 10% of the cell area"
}

# Timing after the tree
estimate_parasitics -placement
check_constraints $reports/check_setup_cts.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
report_design_area
set metrics [open $reports/5_cts.metrics w]
puts $metrics [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\nhold_area_um2 %.0f\nstd_area_um2 %.0f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_area $cell_area]
close $metrics
report_wns
report_tns
report_worst_slack -min

write_db $::env(OUTPUT)
