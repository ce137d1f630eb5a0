# Scan wiring by odb: the shift enable, and chains stitched by placement

# Every scan flop and clock gate whose test pin is still open joins scan_en
proc connect_scan_enable {block} {
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SCE]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
            $pin connect $enable
            incr count
        }
    }
    puts "scan enable: $count pins joined"
}

# Scan flops whose scan input is still open, with their centres in microns
proc open_scan_flops {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SCD]
        if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    return $flops
}

# The net on an output pin, made if the pin has none
proc output_net {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set block [$inst getBlock]
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin_name"]
        $pin connect $net
    }
    return $net
}

# A cell placed beside another, left for detailed placement to legalize
proc place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A new cell at a point in microns, left for detailed placement to legalize
proc place_at {inst point} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Drive an output port from a chain's last element, dropping the tie cell that
# held it. A driver whose output already has a net takes the port onto it.
proc drive_port {block port_name driver pin_name} {
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
            error "$port_name is driven by [$inst getName], not by a tie cell"
        }
        $pin disconnect
        odb::dbInst_destroy $inst
    }
    set source [$driver findITerm $pin_name]
    if {[$source getNet] eq "NULL"} {
        $source connect $net
    } else {
        $port connect [$source getNet]
        odb::dbNet_destroy $net
    }
}

# Chain the flops in order from an input port's net to a driver's output
proc chain {block first_net flops} {
    set net $first_net
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
    }
    return $net
}

# Lockup latch on the falling phase of clk, which holds the last bit of a
# segment for half a cycle so that the next segment can't see it too early
proc lockup_latch {block name data_net clock_net beside} {
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set reset [odb::dbNet_create $block ${name}_reset_n]
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$tie findITerm L_HI] connect $reset
    [$latch findITerm RESET_B] connect $reset
    place_beside $latch $beside
    place_beside $tie $beside
    return $latch
}

# Segments of a partition
# Each segment is a wedge of flops seen from the port corner, taken outwards
# through one half of the wedge and back through the other, so that it starts
# and ends beside the scan pins. Wedges hold equal counts, give or take one.
proc stitch_segments {block count corner_x corner_y report} {
    set flops {}
    foreach flop [open_scan_flops $block] {
        lassign $flop inst x y
        set dx [expr {abs($x - $corner_x)}]
        set dy [expr {abs($y - $corner_y)}]
        lappend flops [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    if {$total < 2 * $count} {
        error "only $total scan flops for $count segments"
    }
    set clock [[$block findBTerm clk] getNet]
    set file [open $report w]
    set first 0
    for {set segment 0} {$segment < $count} {incr segment} {
        set last [expr {($segment + 1) * $total / $count}]
        set wedge [lrange $flops $first [expr {$last - 1}]]
        set middle [expr {[llength $wedge] / 2}]
        set outward [lsort -real -index 2 [lrange $wedge 0 [expr {$middle - 1}]]]
        set inward [lsort -real -decreasing -index 2 [lrange $wedge $middle end]]
        set order [lmap flop [concat $outward $inward] {lindex $flop 0}]
        set scan_in [[$block findBTerm "scan_in\[$segment\]"] getNet]
        set tail [chain $block $scan_in $order]
        set latch [lockup_latch $block scan_lockup_$segment $tail $clock [lindex $order end]]
        drive_port $block "scan_out\[$segment\]" $latch Q
        puts $file "segment $segment length [expr {[llength $order] + 1}]"
        foreach inst $order {
            puts $file "  [$inst getName]"
        }
        puts $file "  [$latch getName]"
        set first $last
    }
    close $file
    puts "scan: $total flops in $count segments of [expr {$total / $count}] to [expr {($total + $count - 1) / $count}], each with a lockup latch"
}

# The port that clocks a flop, and the number of inversions on the way
# back to it through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list "" $inversions]
}

# A tie cell beside a flop, holding one of its pins low
proc tie_low {block inst pin_name} {
    set db [ord::get_db]
    set name scan_hold_[$inst getId]_$pin_name
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] $name]
    set net [odb::dbNet_create $block $name]
    [$tie findITerm L_LO] connect $net
    set pin [$inst findITerm $pin_name]
    $pin disconnect
    $pin connect $net
    place_beside $tie $inst
}

# Connect a partition's scan input to a chain net, dropping the tie that held it
proc feed_partition {block partition pin_name net} {
    set pin [$partition findITerm $pin_name]
    set old [$pin getNet]
    $pin disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    $pin connect $net
}

# Centre of an instance or an instance pin, in microns
proc centre {object} {
    set box [$object getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# The nearest unused flop to a point, taken out of the pool
proc take_nearest {pool_name x y {skip {}}} {
    upvar $pool_name pool
    set best -1
    set best_distance 1e12
    set index 0
    foreach flop $pool {
        lassign $flop inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance && ![string match $skip [$inst getName]]} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set flop [lindex $pool $best]
    set pool [lreplace $pool $best $best]
    return [lindex $flop 0]
}

# Top chains
# Chain k runs from scan_in[k] up the spine, through segment k of the
# south-west, north-west, north-east and south-east partitions, out and back
# through a wedge of the band seen from the centre, and down the spine to a
# rising-edge flop beside scan_out[k]. Each band crossing between the south
# and north rows holds a top flop at a third and a lockup latch at two thirds.
# Flops on tck, and flops on a falling clk edge, stay off the chains with
# their scan pins tied low.
proc stitch_top {block report} {
    set die [$block getDieArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]
    set west_south [$block findInst u_carrier2]
    set east_south [$block findInst u_carrier3]
    set spine_west [expr {[[$west_south getBBox] xMax] / $dbu}]
    set spine_east [expr {[[$east_south getBBox] xMin] / $dbu}]
    set band_bottom [expr {[[$west_south getBBox] yMax] / $dbu}]
    set band_top [expr {[[[$block findInst u_carrier0] getBBox] yMin] / $dbu}]
    set centre_y [expr {($band_bottom + $band_top) / 2}]

    # Flops by clock
    set pool {}
    set held 0
    foreach flop [open_scan_flops $block] {
        lassign $flop inst x y
        lassign [clock_source $inst] port inversions
        if {$port eq "clk" && $inversions % 2 == 0} {
            lappend pool $flop
        } else {
            tie_low $block $inst SCE
            tie_low $block $inst SCD
            incr held
        }
    }

    # Tails, then the crossing flops
    set count 16
    set tails {}
    for {set k 0} {$k < $count} {incr k} {
        lassign [centre [lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0]] x y
        lappend tails [take_nearest pool $x $y *first_stage*]
    }
    set crossings {}
    for {set k 0} {$k < $count} {incr k} {
        set pins {}
        foreach {from to} {u_carrier2 u_carrier0 u_carrier1 u_carrier3} {
            lassign [centre [[$block findInst $from] findITerm "scan_out\[$k\]"]] x1 y1
            lassign [centre [[$block findInst $to] findITerm "scan_in\[$k\]"]] x2 y2
            set flop [take_nearest pool [expr {$x1 + ($x2 - $x1) / 3}] [expr {$y1 + ($y2 - $y1) / 3}]]
            lappend pins $flop [list [expr {$x1 + 2 * ($x2 - $x1) / 3}] [expr {$y1 + 2 * ($y2 - $y1) / 3}]]
        }
        lappend crossings $pins
    }

    # Spine and band
    set spine {}
    set band {}
    foreach flop $pool {
        lassign $flop inst x y
        if {$x >= $spine_west && $x <= $spine_east && $y < $band_bottom} {
            lappend spine $flop
        } else {
            set dx [expr {$x - $centre_x}]
            set dy [expr {$y - $centre_y}]
            lappend band [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
        }
    }
    set spine [lsort -real -index 2 $spine]
    set band [lsort -real -index 1 $band]
    set climbs {}
    for {set k 0} {$k < 2 * $count} {incr k} {
        lappend climbs {}
    }
    set index 0
    foreach flop $spine {
        lset climbs [expr {$index % (2 * $count)}] [concat [lindex $climbs [expr {$index % (2 * $count)}]] [list [lindex $flop 0]]]
        incr index
    }

    # Stitch
    set db [ord::get_db]
    set clock [[$block findBTerm clk] getNet]
    set file [open $report w]
    set total [llength $band]
    set first 0
    set lengths {}
    for {set k 0} {$k < $count} {incr k} {
        set up [lindex $climbs $k]
        set down [lreverse [lindex $climbs [expr {$count + $k}]]]
        set last [expr {($k + 1) * $total / $count}]
        set wedge [lrange $band $first [expr {$last - 1}]]
        set first $last
        set middle [expr {[llength $wedge] / 2}]
        set outward [lmap flop [lsort -real -index 2 [lrange $wedge 0 [expr {$middle - 1}]]] {lindex $flop 0}]
        set inward [lmap flop [lsort -real -decreasing -index 2 [lrange $wedge $middle end]] {lindex $flop 0}]
        lassign [lindex $crossings $k] west_flop west_latch_at east_flop east_latch_at

        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set net [chain $block $net $up]
        feed_partition $block [$block findInst u_carrier2] "scan_in\[$k\]" $net
        set net [output_net [$block findInst u_carrier2] "scan_out\[$k\]"]
        set net [chain $block $net [list $west_flop]]
        set west_latch [lockup_latch $block scan_lockup_${k}_west $net $clock $west_flop]
        place_at $west_latch $west_latch_at
        feed_partition $block [$block findInst u_carrier0] "scan_in\[$k\]" [output_net $west_latch Q]
        set net [output_net [$block findInst u_carrier0] "scan_out\[$k\]"]
        feed_partition $block [$block findInst u_carrier1] "scan_in\[$k\]" $net
        set net [output_net [$block findInst u_carrier1] "scan_out\[$k\]"]
        set net [chain $block $net [list $east_flop]]
        set east_latch [lockup_latch $block scan_lockup_${k}_east $net $clock $east_flop]
        place_at $east_latch $east_latch_at
        feed_partition $block [$block findInst u_carrier3] "scan_in\[$k\]" [output_net $east_latch Q]
        set net [output_net [$block findInst u_carrier3] "scan_out\[$k\]"]
        set tail [lindex $tails $k]
        set net [chain $block $net [concat $outward $inward $down [list $tail]]]
        drive_port $block "scan_out\[$k\]" $tail Q

        set order [concat $up u_carrier2 [list $west_flop $west_latch] u_carrier0 u_carrier1 \
            [list $east_flop $east_latch] u_carrier3 $outward $inward $down [list $tail]]
        set top_elements [expr {[llength $up] + [llength $outward] + [llength $inward] + [llength $down] + 5}]
        lappend lengths $top_elements
        puts $file "chain $k top elements $top_elements"
        foreach element $order {
            puts $file "  [expr {[string match u_carrier* $element] ? "$element segment $k" : [$element getName]}]"
        }
    }
    close $file
    puts "scan: 16 top chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] top elements, $held flops on tck or a falling edge held off the chains"
}
