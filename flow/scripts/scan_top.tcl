# Top scan chains: legs between the partitions, lanes along the band's arms, and the TCK section

# Longest run of stepping latches before a chain's tail
# The run and the tail's setup share the low half of the core clock, 4.24 ns;
# at about 0.5 ns a latch five leave over 1 ns for the latches that hop
# repair adds after legalization.
set ::scan_tail_run 5

# Lens groups
# The flops of one leg are shared out among the chains by the ellipse through
# the leg's two ends that each flop lies on. A flop's height is its offset
# from the line between the ends, divided by the ellipse's relative height at
# its place along the line. Equal counts of height give each chain a thin
# crescent from one end to the other, which it walks in order along the line.
proc lens_place {flop from to} {
    lassign $from ax ay
    lassign $to bx by
    lassign [lrange $flop 1 2] x y
    set half [expr {max(1.0, hypot($bx - $ax, $by - $ay) / 2.0)}]
    set ux [expr {($bx - $ax) / (2.0 * $half)}]
    set uy [expr {($by - $ay) / (2.0 * $half)}]
    set dx [expr {$x - ($ax + $bx) / 2.0}]
    set dy [expr {$y - ($ay + $by) / 2.0}]
    set along [expr {($dx * $ux + $dy * $uy) / $half}]
    set across [expr {$dy * $ux - $dx * $uy}]
    set clipped [expr {max(-0.95, min(0.95, $along))}]
    return [list [expr {$across / sqrt(1.0 - $clipped * $clipped)}] $along]
}

proc lens_groups {flops from to sizes} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list $flop {*}[lens_place $flop $from $to]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set groups {}
    set first 0
    foreach size $sizes {
        set group [lrange $keyed $first [expr {$first + $size - 1}]]
        incr first $size
        lappend groups [lmap entry [lsort -real -index 2 $group] {lindex $entry 0}]
    }
    return $groups
}

# Arm lanes
# The band's arms are long and thin, so their flops are shared out by height
# instead: each chain takes a lane along the arm and runs out along its lower
# half and back along its upper half.
proc lane_groups {flops anchor_x bottom top sizes} {
    set keyed {}
    foreach flop $flops {
        lassign [lrange $flop 1 2] x y
        lappend keyed [list $flop [expr {($y - $bottom) / ($top - $bottom)}] [expr {abs($x - $anchor_x)}]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set groups {}
    set first 0
    foreach size $sizes {
        set group [lrange $keyed $first [expr {$first + $size - 1}]]
        incr first $size
        set middle [expr {$size / 2}]
        set out [lsort -real -index 2 [lrange $group 0 [expr {$middle - 1}]]]
        set back [lsort -real -decreasing -index 2 [lrange $group $middle end]]
        lappend groups [lmap entry [concat $out $back] {lindex $entry 0}]
    }
    return $groups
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

# A leg ends at a lockup latch 15 um out from the next partition's scan
# input, clear of the keep-out in front of its pins
proc entry_latch {partition pin_name centre_x} {
    lassign [centre [$partition findITerm $pin_name]] x y
    return [list [expr {$x + ($x < $centre_x ? 15.0 : -15.0)}] $y]
}

# Top chains
# Chain k climbs the spine from scan_in[k] to the south-west partition, passes
# segment k of the south-west, north-west, north-east and south-east
# partitions, and comes down the spine to a scan-only flop beside
# scan_out[k]. The tail is a flop of its own because the flops nearest the
# scan outputs are the TAP's. Each of the five legs between those ends takes
# a share of the top's flops: the climb the west half of the spine south of
# the band, the crossing from south-west to north-west the band's west arm,
# the crossing from north-west to north-east the spine from the band north,
# the crossing from north-east to south-east the band's east arm, and the
# descent the east half of the spine south of the band. The arms are walked
# in lanes and the rest in lens groups. A lockup latch stands
# before every partition entry. Shares are set so that whole chains,
# segments included, differ by at most a flop, and chain 15 takes the TCK
# data registers between lockup latches. Stepping latches fill any hop still
# over the planned length.
proc stitch_top {block report} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set count 16
    set ::scan_steps 0
    set ::scan_sections 0
    set ::scan_step_flops 0
    scan_obstacles $block
    set south_west [$block findInst u_carrier2]
    set north_west [$block findInst u_carrier0]
    set north_east [$block findInst u_carrier1]
    set south_east [$block findInst u_carrier3]
    set spine_west [expr {[[$south_west getBBox] xMax] / $dbu}]
    set spine_east [expr {[[$south_east getBBox] xMin] / $dbu}]
    set band_bottom [expr {[[$south_west getBBox] yMax] / $dbu}]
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

    # Leg ends
    set legs {}
    for {set k 0} {$k < $count} {incr k} {
        set input [centre [lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0]]
        set tail [$block findInst scan_tail_$k]
        if {$tail eq "NULL"} {
            error "no scan_tail_$k: scan_port_cells must run before global placement"
        }
        set ends [list $input [entry_latch $south_west "scan_in\[$k\]" $centre_x]]
        foreach {from to} [list $south_west $north_west $north_west $north_east $north_east $south_east] {
            lappend ends [centre [$from findITerm "scan_out\[$k\]"]] [entry_latch $to "scan_in\[$k\]" $centre_x]
        }
        lappend ends [centre [$south_east findITerm "scan_out\[$k\]"]] [centre $tail]
        lappend legs $ends
    }

    # Flops by leg
    set by_leg [lrepeat 5 {}]
    foreach flop $pool {
        lassign $flop inst x y
        if {$x < $spine_west} {
            set leg 1
        } elseif {$x > $spine_east} {
            set leg 3
        } elseif {$y >= $band_bottom} {
            set leg 2
        } elseif {$x < $centre_x} {
            set leg 0
        } else {
            set leg 4
        }
        lset by_leg $leg [concat [lindex $by_leg $leg] [list $flop]]
    }

    # Shares
    # The band's arms are walked out and back in lanes. An arm of n flops
    # that reaches r um from its anchor fills n times the hop over 2r lanes
    # with a flop every hop, so it goes to that many chains, evenly spread
    # over the sixteen, or to as few as the balance allows. Every
    # leg but the largest is split evenly among its chains. The largest makes
    # each chain's total even, with chain 15 short by its TCK flops.
    set sizes [lmap flops $by_leg {llength $flops}]
    set largest [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
    set total [expr {[tcl::mathop::+ {*}$sizes] + [llength $tck_flops]}]
    set takers {}
    for {set leg 0} {$leg < 5} {incr leg} {
        set many $count
        if {$leg in {1 3} && $leg != $largest} {
            set anchor_x [lindex [lindex $legs 0] [expr {2 * $leg}] 0]
            set reach 1.0
            foreach flop [lindex $by_leg $leg] {
                set reach [expr {max($reach, abs([lindex $flop 1] - $anchor_x))}]
            }
            set served [expr {int([lindex $sizes $leg] * $::scan_hop / (2.0 * $reach))}]
            set fewest [expr {int(ceil(1.1 * [lindex $sizes $leg] * $count / double([lindex $sizes $largest])))}]
            set many [expr {max(1, $fewest, min($count, $served))}]
        }
        lappend takers $many
    }
    set shares [lrepeat 5 {}]
    for {set k 0} {$k < $count} {incr k} {
        set need [expr {($k + 1) * $total / $count - $k * $total / $count}]
        if {$k == $count - 1} {
            set need [expr {$need - [llength $tck_flops]}]
        }
        set others 0
        for {set leg 0} {$leg < 5} {incr leg} {
            if {$leg == $largest} continue
            set size [lindex $sizes $leg]
            set many [lindex $takers $leg]
            set share 0
            if {($k * $many) % $count < $many} {
                set rank [expr {$k * $many / $count}]
                set share [expr {($rank + 1) * $size / $many - $rank * $size / $many}]
            }
            lset shares $leg [concat [lindex $shares $leg] $share]
            incr others $share
        }
        if {$need < $others} {
            error "chain $k needs $need top flops, fewer than the $others of its smaller legs"
        }
        lset shares $largest [concat [lindex $shares $largest] [expr {$need - $others}]]
    }
    set band_top [expr {[[$north_west getBBox] yMin] / $dbu}]
    set groups {}
    for {set leg 0} {$leg < 5} {incr leg} {
        set ends [lindex $legs 0]
        if {$leg in {1 3}} {
            lappend groups [lane_groups [lindex $by_leg $leg] [lindex $ends [expr {2 * $leg}] 0] \
                $band_bottom $band_top [lindex $shares $leg]]
        } else {
            lappend groups [lens_groups [lindex $by_leg $leg] [lindex $ends [expr {2 * $leg}]] \
                [lindex $ends [expr {2 * $leg + 1}]] [lindex $shares $leg]]
        }
    }

    # Stitch
    set file [open $report w]
    set names_by_leg {climb west north east}
    for {set k 0} {$k < $count} {incr k} {
        set ends [lindex $legs $k]
        set items {}
        for {set leg 0} {$leg < 5} {incr leg} {
            lappend items [order_path [lindex $ends [expr {2 * $leg}]] [lindex $groups $leg $k] \
                [lindex $ends [expr {2 * $leg + 1}]]]
        }

        # Chain 15 takes the TCK groups
        if {$k == $count - 1} {
            foreach group [tck_groups $tck_flops] {
                set lists {}
                for {set leg 0} {$leg < 5} {incr leg} {
                    lappend lists [list [lindex $ends [expr {2 * $leg}]] [lindex $items $leg] \
                        [lindex $ends [expr {2 * $leg + 1}]]]
                }
                lassign [cheapest_insertion $lists $group] leg index from to
                set group [order_path $from $group $to]
                lset items $leg [linsert [lindex $items $leg] $index [list tck $group]]
            }
        }

        # Hold repair puts delay cells between scan_in and the first element,
        # and legalization spreads them round the port field (the first hop
        # was 222 um on a routed top). A stepping latch right behind the port
        # buffer keeps that detour out of the next hop.
        lassign [port_reach $block "scan_in\[$k\]"] buffer pin wire
        set walk [walk_start [$pin getNet] [centre $pin] $wire]
        walk_latch $block walk scan_lockup_${k}_port [centre $pin] $clock
        foreach leg {0 1 2 3} partition [list $south_west $north_west $north_east $south_east] {
            walk_items $block walk [lindex $items $leg] $clock $tck_clock
            walk_latch $block walk scan_lockup_${k}_[lindex $names_by_leg $leg] \
                [lindex $ends [expr {2 * $leg + 1}]] $clock
            walk_partition $block walk $partition $k $clock
        }
        walk_items $block walk [lindex $items 4] $clock $tck_clock

        # The stretch to the tail
        # The tail's scan enable is tied high, so it samples the stepping
        # latches before it in every mode, and all of them open in the same
        # low half of the clock: the run and the tail's setup share 4.24 ns
        # at the core period, about 0.5 ns a latch. On the top rebuilt at
        # commit 02bdd36 chain 0 came down 1,038 um from its last flop
        # through eight latches and missed by 0.208 ns in sign-off. A stretch
        # that would need more than scan_tail_run latches is cut by scan-only
        # flops, evenly spaced, each a bit of its chain, so that no run is
        # longer.
        set tail [$block findInst scan_tail_$k]
        set from [lindex $walk 1]
        set length [distance $from [centre $tail]]
        set pieces [expr {int(ceil($length / (($::scan_tail_run + 1) * $::scan_hop)))}]
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set flop [scan_only_flop $block scan_step_flop_${k}_$piece $clock \
                [between $from [centre $tail] [expr {double($piece) / $pieces}]]]
            walk_flop $block walk $flop $clock
            incr ::scan_step_flops
        }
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
    puts "scan: 16 top chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] top elements with $::scan_steps stepping latches and $::scan_step_flops scan-only flops before the tails, [llength $tck_flops] TCK flops in $::scan_sections sections on chain 15, $held flops held off the chains, legs of $sizes flops for $takers chains"
}
