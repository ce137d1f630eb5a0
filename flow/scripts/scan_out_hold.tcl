# A delay cell between each chain's tail and its scan_out port buffer, on the top's routed database

source flow/scripts/common.tcl
source flow/scripts/scan_hops.tcl

# Why
# Sign-off times the scan_out ports' hold against the register tree's mean
# arrival with no output delay. A tail stands beside its pin, and its clock
# may run up to 0.2 ns before that mean (the ECO rounds' window for port
# registers), while its clock-to-output and the port buffer take about
# 0.2 ns at the fast corner. On the top rebuilt at commit 9720616,
# scan_tail_12 clocked 0.157 ns early there and three scan_out ports missed
# hold by up to 0.007 ns in every mode. The ECO rounds had read hold at
# +0.031 ns, because the port budgets' reference register is chosen when the
# constraints are read, before the rounds' clock buffers and extraction.
# Setup on these ports keeps over 3 ns at the core period (output delay 0.45
# of it), so every port buffer gets the smallest delay cell in front of it,
# behind whatever the tail drives it through (hold repair may have put
# delay cells there already).

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $reports/7_scan_out_drc.rpt -verbose 1]

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
set added 0
for {set k 0} {[$block findBTerm "scan_out\[$k\]"] ne "NULL"} {incr k} {
    set buffer [$block findInst scan_out_${k}_buffer]
    set tail [$block findInst scan_tail_$k]
    if {$buffer eq "NULL" || $tail eq "NULL"} {
        error "scan_out\[$k\] has no port buffer or no tail flop"
    }
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out_${k}_buffer has no driver"
    }
    puts "scan_out\[$k\]: port buffer driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    lassign [$input getAvgXY] -> x y
    set name scan_out_${k}_delay
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins scan_out_${k}_buffer/A] \
        -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added
}
puts "scan_out hold: $added delay cells"
global_connect

# Cells on scan hops back on their lines
align_scan_hops $block scan_out

# Direct hops over the limit
# A hop with no cell on it that runs over the requirements' 150 um cannot be
# set straighter: its stepping latch moves toward the element before it (or
# after it, for a latch that starts the hop) until the hop is 140 um long, to
# the free site that adds least to its two hops together. The placement
# stage gives each hop over 140 um a stepping latch at its middle, but
# clock tree synthesis and the legalizations after it move cells by a few
# microns: on the top laid out at commit 25e1566 the hop from
# scan_lockup_step226 to scan_lockup_fix6 came out at 151 um. The stage
# stops if a moved latch leaves either of its hops over the limit.
set scan_hop_limit 150.0
set scan_hop_aim 140.0
proc shorten_direct_hops {block} {
    set into {}
    set from {}
    set paths {}
    foreach sink [hop_sinks $block] {
        set path [hop_path $sink]
        if {$path eq ""} continue
        lappend paths $sink $path
        if {[string match *ITerm* $sink]} {
            dict set into [[$sink getInst] getName] [list $sink $path]
        }
        set source [lindex $path 2]
        if {$source ne ""} {
            dict set from [$source getName] [list $sink $path]
        }
    }
    set moved 0
    foreach {sink path} $paths {
        lassign $path source cells source_inst
        if {[llength $cells] > 0 || [hop_length $source $cells $sink] <= $::scan_hop_limit} continue
        set latch ""
        if {[string match *ITerm* $sink] && [string match sg13g2_dllrq* [[[$sink getInst] getMaster] getName]]
            && [dict exists $from [[$sink getInst] getName]]} {
            set latch [$sink getInst]
            set far $source
            lassign [dict get $from [$latch getName]] other_sink other_path
            set other [expr {[llength [lindex $other_path 1]] > 0
                ? [hop_point [[lindex $other_path 1 0] findITerm A]] : [hop_point $other_sink]}]
        } elseif {$source_inst ne "" && [string match sg13g2_dllrq* [[$source_inst getMaster] getName]]
            && [dict exists $into [$source_inst getName]]} {
            set latch $source_inst
            set far [hop_point $sink]
            lassign [dict get $into [$latch getName]] other_sink other_path
            set other [expr {[llength [lindex $other_path 1]] > 0
                ? [hop_point [[lindex $other_path 1 end] findITerm X]] : [lindex $other_path 0]}]
        }
        if {$latch eq ""} {
            error "scan hop into [expr {[string match *ITerm* $sink] ? [[$sink getInst] getName] : [$sink getName]}] runs over $::scan_hop_limit um with no cell and no stepping latch at either end"
        }
        set length [hop_length $source $cells $sink]
        set here [hop_point $latch]
        set span [hop_distance $here $far]
        set fraction [expr {$span > 0 ? min(1.0, ($length - $::scan_hop_aim) / $span) : 0.0}]
        set point [list [expr {[lindex $here 0] + ([lindex $far 0] - [lindex $here 0]) * $fraction}] \
            [expr {[lindex $here 1] + ([lindex $far 1] - [lindex $here 1]) * $fraction}]]
        set before [hop_point $latch]
        if {[hop_put $block $latch $far $other $point] eq ""} {
            error "no free site for [$latch getName]"
        }
        lappend ::hop_aligned $latch
        incr moved
        # Both hops of the latch as it now stands
        foreach hop [list [dict get $into [$latch getName]] [dict get $from [$latch getName]]] {
            lassign $hop hop_sink hop_path
            lassign $hop_path hop_source hop_cells hop_source_inst
            if {$hop_source_inst eq $latch} {
                set hop_source [hop_point [$latch findITerm Q]]
            }
            set now [hop_length $hop_source $hop_cells $hop_sink]
            puts [format "scan hops: %s moved from (%.2f, %.2f) to (%.2f, %.2f), hop into %s now %.1f um" \
                [$latch getName] {*}$before {*}[hop_point $latch] \
                [expr {[string match *ITerm* $hop_sink] ? [[$hop_sink getInst] getName] : [$hop_sink getName]}] $now]
            if {$now > $::scan_hop_limit} {
                error "[$latch getName] still leaves a hop of [format %.1f $now] um"
            }
        }
    }
    puts "scan hops: $moved stepping latches moved to shorten direct hops over $::scan_hop_limit um"
}
shorten_direct_hops $block
set beside [hop_neighbours $block]

# Legalization with every unchanged cell locked but those beside a hop cell
# set on its line, then the touched nets routed again
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $beside $name]} continue
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
hop_cells_fixed 1

# A hop cell or chain element inserted here and not set on a site by the
# alignment is legalized like any new cell
set freed 0
foreach inst $::hop_fixed {
    if {$inst in $::hop_aligned || [dict exists $before [$inst getName]]} continue
    $inst setPlacementStatus PLACED
    incr freed
}
puts "scan hops: $freed new hop cells left to legalize"
detailed_placement
hop_cells_fixed 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $::hop_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "scan_out hold: [dict size $touched] nets to route again, [llength $locked] cells held"
# After routing, the global router's overflow is left to the detailed route,
# as in the ECO rounds (flow/scripts/eco_top.tcl, "Nets sent round a
# partition")
global_route -end_incremental -allow_congestion
detailed_route {*}$route_args
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) \
        -allow_congestion
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/7_scan_out_antennas.txt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set markers 0
if {[file exists $reports/7_scan_out_drc.rpt]} {
    set file [open $reports/7_scan_out_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "scan_out hold: $markers markers"
if {$markers > 0} {
    error "the detailed route left $markers markers"
}

write_db $::env(OUTPUT)
