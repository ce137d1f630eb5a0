# Scan wiring by odb: the shift enable, and chains stitched by placement

# Longest hop that stitching plans for. It stays under the 150 um rule by a
# margin, because legalization still moves every cell afterwards.
set ::scan_hop 125.0

# Longest hop left alone after legalization
set ::scan_hop_repair 140.0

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

# Scan flops whose scan input is still open, with their centres in microns.
# The chains' own tail flops are left out, as they have a fixed place.
# A synchronizer's first stage must feed its second stage and nothing else,
# which no place on a chain allows, so it stays off the chains with its scan
# pins tied low.
proc open_scan_flops {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SCD]
        if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
        if {[string match scan_tail_* [$inst getName]]} continue
        if {[string match *first_stage* [$inst getName]]} {
            tie_low $block $inst SCE
            tie_low $block $inst SCD
            continue
        }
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

# Centre of an instance or an instance pin, in microns
proc centre {object} {
    set box [$object getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc between {from to fraction} {
    list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}] \
        [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]
}

# Port cells
# Sign-off wants a buffer between every port and its logic, and the flow's
# port buffering runs before the chains exist, so the scan ports get their
# own. They are made before global placement, which then finds room for them
# by the pins. At the top, each scan output also gets its chain's last flop,
# a scan-only flop, because the flops nearest the scan pins are the TAP's.
proc scan_port_cells {block with_tails} {
    set db [ord::get_db]
    set clock [[$block findBTerm clk] getNet]
    for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
        set port [$block findBTerm "scan_in\[$k\]"]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_in_${k}_buffer]
        [$buffer findITerm A] connect [$port getNet]
        [$buffer findITerm X] connect [odb::dbNet_create $block scan_in_${k}_buffered]
        place_at $buffer [centre [lindex [$port getBPins] 0]]

        set port [$block findBTerm "scan_out\[$k\]"]
        set net [$port getNet]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
                error "scan_out\[$k\] is driven by [$inst getName], not by a tie cell"
            }
            $pin disconnect
            odb::dbInst_destroy $inst
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_${k}_buffer]
        [$buffer findITerm X] connect $net
        set chain_end [odb::dbNet_create $block scan_out_${k}_unbuffered]
        [$buffer findITerm A] connect $chain_end
        place_at $buffer [centre [lindex [$port getBPins] 0]]
        if {$with_tails} {
            set tail [scan_only_flop $block scan_tail_$k $clock [centre [lindex [$port getBPins] 0]]]
            [$tail findITerm Q] connect $chain_end
        }
    }
}

# A flop that serves the chain alone, with its reset, data and scan enable
# tied high, so that it shifts in every mode
proc scan_only_flop {block name clock point} {
    set db [ord::get_db]
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    foreach pin_name {RESET_B D SCE} {
        [$flop findITerm $pin_name] connect $high
    }
    [$flop findITerm CLK] connect $clock
    place_at $flop $point
    place_at $tie $point
    return $flop
}

# A port buffer's far pin, and the wire from the port to it, which the
# chain's hop beyond the buffer must allow for
proc port_reach {block port_name} {
    set port [$block findBTerm $port_name]
    set index [string range $port_name [string first \[ $port_name] end]
    set kind [expr {[string match scan_in* $port_name] ? "scan_in" : "scan_out"}]
    set buffer [$block findInst ${kind}_[string trim $index {[]}]_buffer]
    if {$buffer eq "NULL"} {
        error "no buffer on $port_name: scan_port_cells must run before global placement"
    }
    set far [expr {$kind eq "scan_in" ? "X" : "A"}]
    set near [expr {$kind eq "scan_in" ? "A" : "X"}]
    set wire [distance [centre [lindex [$port getBPins] 0]] [centre [$buffer findITerm $near]]]
    return [list $buffer [$buffer findITerm $far] $wire]
}

# Drive a net that already exists from an output pin, dropping the net the
# pin had if nothing else is on it
proc drive_net {inst pin_name net} {
    set pin [$inst findITerm $pin_name]
    set old [$pin getNet]
    if {$old ne "NULL"} {
        $pin disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $pin connect $net
}

# Lockup latch open while its clock is low, which holds a bit for half a
# cycle so that the next element can't see it too early. Latches in a row
# pass a bit in the same low phase, so they serve as stepping stones on a
# long hop without adding a shift cycle.
proc lockup_latch {block name data_net clock_net point} {
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect [shared_tie $block $name $point]
    place_at $latch $point
    return $latch
}

# A tie-high net for a latch's reset. Latches of different chains often
# stand side by side, in the spine above all, so up to four within 20 um
# share one tie cell to save room.
proc shared_tie {block name point} {
    if {![info exists ::scan_ties]} {
        set ::scan_ties {}
    }
    set index 0
    foreach entry $::scan_ties {
        lassign $entry net at uses
        if {$uses < 4 && [distance $at $point] <= 20.0} {
            lset ::scan_ties $index 2 [expr {$uses + 1}]
            return $net
        }
        incr index
    }
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set net [odb::dbNet_create $block ${name}_reset_n]
    [$tie findITerm L_HI] connect $net
    place_at $tie $point
    lappend ::scan_ties [list $net $point 1]
    return $net
}

# Walking a chain
# A walk is the open net at the chain's head, the point it leaves from, the
# names of the elements joined so far (for the report), and any wire that the
# next hop carries besides its own, such as the one from a port to its buffer.
proc walk_start {net point {wire 0.0}} {
    return [list $net $point {} $wire]
}

# Stepping latches on the way to a point, evenly spaced so that no hop is
# longer than the planned one
proc walk_toward {block walk_name point clock} {
    upvar $walk_name walk
    lassign $walk net from names wire
    if {$wire eq ""} {
        set wire 0.0
    }
    set steps [expr {int(ceil([distance $from $point] / ($::scan_hop - $wire))) - 1}]
    lassign $from x0 y0
    lassign $point x1 y1
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set at [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        set latch [lockup_latch $block scan_lockup_step[incr ::scan_steps] $net $clock $at]
        set net [output_net $latch Q]
        lappend names [$latch getName]
    }
    set walk [list $net $from $names]
}

proc walk_flop {block walk_name inst clock} {
    upvar $walk_name walk
    walk_toward $block walk [centre $inst] $clock
    lassign $walk net from names
    [$inst findITerm SCD] connect $net
    set walk [list [output_net $inst Q] [centre $inst] [concat $names [list [$inst getName]]]]
}

# A named lockup latch at a point, with stepping latches before it if needed
proc walk_latch {block walk_name name point clock} {
    upvar $walk_name walk
    walk_toward $block walk $point $clock
    lassign $walk net from names
    set latch [lockup_latch $block $name $net $clock $point]
    set walk [list [output_net $latch Q] $point [concat $names [list $name]]]
}

# A partition's segment, from its scan input to its scan output
proc walk_partition {block walk_name partition index clock} {
    upvar $walk_name walk
    set pin [$partition findITerm "scan_in\[$index\]"]
    walk_toward $block walk [centre $pin] $clock
    lassign $walk net from names
    feed_partition $block $partition "scan_in\[$index\]" $net
    set output [$partition findITerm "scan_out\[$index\]"]
    set walk [list [output_net $partition "scan_out\[$index\]"] [centre $output] \
        [concat $names [list "[$partition getName] segment $index"]]]
}

# Ordering
# A path through flops from a start point to an end point, improved by
# 2-opt moves within a window from a first order that the caller gives. Hops
# over the planned length cost extra, since each one needs stepping latches.
# The last hop is allowed a longer reach when a latch will stand in it.
proc hop_cost {length reach} {
    expr {$length + 4.0 * max(0.0, $length - $reach)}
}

proc order_path {start flops end {end_reach 0}} {
    if {$end_reach == 0} {
        set end_reach $::scan_hop
    }
    set xs [list [lindex $start 0]]
    set ys [list [lindex $start 1]]
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    lappend xs [lindex $end 0]
    lappend ys [lindex $end 1]
    set order {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        lappend order $index
    }
    set last [expr {[llength $xs] - 1}]
    set window 60
    for {set pass 0} {$pass < 40} {incr pass} {
        set improved 0
        for {set i 0} {$i < $last - 2} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set bx [lindex $xs [expr {$i + 1}]]
            set by [lindex $ys [expr {$i + 1}]]
            set ab [hop_cost [expr {abs($ax - $bx) + abs($ay - $by)}] $::scan_hop]
            set stop [expr {min($last - 1, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs [expr {$j + 1}]]
                set dy [lindex $ys [expr {$j + 1}]]
                set reach [expr {$j + 1 == $last ? $end_reach : $::scan_hop}]
                set before [expr {$ab + [hop_cost [expr {abs($cx - $dx) + abs($cy - $dy)}] $reach]}]
                set after [expr {[hop_cost [expr {abs($ax - $cx) + abs($ay - $cy)}] $::scan_hop]
                    + [hop_cost [expr {abs($bx - $dx) + abs($by - $dy)}] $reach]}]
                if {$after < $before - 1e-6} {
                    set from [expr {$i + 1}]
                    set xs [lreplace $xs $from $j {*}[lreverse [lrange $xs $from $j]]]
                    set ys [lreplace $ys $from $j {*}[lreverse [lrange $ys $from $j]]]
                    set order [lreplace $order $i [expr {$j - 1}] {*}[lreverse [lrange $order $i [expr {$j - 1}]]]]
                    set bx $cx
                    set by $cy
                    set ab [hop_cost [expr {abs($ax - $bx) + abs($ay - $by)}] $::scan_hop]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return [lmap index $order {lindex $flops $index}]
}

# A first order for a wedge: out through one half by distance from the
# origin, back through the other
proc out_and_back {wedge} {
    set middle [expr {[llength $wedge] / 2}]
    set outward [lsort -real -index 4 [lrange $wedge 0 [expr {$middle - 1}]]]
    set inward [lsort -real -decreasing -index 4 [lrange $wedge $middle end]]
    return [concat $outward $inward]
}

# Flops with their angle and distance seen from an origin. Angles run from
# the cut direction round, so that a wedge never straddles the cut.
proc polar {flops origin cut} {
    lassign $origin ox oy
    set pi [expr {acos(-1)}]
    set result {}
    foreach flop $flops {
        lassign $flop inst x y
        set angle [expr {atan2($y - $oy, $x - $ox) - $cut}]
        while {$angle < 0} {
            set angle [expr {$angle + 2 * $pi}]
        }
        while {$angle >= 2 * $pi} {
            set angle [expr {$angle - 2 * $pi}]
        }
        lappend result [list $inst $x $y $angle [expr {hypot($x - $ox, $y - $oy)}]]
    }
    return $result
}

# Segments of a partition
# Every segment starts and ends at the port corner. The flops nearest the
# scan inputs start the segments, one each. The rest are cut into wedges of
# equal count seen from an origin just above the macros at the port edge, so
# that no wedge begins behind a macro row, and each wedge is walked out and
# back. The lockup latch stands between the last flop and the scan output,
# and any hop still over the planned length gets stepping latches.
proc stitch_segments {block count corner_x corner_y report} {
    set flops [open_scan_flops $block]
    set total [llength $flops]
    if {$total < 4 * $count} {
        error "only $total scan flops for $count segments"
    }
    set clock [[$block findBTerm clk] getNet]
    set ::scan_steps 0

    # Origin above the macros along the port edge
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set edge $corner_y
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {abs([$box yMin] / $dbu - $corner_y) < 5.0 || abs([$box yMax] / $dbu - $corner_y) < 5.0} {
            if {$corner_y < [$box yMax] / $dbu} {
                set edge [expr {max($edge, [$box yMax] / $dbu + 10.0)}]
            } else {
                set edge [expr {min($edge, [$box yMin] / $dbu - 10.0)}]
            }
        }
    }
    set inputs {}
    set outputs {}
    for {set segment 0} {$segment < $count} {incr segment} {
        lappend inputs [centre [lindex [[$block findBTerm "scan_in\[$segment\]"] getBPins] 0]]
        lappend outputs [centre [lindex [[$block findBTerm "scan_out\[$segment\]"] getBPins] 0]]
    }
    set pin_x [expr {([lindex $inputs 0 0] + [lindex $outputs end 0]) / 2}]
    set origin [list [expr {$pin_x + ($corner_x > $pin_x ? -20.0 : 20.0)}] $edge]

    # Starts, then wedges
    # The cut points from the origin towards the corner's free side, where
    # there are no flops beyond the origin.
    set cut [expr {atan2(($corner_y < $edge ? -1.0 : 1.0), ($corner_x > $pin_x ? 1.0 : -1.0))}]
    set flops [polar $flops $origin $cut]
    set nearest {}
    foreach flop $flops {
        lappend nearest [list {*}$flop [distance [lrange $flop 1 2] [lindex $inputs 0]]]
    }
    set nearest [lsort -real -index 5 $nearest]
    set starts [lsort -real -index 3 [lrange $nearest 0 [expr {$count - 1}]]]
    set rest [lsort -real -index 3 [lrange $nearest $count end]]

    set file [open $report w]
    set first 0
    for {set segment 0} {$segment < $count} {incr segment} {
        set last [expr {($segment + 1) * [llength $rest] / $count}]
        set wedge [out_and_back [lrange $rest $first [expr {$last - 1}]]]
        set first $last
        set start [lindex $starts $segment]
        set order [order_path [lrange $start 1 2] $wedge [lindex $outputs $segment] [expr {2 * $::scan_hop}]]
        set order [concat [list $start] $order]

        lassign [port_reach $block "scan_in\[$segment\]"] buffer pin wire
        set walk [walk_start [$pin getNet] [centre $pin] $wire]
        foreach flop $order {
            walk_flop $block walk [lindex $flop 0] $clock
        }

        # The lockup latch, within reach of the output buffer
        lassign [port_reach $block "scan_out\[$segment\]"] buffer pin wire
        lassign $walk net from
        set to [centre $pin]
        set limit [expr {$::scan_hop - $wire}]
        set reach [distance $from $to]
        if {$reach <= $limit} {
            set at $from
        } elseif {$reach <= $::scan_hop + $limit} {
            set slack [expr {$::scan_hop + $limit - $reach}]
            set at [between $from $to [expr {($::scan_hop - $slack / 2) / $reach}]]
        } else {
            set at [between $from $to [expr {1.0 - 0.9 * $limit / $reach}]]
        }
        walk_latch $block walk scan_lockup_$segment $at $clock
        drive_net [$block findInst scan_lockup_$segment] Q [$pin getNet]
        lassign $walk net from names

        puts $file "segment $segment length [llength $names]"
        foreach name $names {
            puts $file "  $name"
        }
    }
    close $file
    puts "scan: $total flops in $count segments of [expr {$total / $count}] to [expr {($total + $count - 1) / $count}], each with a lockup latch, and $::scan_steps stepping latches"
}

# The port that clocks a flop, and the number of inversions on the way
# back to it through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions $net]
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
    return [list "" $inversions NULL]
}

# A tie cell beside a flop, holding one of its pins low. The cell and its
# net take different names, so that a netlist written from the database is
# legal Verilog.
proc tie_low {block inst pin_name} {
    set db [ord::get_db]
    set name scan_hold_[$inst getId]_$pin_name
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie]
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

# The nearest flop to a point, taken out of the pool
proc take_nearest {pool_name point} {
    upvar $pool_name pool
    set best -1
    set best_distance 1e12
    set index 0
    foreach flop $pool {
        set length [distance [lrange $flop 1 2] $point]
        if {$length < $best_distance} {
            set best $index
            set best_distance $length
        }
        incr index
    }
    set flop [lindex $pool $best]
    set pool [lreplace $pool $best $best]
    return $flop
}

# Band lanes
# The band is long and thin, so wedges seen from its centre would be long
# slivers that meet the retimer macros. Instead each side of the centre is cut
# into lanes along its length, and a chain runs out along the lower half of
# its lane and back along the upper half. A flop's height in its lane is taken
# within the free height of the band at its x, so that lanes bend under the
# macros rather than end at them.
proc band_lanes {block band centre_x band_bottom band_top} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set blocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set bottom [expr {[$box yMin] / $dbu}]
        set top [expr {[$box yMax] / $dbu}]
        if {$bottom < $band_top && $top > $band_bottom} {
            lappend blocks [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] $bottom $top]
        }
    }
    set west {}
    set east {}
    foreach flop $band {
        lassign $flop inst x y
        set low $band_bottom
        set high $band_top
        foreach box $blocks {
            lassign $box left right bottom top
            if {$x < $left || $x > $right} continue
            if {$bottom - $band_bottom > $band_top - $top} {
                set high [expr {min($high, $bottom)}]
            } else {
                set low [expr {max($low, $top)}]
            }
        }
        set height [expr {min(1.0, max(0.0, ($y - $low) / max(1.0, $high - $low)))}]
        if {$x < $centre_x} {
            lappend west [list $inst $x $y $height [expr {abs($x - $centre_x)}]]
        } else {
            lappend east [list $inst $x $y $height [expr {abs($x - $centre_x)}]]
        }
    }
    return [concat [lsort -real -decreasing -index 3 $west] [lsort -real -index 3 $east]]
}

# A first order through a chain's share of the lanes, out and back on each side
proc lane_order {share centre_x} {
    set west {}
    set east {}
    foreach flop $share {
        if {[lindex $flop 1] < $centre_x} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    set order {}
    foreach side [list $west $east] {
        set side [lsort -real -index 3 $side]
        set middle [expr {[llength $side] / 2}]
        lappend order {*}[lsort -real -index 4 [lrange $side 0 [expr {$middle - 1}]]]
        lappend order {*}[lsort -real -decreasing -index 4 [lrange $side $middle end]]
    }
    return $order
}

# TCK sections
# The TCK flops are grouped by distance, and each group joins chain 15 where
# it costs the least wire, between a lockup latch on clk and one on tck. A
# section stands in a flop list as one item.
proc tck_groups {flops} {
    set groups {}
    set left $flops
    while {[llength $left] > 0} {
        set group [list [lindex $left 0]]
        set left [lrange $left 1 end]
        set grown 1
        while {$grown} {
            set grown 0
            set keep {}
            foreach flop $left {
                set near 0
                foreach member $group {
                    if {[distance [lrange $flop 1 2] [lrange $member 1 2]] <= $::scan_hop} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    lappend group $flop
                    set grown 1
                } else {
                    lappend keep $flop
                }
            }
            set left $keep
        }
        lappend groups $group
    }
    return $groups
}

proc item_end {item} {
    if {[lindex $item 0] eq "tck"} {
        return [lrange [lindex $item 1 end] 1 2]
    }
    return [lrange $item 1 2]
}

# The cheapest place for a group in one of several flop lists, each with
# the points before and after it. Returns the list's number and position.
proc cheapest_insertion {lists group} {
    set best {}
    set best_cost 1e12
    set number 0
    foreach entry $lists {
        lassign $entry before items after
        set points [concat [list $before] [lmap item $items {item_end $item}] [list $after]]
        for {set index 0} {$index < [llength $points] - 1} {incr index} {
            set from [lindex $points $index]
            set to [lindex $points [expr {$index + 1}]]
            set reach_in 1e12
            set reach_out 1e12
            foreach flop $group {
                set reach_in [expr {min($reach_in, [distance $from [lrange $flop 1 2]])}]
                set reach_out [expr {min($reach_out, [distance $to [lrange $flop 1 2]])}]
            }
            set cost [expr {$reach_in + $reach_out - [distance $from $to]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $number $index $from $to]
            }
        }
        incr number
    }
    return $best
}

proc walk_items {block walk_name items clock tck_clock} {
    upvar $walk_name walk
    foreach item $items {
        if {[lindex $item 0] ne "tck"} {
            walk_flop $block walk [lindex $item 0] $clock
            continue
        }
        set flops [lindex $item 1]
        incr ::scan_sections
        walk_latch $block walk scan_lockup_tck_enter_$::scan_sections [lrange [lindex $flops 0] 1 2] $clock
        foreach flop $flops {
            walk_flop $block walk [lindex $flop 0] $tck_clock
        }
        walk_latch $block walk scan_lockup_tck_leave_$::scan_sections [lindex $walk 1] $tck_clock
    }
}

# Top chains
# Chain k climbs the spine from scan_in[k] through a share of the spine's
# flops to a lockup latch beside the south-west partition's scan inputs,
# passes segment k of the south-west, north-west, north-east and south-east
# partitions, runs out and back along a lane of the band, and comes down the
# spine to a scan-only flop beside scan_out[k]. The tail is a flop of its own
# because the flops nearest the scan outputs are the TAP's. Each band
# crossing between the rows holds a top flop near a third of the way and a
# lockup latch at two thirds. The band's lanes are sized so that whole
# chains, segments included, differ by at most a flop or two. Chain 15 takes
# the TCK data registers between lockup latches. Stepping latches fill any
# hop still over the planned length.
proc stitch_top {block report} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set count 16
    set ::scan_steps 0
    set ::scan_sections 0
    set south_west [$block findInst u_carrier2]
    set north_west [$block findInst u_carrier0]
    set north_east [$block findInst u_carrier1]
    set south_east [$block findInst u_carrier3]
    set spine_west [expr {[[$south_west getBBox] xMax] / $dbu}]
    set spine_east [expr {[[$south_east getBBox] xMin] / $dbu}]
    set band_bottom [expr {[[$south_west getBBox] yMax] / $dbu}]
    set band_top [expr {[[$north_west getBBox] yMin] / $dbu}]
    set centre_x [expr {($spine_west + $spine_east) / 2}]
    set clock [[$block findBTerm clk] getNet]

    # Flops by clock
    # The TAP controller and instruction register keep the TAP's state
    # through shift, and falling-edge flops would add half cycles, so both
    # stay off the chains with their scan pins tied low.
    set pool {}
    set tck_flops {}
    set tck_clock NULL
    set held 0
    foreach flop [open_scan_flops $block] {
        set inst [lindex $flop 0]
        lassign [clock_source $inst] port inversions net
        if {$port eq "clk" && $inversions % 2 == 0} {
            lappend pool $flop
        } elseif {$port eq "tck" && $inversions % 2 == 0
                  && ![string match u_tap.state* [$inst getName]]
                  && ![string match u_tap.instruction* [$inst getName]]} {
            lappend tck_flops $flop
            set tck_clock $net
        } else {
            tie_low $block $inst SCE
            tie_low $block $inst SCD
            incr held
        }
    }

    # Crossing flops
    set crossings {}
    for {set k 0} {$k < $count} {incr k} {
        set marks {}
        foreach {from to} [list $south_west $north_west $north_east $south_east] {
            set leave [centre [$from findITerm "scan_out\[$k\]"]]
            set enter [centre [$to findITerm "scan_in\[$k\]"]]
            lappend marks [take_nearest pool [between $leave $enter [expr {1.0 / 3}]]] \
                [between $leave $enter [expr {2.0 / 3}]]
        }
        lappend crossings $marks
    }

    # Spine, dealt in turn to the climbs and descents
    set spine {}
    set band {}
    foreach flop $pool {
        lassign $flop inst x y
        if {$x >= $spine_west && $x <= $spine_east && $y < $band_bottom} {
            lappend spine $flop
        } else {
            lappend band $flop
        }
    }
    set climbs [lrepeat [expr {2 * $count}] {}]
    set index 0
    foreach flop [lsort -real -index 2 $spine] {
        set slot [expr {$index % (2 * $count)}]
        lset climbs $slot [concat [lindex $climbs $slot] [list $flop]]
        incr index
    }

    # Band shares
    # Each chain's top part takes its climb, descent, two crossing flops and
    # tail, and chain 15 the TCK flops as well. The band makes up the rest.
    set fixed {}
    for {set k 0} {$k < $count} {incr k} {
        set own [expr {[llength [lindex $climbs $k]] + [llength [lindex $climbs [expr {$count + $k}]]] + 3}]
        if {$k == $count - 1} {
            incr own [llength $tck_flops]
        }
        lappend fixed $own
    }
    set sum [expr {[llength $band] + [tcl::mathop::+ {*}$fixed]}]
    set shares {}
    set given 0
    for {set k 0} {$k < $count} {incr k} {
        set share [expr {($k + 1) * $sum / $count - $k * $sum / $count - [lindex $fixed $k]}]
        if {$share < 0} {
            error "chain $k has $share band flops"
        }
        lappend shares $share
        incr given $share
    }
    if {$given != [llength $band]} {
        error "band shares $given against [llength $band] flops"
    }
    set band [band_lanes $block $band $centre_x $band_bottom $band_top]

    # Stitch
    set file [open $report w]
    set first 0
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $crossings $k] west_flop west_latch_at east_flop east_latch_at
        set input [centre [lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0]]
        set output [centre [lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0]]
        lassign [centre [$south_west findITerm "scan_in\[$k\]"]] x y
        set climb_latch_at [list $x [expr {$band_bottom + 3.0}]]
        set up [lindex $climbs $k]
        set down [lsort -real -decreasing -index 2 [lindex $climbs [expr {$count + $k}]]]
        set share [lindex $shares $k]
        set lane [lane_order [lrange $band $first [expr {$first + $share - 1}]] $centre_x]
        incr first $share
        set leave [centre [$south_east findITerm "scan_out\[$k\]"]]
        set head [expr {[llength $down] > 0 ? [lrange [lindex $down 0] 1 2] : $output}]
        set lane [order_path $leave $lane $head]

        # Chain 15 takes the TCK groups
        if {$k == $count - 1} {
            foreach group [tck_groups $tck_flops] {
                set lists [list [list $input $up $climb_latch_at] [list $leave [concat $lane $down] $output]]
                lassign [cheapest_insertion $lists $group] number index from to
                set group [order_path $from $group $to]
                if {$number == 0} {
                    set up [linsert $up $index [list tck $group]]
                } elseif {$index <= [llength $lane]} {
                    set lane [linsert $lane $index [list tck $group]]
                } else {
                    set down [linsert $down [expr {$index - [llength $lane]}] [list tck $group]]
                }
            }
        }

        set tail [$block findInst scan_tail_$k]
        if {$tail eq "NULL"} {
            error "no scan_tail_$k: scan_port_cells must run before global placement"
        }

        lassign [port_reach $block "scan_in\[$k\]"] buffer pin wire
        set walk [walk_start [$pin getNet] [centre $pin] $wire]
        walk_items $block walk $up $clock $tck_clock
        walk_latch $block walk scan_lockup_${k}_climb $climb_latch_at $clock
        walk_partition $block walk $south_west $k $clock
        walk_flop $block walk [lindex $west_flop 0] $clock
        walk_latch $block walk scan_lockup_${k}_west $west_latch_at $clock
        walk_partition $block walk $north_west $k $clock
        walk_partition $block walk $north_east $k $clock
        walk_flop $block walk [lindex $east_flop 0] $clock
        walk_latch $block walk scan_lockup_${k}_east $east_latch_at $clock
        walk_partition $block walk $south_east $k $clock
        walk_items $block walk [concat $lane $down] $clock $tck_clock
        walk_flop $block walk $tail $clock

        lassign $walk net from names
        set elements [llength [lsearch -all -not $names "* segment *"]]
        lappend lengths $elements
        puts $file "chain $k top elements $elements"
        foreach name $names {
            puts $file "  $name"
        }
    }
    close $file
    puts "scan: 16 top chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] top elements with $::scan_steps stepping latches, [llength $tck_flops] TCK flops in $::scan_sections sections on chain 15, $held flops held off the chains"
}

# Hops after legalization
# Legalization moves cells by up to a few tens of microns, so a hop planned
# under the limit can end over it. Each such hop gets a stepping latch on its
# last stretch, on the clock of the element before it, and the report lists
# the latch before the element that it feeds.
proc hop_back {sink} {
    set net [$sink getNet]
    set point [centre $sink]
    set length 0.0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set origin [centre [lindex [$bterm getBPins] 0]]
                return [list [expr {$length + [distance $origin $point]}] $origin $point "" $sink]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} break
        set origin [centre $driver]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
            return [list [expr {$length + [distance $origin $point]}] $origin $point $inst $sink]
        }
        set length [expr {$length + [distance $origin $point]}]
        set sink [$inst findITerm A]
        set point [centre $sink]
        set net [$sink getNet]
    }
    return {}
}

proc repair_scan_hops {block report} {
    set limit $::scan_hop_repair
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend sinks [$inst findITerm SCD]
        } elseif {[string match scan_lockup* [$inst getName]] && [string match sg13g2_dllrq* [$master getName]]} {
            lappend sinks [$inst findITerm D]
        } elseif {[$master isBlock]} {
            foreach pin [$inst getITerms] {
                if {[string match scan_in* [[$pin getMTerm] getName]]} {
                    lappend sinks $pin
                }
            }
        }
    }
    set fixes {}
    foreach sink $sinks {
        set hop [hop_back $sink]
        if {$hop eq ""} continue
        lassign $hop length origin point source
        if {$length <= $limit || ($source ne "" && [[$source getMaster] getName] in {sg13g2_tielo sg13g2_tiehi})} continue

        # The last stretch runs from the driver, or from the last buffer
        # before the element, to the element's pin
        set net [$sink getNet]
        set from $origin
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set from [centre $pin]
            }
        }
        set clock NULL
        foreach inst [list $source [$sink getInst]] {
            if {$inst eq "" || [[$inst getMaster] isBlock]} continue
            foreach pin_name {CLK GATE_N} {
                if {$clock eq "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set clock [[$inst findITerm $pin_name] getNet]
                }
            }
        }
        set name scan_lockup_fix[incr ::scan_fixes]
        set latch [lockup_latch $block $name $net $clock [between $from [centre $sink] 0.5]]
        $sink disconnect
        $sink connect [output_net $latch Q]
        set element [$sink getInst]
        if {[[$element getMaster] isBlock]} {
            regexp {\[(\d+)\]} [[$sink getMTerm] getName] -> index
            lappend fixes "[$element getName] segment $index" $name
        } else {
            lappend fixes [$element getName] $name
        }
    }

    # Report
    set file [open $report]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    foreach {element name} $fixes {
        set at [lsearch -exact $lines "  $element"]
        if {$at < 0} {
            error "scan report has no $element"
        }
        set lines [linsert $lines $at "  $name"]
        for {set header $at} {![regexp {^(segment|chain) } [lindex $lines $header]]} {incr header -1} {}
        regexp {^(.*) (\d+)$} [lindex $lines $header] -> text number
        lset lines $header "$text [expr {$number + 1}]"
    }
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
    puts "scan: [expr {[llength $fixes] / 2}] hops over $limit um after legalization, each given a stepping latch"
}
