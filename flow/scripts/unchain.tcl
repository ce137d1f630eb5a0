# Rebuffer chains taken out, a clock branch for each partition, the despreader rings' clocks delayed after the tree, then setup and hold repaired again

source flow/scripts/common.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
puts "before:"
report_wns
report_tns

# Chains
# Setup repair at the top buffered the side loads of one despreader net again
# and again, and left 40 single-fanout buffers in a row on a path that then
# missed by 1 ns. A rebuffer cell whose input comes straight from another
# rebuffer cell, with no other load between them, is part of such a chain.
proc rebuffer {inst} {
    expr {$inst ne "NULL" && [string match rebuffer* [$inst getName]]
          && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}
set chained {}
foreach inst [$block getInsts] {
    if {![rebuffer $inst]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [rebuffer [$driver getInst]]} {
        lappend chained [$driver getInst] $inst
    }
}
set names [lsort -unique [lmap inst $chained {$inst getName}]]
puts "rebuffer chains: [llength $names] buffers"

# remove_buffers with no argument strips every buffer, the clock tree's too
if {[llength $names] > 0} {
    remove_buffers {*}$names
}

# Partition clock branches
# On the routed top of commit 4202694's flow the tree builder had hung each
# pair of partitions on one sg13g2_buf_16 with a long wire (a transition of
# 0.40 ns at the pins), and the partitions' port registers clocked 0.13 to
# 0.22 ns after the top's flops, since the view's insertion delay holds for
# a sharp edge at the pin (runs/partition_clock_context.rst). Each
# partition's clock pin now gets a buffer of its own beside it, of the cell
# that the view's insertion delay was measured behind, fed from the tree net
# whose arrival puts the pin that insertion delay ahead of the register
# tree's mean at the slow corner. The branch delay is first guessed from the
# distance, then corrected once by the measured arrival; a partition still
# more than 0.05 ns off gets one more try with twice the reach and keeps the
# better of the two taps. Tree buffers left without a load go.
proc partition_insertion {} {
    set views [lsearch -all -inline $::env(BLOCK_SLOW_LIBS) */$::env(PARTITION)_slow.lib]
    if {[llength $views] != 1} {
        error "no single slow view of $::env(PARTITION) in BLOCK_SLOW_LIBS"
    }
    set file [open [lindex $views 0]]
    set text [read $file]
    close $file
    if {![regexp {/\* clock_tree_path: port registers behind the clock driver (\S+), less its own delay \*/} $text -> driver]} {
        error "the view [lindex $views 0] names no clock driver"
    }
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {[regexp -all "timing_type : $type;" $text] != 1
            || ![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.eE+-\]+)\"" $text -> value]} {
            error "no single $type in [lindex $views 0]"
        }
        dict set delays $type $value
    }
    return [list $driver [expr {([dict get $delays min_clock_tree_path] + [dict get $delays max_clock_tree_path]) / 2}]]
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

set dbu [$block getDbUnitsPerMicron]
set tree_mean [mean_clock_arrival clk slow]
lassign [partition_insertion] partition_driver insertion
set goal [expr {$tree_mean - $insertion}]
puts [format "partition clocks: register tree's mean %.3f ns, insertion %.3f ns behind %s, pin target %.3f ns" \
    $tree_mean $insertion $partition_driver $goal]

set partitions {}
set old_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || ![free_running $net]} {
        error "[$inst getName]/clk is not on the free-running tree"
    }
    lappend old_nets $net
    lappend partitions $inst $pin
}
if {[llength $partitions] != 8} {
    error "[expr {[llength $partitions] / 2}] instances of $::env(PARTITION), not 4"
}

# Buffers 14 um off the pin, outside the pin field's 10 um keep-out, on the
# side away from the partition
set branches {}
set index 0
foreach {inst pin} $partitions {
    lassign [$pin getAvgXY] -> pin_x pin_y
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1 : -1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_driver] partition_clock_buf$index]
    $buffer setLocation [expr {int($pin_x + $side * 14.0 * $dbu)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block partition_clock$index]
    $branch setSigType CLOCK
    $pin disconnect
    [$buffer findITerm X] connect $branch
    $pin connect $branch
    lappend branches $inst $buffer $pin_x $pin_y
    dict set correction [$inst getName] 0.0
    incr index
}

# Tree buffers left without a load, and any that this leaves so
set removed 0
while {[llength $old_nets] > 0} {
    set old_nets [lassign $old_nets net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[[$driver getMaster] getName] ni $::env(CTS_BUF_LIST)} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend old_nets $input
    }
}
puts "partition clocks: $removed tree buffers left without a load removed"
global_connect

# Taps: tree buffers' outputs
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ![free_running $net]} continue
    lassign [$output getAvgXY] -> x y
    lappend taps $net [$inst getName]/X $x $y
}
puts "partition clocks: [expr {[llength $taps] / 4}] tree nets to tap"

# Arrivals midway between early and late, as the mean and the view give
# them: the late arrival at the slow corner less the SDC's late derate,
# which the early one mirrors
set file [open $::env(SDC_FILE)]
set sdc [read $file]
close $file
if {![regexp {set_timing_derate -early (\S+) -cell_delay} $sdc -> early_derate]
    || ![regexp {set_timing_derate -late (\S+) -cell_delay} $sdc -> late_derate]
    || abs($early_derate + $late_derate - 2.0) > 1e-6} {
    error "no cell derates about 1.0 in $::env(SDC_FILE)"
}
proc pin_arrival {inst} {
    expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] / $::late_derate}
}
# Placement parasitics read a long clock wire slow: on the top of commit
# 4202694's flow, the partition pins behind 0.59 pF of wire and pins read
# 0.10 ns more on that wire after the tree than on the routed top, and the
# tree's trunk 0.14 ns more. With taps within 150 um, no tree net near two
# of the pins came within 0.1 ns of the target, so the reach is the SRAM
# branches' one. The error lies on the early side, where the window of the
# own clock check is the wider.
set reach $::env(SRAM_CLOCK_REACH)
foreach {round reach} [list guess $reach measured $reach wide [expr {2 * $reach}]] {
    foreach {inst buffer pin_x pin_y} $branches {
        set name [$inst getName]
        if {$round eq "wide" && abs([dict get $result $name] - $goal) <= 0.05} continue
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set best ""
        set best_error 1e9
        foreach {net driver x y} $taps {
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $reach} continue
            set estimate [expr {[get_property [get_pins $driver] arrival_max_rise] + 0.12 + 0.0004 * $distance
                + [dict get $correction $name]}]
            set error [expr {abs($estimate - $goal)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
                set best_estimate $estimate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no tree net within $reach um of $name's clock pin"
        }
        $input connect $best
        dict set chosen $name $best
        dict set estimates $name $best_estimate
        dict set distances $name $best_distance
    }
    estimate_parasitics -placement
    foreach {inst buffer pin_x pin_y} $branches {
        set name [$inst getName]
        set measured [pin_arrival $inst]
        if {$round eq "guess"} {
            dict set correction $name [expr {$measured - [dict get $estimates $name]}]
        }
        if {$round eq "wide" && abs($measured - $goal) > abs([dict get $result $name] - $goal)} {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [dict get $kept $name]
            dict set chosen $name [dict get $kept $name]
            dict set distances $name [dict get $kept_distance $name]
            set measured [dict get $result $name]
        }
        dict set result $name $measured
        dict set kept $name [dict get $chosen $name]
        dict set kept_distance $name [dict get $distances $name]
        puts [format "partition clocks: %s on %s, %.0f um away, clk at %.3f ns for %.3f ns (%s)" $name \
            [[dict get $chosen $name] getName] [dict get $kept_distance $name] $measured $goal $round]
    }
}
estimate_parasitics -placement
set clock_report [open $reports/5_unchain_clock.txt w]
puts $clock_report [format "register tree's mean arrival, slow corner: %.3f ns; partition insertion %.3f ns behind %s" \
    $tree_mean $insertion $partition_driver]
foreach {inst buffer pin_x pin_y} $branches {
    set arrival [pin_arrival $inst]
    puts $clock_report [format "%s/clk: %.3f ns, port registers at about %.3f ns, %+.3f ns from the mean" \
        [$inst getName] $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $tree_mean}]]
}
close $clock_report

# Despreader ring clocks
# The engine's update of each ring's first entry runs through the shared
# 25-bit adder and missed setup by 0.6 ns at global route, while the paths
# from the rings to other registers had over 1 ns to spare and ring-to-ring
# paths keep their slack under any common delay. Buffers behind each ring's
# clock gate make its flops clock RING_CLOCK_LAG after the register tree's
# mean. Hold repair below then pads the short paths into the rings.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set target [expr {[mean_clock_arrival clk slow] + $::env(RING_CLOCK_LAG)}]
set lag_cell [[ord::get_db] findMaster $::env(RING_CLOCK_BUF)]
for {set ring 0} {$ring < 4} {incr ring} {
    set gate [$block findInst "u_despreader.gen_ring\\\[$ring\\\].u_gate.u_gate"]
    if {$gate eq "NULL"} {
        error "no clock gate for despreader ring $ring"
    }
    set output [$gate findITerm GCLK]
    set pins {}
    foreach inst [$block getInsts] {
        if {[string first "u_despreader.gen_ring\\\[$ring\\\].entry" [$inst getName]] == 0
            && [$inst findITerm CLK] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    if {[llength $pins] != 704} {
        error "despreader ring $ring has [llength $pins] flops, not 704"
    }
    lassign [$output getAvgXY] -> x y
    set added 0
    while {[set arrival [mean_arrival $pins]] < $target} {
        if {$added == 12} {
            error [format "despreader ring %d clocks at %.3f ns after 12 buffers, target %.3f ns" $ring $arrival $target]
        }
        set name ring_clock_lag${ring}_$added
        set buffer [odb::dbInst_create $block $lag_cell $name]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set tree [$output getNet]
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tree
        incr added
        estimate_parasitics -placement
    }
    puts [format "despreader ring %d: %d buffers, flops clock at %.3f ns against %.3f ns" $ring $added $arrival $target]
}
global_connect
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/5_unchain_setup.txt
puts "after:"
report_wns
report_tns
report_worst_slack -min

write_db $::env(OUTPUT)
