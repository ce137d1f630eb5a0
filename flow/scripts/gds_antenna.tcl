# GDS antenna round of the top: the kit's antenna rule read on a GDS of the
# routed database, then a diode beside each gate it finds over the ratio

source flow/scripts/common.tcl
source flow/scripts/scan_hops.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set work [file normalize $reports/gds_antenna]
file mkdir $work

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The GDS
# check_antennas judges a net by the diode's limit once any diode joins it,
# and sees no wire inside a macro or a partition. The kit's rule, read on the
# merged GDS with a diode or driver counted only from the metal that joins it
# (scripts/gds_antenna.sh), keeps the lower layers' unjoined wire in its sum.
# The GDS is merged as the flow's final one is, from a DEF of this database.
write_def $work/routed.def
set lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
foreach macro $::env(MACROS) {
    lappend lefs $::env(PLATFORM_DIR)/lef/$macro.lef
}
lappend lefs [file normalize $::env(BLOCK_LEFS)]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/sg13g2.lyt --output $work/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $work --map-files $::env(PLATFORM_DIR)/sg13g2.map >@ stdout 2>@ stderr
set gds_files [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
foreach macro $::env(MACROS) {
    lappend gds_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$macro.gds
}
set partition_gds build/ceq_carrier/final/final.gds
if {![file exists $partition_gds]} {
    error "no partition GDS at $partition_gds"
}
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$work/routed.def \
    -rd in_files=[join $gds_files] -rd block_files=[file normalize $partition_gds] \
    -rd {allow_empty=RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    -rd out_file=$work/routed.gds -rd tech_file=$work/klayout.lyt \
    -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map -r flow/scripts/top_gds.py >@ stdout 2>@ stderr

# The rule on it: exit 1 lists markers, anything else but 0 stops the stage
set status 0
if {[catch {exec scripts/gds_antenna.sh $work/routed.gds $::env(DESIGN_NAME) $work >@ stdout 2>@ stderr} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code ne "CHILDSTATUS" || [lindex [dict get $options -errorcode] 2] != 1} {
        error "the GDS antenna check did not run: $message"
    }
    set status 1
}
set points {}
if {$status} {
    set file [open $work/markers.txt]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line rule x y ratio
        dict set points "$x $y" $ratio
    }
    close $file
}
puts "GDS antenna round: [dict size $points] gates over the ratio"

# A diode beside each input of the cell that holds each such gate
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set count 0
set pins {}
dict for {point ratio} $points {
    lassign $point x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set holder ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            set holder $inst
            break
        }
    }
    if {$holder eq ""} {
        error "no cell holds the gate at ($x, $y)"
    }
    if {[[$holder getMaster] isBlock]} {
        puts "GDS antenna round: the gate at ($x, $y), ratio $ratio, lies inside [$holder getName] and is left"
        continue
    }
    foreach pin [$holder getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$pin isInputSignal]} continue
        set key "[$holder getName]/[[$pin getMTerm] getName]"
        if {[dict exists $pins $key]} continue
        dict set pins $key $ratio
        lassign [$pin getAvgXY] -> dx dy
        set cell [odb::dbInst_create $block $diode gds_antenna_$count]
        $cell setLocation [expr {int($dx)}] [expr {int($dy)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
        puts "  diode gds_antenna_[expr {$count - 1}] beside $key (ratio $ratio)"
    }
}
puts "GDS antenna round: $count diodes"

if {$count} {
    global_route -start_incremental
    align_scan_hops $block gds_antenna
    hop_cells_fixed 1
    detailed_placement
    hop_cells_fixed 0
    check_placement -verbose
    global_connect

    # Nets of new or moved cells lose their wires and are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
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
    puts "GDS antenna round: [llength [dict keys $touched]] nets to route again"
    # After routing, the global router's overflow is left to the detailed
    # route, as in the ECO rounds (flow/scripts/eco_top.tcl, "Nets sent
    # round a partition")
    global_route -end_incremental -allow_congestion
    file delete -force $reports/7_gds_antenna_drc.rpt
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc $reports/7_gds_antenna_drc.rpt -verbose 1
}

check_antennas -report_file $reports/7_gds_antenna.txt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set markers 0
if {[file exists $reports/7_gds_antenna_drc.rpt]} {
    set file [open $reports/7_gds_antenna_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "GDS antenna round: $markers markers"

write_db $::env(OUTPUT)
