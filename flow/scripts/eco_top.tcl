# ECO rounds on the top's routed database, timed with sign-off's corner scale

source flow/scripts/common.tcl
source flow/scripts/scan_hops.tcl

# Settings
# We keep them here, not in the level's config.mk, because every top stage
# reads that file. A port register more than port_clock_spread before the
# port registers' mean gets buffers in front of its clock pin. This set of
# registers read scan_tail_5 0.245 ns early on the routed top of commit
# 953a618's flow, where sign-off's port skew read 0.514 ns against 0.5 ns,
# so the spread is 0.2 ns here. Setup is repaired to 0.1 ns, because repair
# sees the nets of changed cells without their extracted wires, and in a
# first trial the rerouted paths came back up to 0.21 ns slower than it had
# estimated.
# A driver is sized for its extracted load with cap_margin to spare. The
# rebuilt top of commit 02bdd36 still missed by 0.060 ns after three rounds,
# so there are four.
# A register's clock pin slower than clock_slew_limit at the slow corner gets
# a clock buffer beside it. Sign-off's limit is 150 ps at the typical corner,
# and an edge is slower at the slow corner, so the same figure there holds
# the typical one with room.
# From the second round on, a flop whose D still misses setup while the
# paths from its Q have skew_room to spare gets up to three clock buffers
# beside its clock pin, until its clock comes the miss and skew_margin later
# (useful skew; the hold repair that follows takes up its D's short paths).
# The flops that the port clock span holds (the top's port registers and the
# top's flops on paths through the partitions' pins) get none. Where such a
# flop misses, the flop that launches a failing path into it, if the span
# does not hold it and its own D has skew_room to spare, takes its clock one
# tree level earlier instead: its clock pin moves to the input net of the
# buffer that drives it, at most launch_levels times over the rounds, while
# that net drives fewer than launch_fanout pins (the kit's default fanout
# limit of 8).
# The other flops that the span holds are balanced toward their mean, as the
# plan's clock target asks (0.30 ns across the span): one clocked more than
# span_spread before the mean gets up to three clock buffers, one clocked
# more than span_spread after it takes its clock one tree level earlier, as
# above, where that level reaches it no earlier than the mean less
# span_spread. A clock pin moves up a level only where the driver of that
# level stands within tap_distance microns of it. And where a held flop
# misses, the single buffers on its
# worst path come out (a trial on the top of commit 4fe0541's rounds took
# 14 of the 15 buffers off u_descrambler.chip_real[69]'s path, 45 cells from
# the PN state, and its slack from -0.319 to +0.390 ns on placement
# estimates for the merged nets), where the driver and every load of the
# merged net lie within unbuffer_extent microns (half perimeter). The
# clock tree's cells stay in place while the hop cells are legalized. These
# moves, like the launch flops'
# levels and the balancing, are made in the rounds before the last, which
# is left to repair.
set eco [dict create rounds 4 setup_margin 0.1 port_clock_spread 0.2 port_clock_buf sg13g2_buf_2 \
    cap_margin 1.15 slew_limit 1.5 slew_buf sg13g2_buf_4 clock_slew_limit 0.150 \
    skew_room 1.0 skew_margin 0.05 launch_levels 2 launch_fanout 8 span_spread 0.15 \
    tap_distance 100.0 unbuffer_extent 60.0]

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of changed nets
# Every net is timed on its extracted wires, read below. A net that repair
# changes loses them, and with no estimate to fall back on the resizer timed
# such nets with wire load models, that is with no wire at all (EST-0027 on
# the rebuilt top of commit 02bdd36). Estimating every net from placement
# first sets the fallback, and the extracted wires then replace the estimates.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $reports/7_eco_drc.rpt -verbose 1]

# Extraction
# It runs in a session of its own, because it rewrites the wires in a form
# the router can't read back (DRT-1010). Sign-off scales the capacitance by
# corner through the SPEF's unit (1.12 slow, 0.88 fast), and so do we.
set corner_scale {slow 1.12 fast 0.88}
proc extract_scaled {tag} {
    set copy $::reports/7_eco_$tag.odb
    write_db $copy
    set input $::env(INPUT)
    set ::env(INPUT) $copy
    set ::env(SPEF) $::reports/7_eco_$tag.spef
    exec openroad -exit -no_init -threads 1 flow/scripts/extract.tcl >@ stdout 2>@ stderr
    set ::env(INPUT) $input
    file delete $copy
    set file [open $::env(SPEF)]
    set text [read $file]
    close $file
    file delete $::env(SPEF)
    dict for {corner scale} $::corner_scale {
        set scaled $text
        if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
            error "no capacitance unit of 1 PF in the extracted SPEF"
        }
        set path $::reports/7_eco_${tag}_$corner.spef
        set file [open $path w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $path
    }

    # The slow corner again with the capacitance margin, for the drivers' sizes
    set scale [expr {[dict get $::corner_scale slow] * [dict get $::eco cap_margin]}]
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set file [open $::reports/7_eco_${tag}_margin.spef w]
    puts -nonewline $file $scaled
    close $file
}

# Drivers over their capacitance limit
# repair_design judges a net by its own estimate of the wire. On the rebuilt
# top of commit 02bdd36 it read four nets of about 880 um across the band
# (placement estimates 0.57 of the extracted capacitance) as within the limit,
# resized and buffered nothing, and their and2_1 and buf_1 drivers stayed at
# 302 to 326 fF against 300 fF in sign-off. Here the slow corner is read with
# the capacitance margin, and a driver over its limit takes the next drive
# strength of its cell until none is, then the plain slow corner is read again.
proc cap_violators {} {
    utl::redirectStringBegin
    report_check_types -max_capacitance -violators -no_line_splits -corner slow
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

# The next drive strength of a cell, or nothing
proc next_drive {master} {
    if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> family drive]} {
        return ""
    }
    set bigger {}
    foreach lib_cell [get_lib_cells */${family}_*] {
        set other [get_property $lib_cell name]
        if {[regexp "^${family}_(\\d+)\$" $other -> size] && $size > $drive} {
            lappend bigger [list $other $size]
        }
    }
    if {[llength $bigger] == 0} {
        return ""
    }
    return [lindex [lsort -integer -index 1 $bigger] 0 0]
}

# Slow edges
# The same repair left the MBIST collar's fail[0] at -0.060 ns in sign-off,
# through an o21ai_1 and a nand4_1 that drove 125 fF and 81 fF of band-wide
# wire with 1.89 ns and 1.69 ns edges, while setup repair had judged those
# nets on estimates. A net whose edge at the slow corner, read with the
# capacitance margin, is slower than slew_limit gets the next drive strength
# of its driver, or a buffer beside a driver that has none. Delay cells are
# slow by design and stay; so do partitions, macros and clock nets.
proc slow_drivers {} {
    set_max_transition [dict get $::eco slew_limit] [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -no_line_splits -corner slow
    set text [utl::redirectStringEnd]
    set_max_transition 100.0 [current_design]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue

        # A pin's own limit binds where it is tighter. The SRAM inputs' limit
        # of 0.595 ns is the SRAM step's, and on the rebuild of commit
        # 5ff637b this step sized two drivers of retimer address pins for it,
        # whose nets came back from the incremental route at 1.0 pF against
        # 0.11 pF (-7.4 ns), so only edges slower than slew_limit count here.
        if {[lindex $line 2] <= [dict get $::eco slew_limit]} continue
        set sta_pin [get_pins [lindex $line 0]]
        set pin [sta::sta_to_db_pin $sta_pin]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] eq "CLOCK"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![string match sg13g2_* $master] || [string match sg13g2_dlygate* $master]} continue
        set net [get_nets -of_objects $sta_pin]
        set cell ""
        foreach other [get_pins -of_objects $net -filter "direction == output"] {
            if {![get_property $other is_hierarchical]} {
                set cell [get_full_name [get_cells -of_objects $other]]
            }
        }
        if {$cell eq ""} continue
        dict set drivers $cell [list $driver [get_full_name $net]]
    }
    return $drivers
}

proc size_for_load {tag} {
    read_spef -corner slow $::reports/7_eco_${tag}_margin.spef
    set sized 0
    set left {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        set left {}
        foreach name [cap_violators] {
            set pin [get_pins $name]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set next [next_drive $master]
            if {$next eq ""} {
                lappend left "$name ($master)"
                continue
            }
            replace_cell [get_full_name $cell] $next
            puts "drive for load: [get_full_name $cell] $master to $next"
            incr sized
            incr changed
        }
        if {$changed == 0} break
    }
    puts "drive for load: $sized cells sized, [llength $left] drivers left over their limit with the margin: $left"

    set sized 0
    set buffered 0
    set buffer_cell [lindex [get_lib_cells */[dict get $::eco slew_buf]] 0]
    dict for {name entry} [slow_drivers] {
        lassign $entry driver net
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set next [next_drive $master]
        if {$next ne ""} {
            replace_cell $name $next
            puts "slow edge: $name $master to $next"
            incr sized
        } else {
            lassign [$driver getAvgXY] -> x y
            set buffer [eco_name slew]
            insert_buffer -buffer_cell $buffer_cell -net $net \
                -buffer_name $buffer -net_name ${buffer}_net \
                -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
            puts "slow edge: $name $master buffered by $buffer"
            incr buffered
        }
    }
    puts "slow edges: $sized drivers sized, $buffered buffered"
    read_spef -corner slow $::reports/7_eco_${tag}_slow.spef
}

# Violators at the slow corner
proc violators {check} {
    utl::redirectStringBegin
    report_check_types -$check -violators -no_line_splits -corner slow
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

# Port registers
# These are the flops on each data port's net of the core clock, through
# buffers, inverters and delay cells, on D, SCD or Q. The controls reach
# every flop's reset or scan enable and the TAP's flops run on tck, so both
# are left out.
proc single_input {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}
proc port_registers {} {
    set left_out {clk rst_n scan_en test_mode tck trst_n tms tdi tdo}
    set registers {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $left_out} continue
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[regexp {^sg13g2_s?df} [$master getName]]} {
                    if {[[$iterm getMTerm] getName] in {D SCD Q}} {
                        dict set registers [$inst getName] 1
                    }
                } elseif {[single_input $master]} {
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] || [$other isOutputSignal]} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    if {[dict size $registers] == 0} {
        error "no port register found"
    }
    return [dict keys $registers]
}

# Flops on paths through the partitions' pins
# The own clock check holds these with the port registers in the port clock
# span: the top's flops on the worst path into each data pin of a partition,
# and those that capture paths from its outputs (as the check takes one path
# to each endpoint). The clock and the static controls reach every register,
# and are left out, and so are the scan pins, whose paths the check's mode
# (func, scan_en at 0) does not time.
proc span_registers {} {
    set controls {clk rst_n scan_en test_mode}
    set inputs {}
    set outputs {}
    foreach cell [get_cells -filter "ref_name == $::env(PARTITION)"] {
        foreach pin [get_pins -of_objects $cell] {
            set pin_name [get_property $pin lib_pin_name]
            if {$pin_name in $controls || [string match scan_* $pin_name]
                || [llength [get_nets -quiet -of_objects $pin]] == 0} continue
            switch [get_property $pin direction] {
                input {lappend inputs $pin}
                output {lappend outputs $pin}
            }
        }
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "no partition pins found"
    }
    # Only flops are taken; the span's latches (stepping latches of the
    # chains) have no clock tree of their own to move
    set found {}
    foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {![$pin is_top_level_port]} {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
                dict set found [[sta::sta_to_db_inst $cell] getName] 1
            }
        }
    }
    foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
                dict set found [[sta::sta_to_db_inst $cell] getName] 1
            }
        }
    }
    return $found
}

proc clock_arrival {inst} {
    get_property [get_pins $inst/CLK] arrival_max_rise
}

# The signal nets on a cell's pins, by pin
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

# Distance from a clock net's driver to a clock pin, in microns
proc tap_distance {net pin} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1e9
    }
    lassign [$driver getAvgXY] -> x1 y1
    lassign [$pin getAvgXY] -> x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$::block getDbUnitsPerMicron])}
}

# Cells of the clock tree: any cell that drives a clock net
proc clock_cell {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Hop cells that this round changed
# A chain element or hop cell that this round resized or inserted, and that
# the hop alignment did not set on a site, is legalized like any changed
# cell: held in place, a resized flop overlapped a locked neighbour and
# legalization stopped (DPL-0033).
proc hop_changed_movable {before} {
    set freed 0
    foreach inst $::hop_fixed {
        if {$inst in $::hop_aligned} continue
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus PLACED
        incr freed
    }
    puts "scan hops: $freed changed hop cells and chain elements left to legalize"
}

# Cell and net names
set added 0
proc eco_name {kind} {
    global added
    incr added
    return eco_${kind}_$added
}

# Setup outside the scan controls
# The flow leaves scan_en and test_mode free, and their paths into the
# partitions' pins, which every sign-off mode holds constant, stay short by
# a few picoseconds. The rounds judge setup without them.
proc setup_slack {} {
    set worst 1e9
    set misses {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0] {
        if {[get_full_name [get_property $path startpoint]] in {scan_en test_mode}} continue
        set worst [expr {min($worst, [get_property $path slack])}]
        lappend misses [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    foreach miss [lrange [lsort -real -index 0 $misses] 0 7] {
        puts [format "setup miss %.3f ns: %s to %s" {*}$miss]
    }
    if {$worst == 1e9} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$worst < 0.0} {
            set worst 0.0
        }
    }
    return $worst
}

proc report_state {label} {
    puts "$label:"
    report_wns
    report_tns
    report_worst_slack -min
    foreach check {max_slew max_capacitance} {
        puts "$check violators at the slow corner: [llength [violators $check]]"
    }
}

# Nets sent round a partition
# After routing, the incremental global router reads the detailed wires
# against its own derated capacity. Where that overflows, beside the first
# retimer SRAM, it rips up every net across the overflowed cells, round
# after round, and reroutes them, so nets that no stage touched came out of
# the top's hold round sent round the south-east partition: 13 nets whose
# guides ran 400 um to 2.3 mm beyond their pins' box (none after the
# detailed route), among them net12795 (0.19 pF extracted after the detailed
# route, 1.11 pF after) and the clock net clknet_6_46_0_clk_regs (0.21 pF,
# 0.62 pF), which made the first round read port registers clocked 1.1 ns
# late and hold at -0.518 ns. Before the first round, every net whose
# guides' box runs more than 400 um (half-perimeter) beyond its pins' box
# loses its guides and wires and is routed again. The incremental global
# routes of this stage allow the router's overflow and leave it to the
# detailed route.
proc detoured_nets {block limit_um} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set guides [$net getGuides]
        if {[llength $guides] == 0} continue
        set gx0 1e15; set gy0 1e15; set gx1 -1e15; set gy1 -1e15
        foreach guide $guides {
            set box [$guide getBox]
            set gx0 [expr {min($gx0, [$box xMin])}]
            set gy0 [expr {min($gy0, [$box yMin])}]
            set gx1 [expr {max($gx1, [$box xMax])}]
            set gy1 [expr {max($gy1, [$box yMax])}]
        }
        set px0 1e15; set py0 1e15; set px1 -1e15; set py1 -1e15
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] ok x y
            if {!$ok} continue
            set px0 [expr {min($px0, $x)}]; set py0 [expr {min($py0, $y)}]
            set px1 [expr {max($px1, $x)}]; set py1 [expr {max($py1, $y)}]
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            set px0 [expr {min($px0, [$box xMin])}]; set py0 [expr {min($py0, [$box yMin])}]
            set px1 [expr {max($px1, [$box xMax])}]; set py1 [expr {max($py1, [$box yMax])}]
        }
        if {$px1 < $px0} continue
        set extra [expr {(($gx1 - $gx0) + ($gy1 - $gy0) - ($px1 - $px0) - ($py1 - $py0)) / double($dbu)}]
        if {$extra > $limit_um} {
            lappend found [list $net $extra]
        }
    }
    return $found
}
set detours [detoured_nets $block 400.0]
foreach item [lsort -real -decreasing -index 1 $detours] {
    lassign $item net extra
    puts "detour: [$net getName] routed [format %.0f $extra] um beyond its pins' box"
}
puts "detours: [llength $detours] nets routed more than 400 um beyond their pins' box"
if {[llength $detours]} {
    global_route -start_incremental
    foreach item $detours {
        set net [lindex $item 0]
        $net clearGuides
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        # A pin connected again makes the net dirty for the global router,
        # which routes it afresh since it has no guides to reload
        set pin [lindex [$net getITerms] 0]
        $pin disconnect
        $pin connect $net
    }
    global_route -end_incremental -allow_congestion
    file delete -force $reports/7_eco_drc.rpt
    detailed_route {*}$route_args
    set still [detoured_nets $block 400.0]
    puts "detours: [llength $still] nets still routed more than 400 um beyond their pins' box"
    # The pins connected again in the database leave the placement estimates
    # stale, and the first repair would stop with EST-0104
    estimate_parasitics -placement
}

set summary [open $reports/7_eco.txt w]
set rounds [dict get $eco rounds]
set tapped {}
for {set round 1} {$round <= $rounds + 1} {incr round} {
    # The last round's edits in the database leave the estimates stale
    if {$round > 1} {
        estimate_parasitics -placement
    }
    extract_scaled round$round
    report_state "round $round, extracted with sign-off's scale"
    set setup [setup_slack]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

    # SRAM input pins over their slew limit
    # The limit comes only from the SRAM's view, and repair_design, which
    # mends drivers, leaves these pins (A_DIN[16] of the first retimer SRAM
    # read 2.30 ns against 0.595 ns, its net run 2.1 mm round the macro).
    set sram_pins {}
    foreach name [violators max_slew] {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]] && [get_property $pin direction] eq "input"} {
            lappend sram_pins $name
        }
    }

    # Register clock pins with slow edges
    # On the top laid out from commit 8beb109's RTL, CTS left the level-6
    # buffer clkbuf_6_43_0_clk_regs 1.1 mm west of its sinks, and the clock
    # pins of u_retimer.read_data[109] and read_data[66] on its net read
    # 0.365 and 0.238 ns at the slow corner (296.62 ps at the typical corner in
    # sign-off, against 150 ps). The partitions' clock pins are block pins,
    # which their own views judge, and stay.
    set slow_clocks {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > [dict get $eco clock_slew_limit]} {
            lappend slow_clocks [get_full_name $pin]
            puts [format "clock pin %s: %.3f ns at the slow corner" [get_full_name $pin] $slew]
        }
    }

    # Flops that the port clock span holds
    set registers [port_registers]
    set span [span_registers]
    set held $span
    foreach inst $registers {
        dict set held $inst 1
        dict unset span $inst
    }

    # Flops that miss setup, with room behind them for rule (1) from the
    # second round on, or held by the span for rules (2) and (4) from the
    # first
    # (A path found by find_timing_paths lasts until the next search, so the
    # misses are read out before the paths behind them are searched.)
    set skewed {}
    set held_misses {}
    set missed {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0] {
        if {[get_full_name [get_property $path startpoint]] in {scan_en test_mode}} continue
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        if {![dict exists $missed $name]} {
            dict set missed $name [list [expr {-[get_property $path slack]}] $cell]
        }
    }
    dict for {name entry} $missed {
        lassign $entry miss cell
        if {[dict exists $held [[sta::sta_to_db_inst $cell] getName]]} {
            lappend held_misses [list $name $miss $cell]
            continue
        }
        if {$round == 1} continue
        set q [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
        set behind [find_timing_paths -from $q -path_delay max]
        if {[llength $behind] == 0} continue
        set room [get_property $behind slack]
        if {$room < [dict get $eco skew_room] + $miss} continue
        dict set skewed $name [list $miss $room $cell]
    }

    # Launch flops of the held flops' misses, one tree level earlier
    # (the paths to one flop are read out before the next search)
    set launches {}
    set unbuffer {}
    if {$round >= $rounds} {
        set held_misses {}
    }
    foreach entry $held_misses {
        lassign $entry name miss cell
        set d [get_pins -of_objects $cell -filter "lib_pin_name == D"]

        # The buffers on the worst path into it, by name, for rule (4)
        set worst [find_timing_paths -to $d -path_delay max]
        foreach point [get_property $worst points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set on [get_cells -quiet -of_objects $pin]
            if {$on eq "" || ![string match sg13g2_buf_* [get_property $on ref_name]]} continue
            dict set unbuffer [[sta::sta_to_db_inst $on] getName] $name
        }

        set starts {}
        foreach path [find_timing_paths -to $d -path_delay max -endpoint_path_count 16 -unique_paths_to_endpoint \
            -slack_max 0.0] {
            lappend starts [list [get_property $path startpoint] [expr {-[get_property $path slack]}]]
        }
        foreach start $starts {
            lassign $start pin need
            if {[$pin is_top_level_port]} continue
            set launch [get_cells -of_objects $pin]
            if {![regexp {^sg13g2_s?df} [get_property $launch ref_name]]} continue
            set db_inst [sta::sta_to_db_inst $launch]
            set launch_name [$db_inst getName]
            if {[dict exists $held $launch_name] || [dict exists $launches $launch_name]
                || [dict exists $skewed [get_full_name $launch]]} continue
            set levels [expr {[dict exists $tapped $launch_name] ? [dict get $tapped $launch_name] : 0}]
            if {$levels >= [dict get $eco launch_levels]} continue
            set clock_pin [$db_inst findITerm CLK]
            set driver [[$clock_pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set parent [[[$driver getInst] findITerm A] getNet]
            if {$parent eq "NULL" || [hop_other_loads $parent ""] >= [dict get $eco launch_fanout]
                || [tap_distance $parent $clock_pin] > [dict get $eco tap_distance]} continue
            set own_d [get_pins -of_objects $launch -filter "lib_pin_name == D"]
            set ahead [find_timing_paths -to $own_d -path_delay max]
            if {[llength $ahead] == 0} continue
            set room [get_property $ahead slack]
            if {$room < [dict get $eco skew_room] + $need} continue
            dict set launches $launch_name [list $clock_pin $parent $need $room $name]
        }
    }

    # Port registers clocked early
    set total 0.0
    foreach inst $registers {
        set total [expr {$total + [clock_arrival $inst]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set early {}
    set spread 0.0
    foreach inst $registers {
        set offset [expr {[clock_arrival $inst] - $mean}]
        set spread [expr {max($spread, abs($offset))}]
        if {$offset < -[dict get $::eco port_clock_spread]} {
            lappend early $inst
        }
    }
    set ordered [lsort -real -index 1 [lmap inst $registers {list $inst [clock_arrival $inst]}]]
    foreach entry [concat [lrange $ordered 0 4] [lrange $ordered end-4 end]] {
        puts [format "port register %s clocks at %.3f ns" {*}$entry]
    }

    # The span's other flops toward their mean
    set span_total 0.0
    dict for {inst -} $span {
        set span_total [expr {$span_total + [clock_arrival $inst]}]
    }
    set span_mean [expr {$span_total / max(1, [dict size $span])}]
    set span_low 1e9
    set span_high -1e9
    set span_early {}
    set span_late {}
    dict for {inst -} $span {
        set arrival [clock_arrival $inst]
        set span_low [expr {min($span_low, $arrival)}]
        set span_high [expr {max($span_high, $arrival)}]
        if {$round >= $rounds || [dict exists $launches $inst]} continue
        if {$arrival < $span_mean - [dict get $eco span_spread]} {
            lappend span_early $inst
        } elseif {$arrival > $span_mean + [dict get $eco span_spread]} {
            set levels [expr {[dict exists $tapped $inst] ? [dict get $tapped $inst] : 0}]
            if {$levels >= [dict get $eco launch_levels]} continue
            set clock_pin [[$block findInst $inst] findITerm CLK]
            set driver [[$clock_pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set parent [[[$driver getInst] findITerm A] getNet]
            if {$parent eq "NULL" || [hop_other_loads $parent ""] >= [dict get $eco launch_fanout]
                || [tap_distance $parent $clock_pin] > [dict get $eco tap_distance]} continue
            set reach [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
            if {$reach < $span_mean - [dict get $eco span_spread]} continue
            lappend span_late [list $inst $clock_pin $parent $arrival $reach]
        }
    }
    puts [format "span flops: %d from %.3f to %.3f ns, mean %.3f ns, %d early, %d late" \
        [dict size $span] $span_low $span_high $span_mean [llength $span_early] [llength $span_late]]
    set line [format "round %d: setup %.3f ns outside the scan controls, hold %.3f ns, %d SRAM pins over their slew limit, %d register clock pins over %.3f ns, %d flops to clock later, %d launch flops to clock earlier, %d buffers on their worst paths, %d port registers within %.3f ns of their mean %.3f ns, %d early, %d other span flops from %.3f to %.3f ns, %d early, %d late" \
        $round $setup $hold [llength $sram_pins] [llength $slow_clocks] [dict get $eco clock_slew_limit] \
        [dict size $skewed] [dict size $launches] [dict size $unbuffer] [llength $registers] $spread $mean [llength $early] \
        [dict size $span] $span_low $span_high [llength $span_early] [llength $span_late]]
    puts $line
    puts $summary $line
    if {$setup >= 0.0 && $hold >= 0.0 && [llength $sram_pins] == 0 && [llength $slow_clocks] == 0
        && [llength $early] == 0 && [llength $span_early] == 0 && [llength $span_late] == 0} break
    if {$round > $rounds} break

    # Cells as routed, and the net on each of their pins
    set touched_extra {}
    set before {}
    set wiring {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        dict set wiring [$inst getName] [pin_nets $inst]
    }
    global_route -start_incremental

    # SRAM input buffers, 20 um off the pin edge, outside the keep-out strip
    set sram_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
    foreach name $sram_pins {
        set pin [get_pins $name]
        set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set offset [expr {([$macro getOrient] eq "MX" ? 1 : -1) * 20.0}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
        set buffer [eco_name sram_input]
        insert_buffer -buffer_cell $sram_buffer -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]]
    }

    # Clock buffers for early port registers, at most three each
    # The resizer inserts them, because a net edited in the database alone
    # leaves the placement estimates stale, and the next repair then stops
    # with EST-0104.
    set clock_cell [lindex [get_lib_cells */[dict get $eco port_clock_buf]] 0]
    foreach inst $early {
        set db_inst [$block findInst $inst]
        set clock_pin [$db_inst findITerm CLK]
        lassign [$clock_pin getAvgXY] -> x y
        for {set count 0} {$count < 3 && [clock_arrival $inst] - $mean < -[dict get $::eco port_clock_spread]} {incr count} {
            set name [eco_name port_clock]
            insert_buffer -buffer_cell $clock_cell -load_pins [get_pins $inst/CLK] -buffer_name $name \
                -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        puts [format "port register %s: %d clock buffers, clocks at %.3f ns against the mean %.3f ns" \
            $inst $count [clock_arrival $inst] $mean]
    }

    # Clock buffers for the span's early flops, at most three each
    foreach inst $span_early {
        set db_inst [$block findInst $inst]
        set clock_pin [$db_inst findITerm CLK]
        lassign [$clock_pin getAvgXY] -> x y
        for {set count 0} {$count < 3 && [clock_arrival $inst] < $span_mean - [dict get $::eco span_spread]} {incr count} {
            set name [eco_name span_clock]
            insert_buffer -buffer_cell $clock_cell -load_pins [get_pins $inst/CLK] -buffer_name $name \
                -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        puts [format "span flop %s: %d clock buffers, clocks at %.3f ns against the mean %.3f ns" \
            $inst $count [clock_arrival $inst] $span_mean]
    }

    # A clock buffer beside each slow clock pin; it takes the long wire's
    # edge at its input and drives only that pin.
    foreach name $slow_clocks {
        set pin [get_pins $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
        set buffer [eco_name clock_slew]
        insert_buffer -buffer_cell $clock_cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts "clock pin $name: buffered by $buffer"
    }

    # Clock buffers for flops that miss setup with room behind them (the
    # flops that the span holds were left out above)
    dict for {name entry} $skewed {
        lassign $entry miss room cell
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] -> x y
        set start [get_property $clock_pin arrival_max_rise]
        set wanted [expr {$miss + [dict get $eco skew_margin]}]
        for {set count 0} {$count < 3 && [get_property $clock_pin arrival_max_rise] - $start < $wanted} {incr count} {
            set buffer [eco_name skew_clock]
            insert_buffer -buffer_cell $clock_cell -load_pins $clock_pin -buffer_name $buffer \
                -net_name ${buffer}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        puts [format "flop %s: setup %.3f ns, %.3f ns behind Q, %d clock buffers, clock %.3f ns later" \
            $name [expr {-$miss}] $room $count [expr {[get_property $clock_pin arrival_max_rise] - $start}]]
    }
    global_connect

    # Slew and capacitance, setup, hold
    # Setup repair leaves out the rebuffer move. On the top laid out from
    # commit 8beb109's RTL it built two chains of 20 and 22 buffers in series
    # (from rebuffer15746 and rebuffer15808; the database before the rounds
    # has no chain of rebuffer cells) within 60 um, and sign-off's worst path,
    # u_descrambler.gen_carrier[3].state_q[14] to chip_real[60] at -0.805 ns,
    # spent 2.79 ns in the 22 of the second. That path read -1.147 ns in
    # round 3, next to round 2's worst slack of -1.122 ns, so the move seems
    # to have been taken as long as the path stayed near the worst slack of
    # the moment (read from the rounds' figures, not traced in the resizer),
    # and no later round takes buffers out. Sizing, pin swaps, cloning and
    # load splitting remain.
    repair_design -slew_margin 15 -cap_margin 15
    size_for_load round$round
    repair_timing -setup -setup_margin [dict get $eco setup_margin] -repair_tns 100 -skip_buffer_removal \
        -sequence "sizeup,swap,clone,split"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

    # Latch inputs left by hold repair (RSZ-0064: a borrowing latch shows a
    # setup slack of exactly zero at its D pin)
    set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
    for {set pass 0} {$pass < 4} {incr pass} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $::env(HOLD_MARGIN)] {
            set pin [get_property $path endpoint]
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_dllrq* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "D"} {
                lappend pins [get_full_name $pin]
            }
        }
        if {[llength $pins] == 0} break
        foreach name [lsort -unique $pins] {
            set pin [get_pins $name]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
            set buffer [eco_name latch_hold]
            insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $buffer \
                -net_name ${buffer}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }

    # Buffers out of the worst paths into held flops that miss
    # A buffer between two cells (no port, partition, macro or clock net)
    # goes, and its loads join its input net, where that net then drives at
    # most launch_fanout pins; the next round's repair takes up slew,
    # capacitance and setup on the merged nets. These, the clock pins and
    # the scan hops below are edits in the database, made after this
    # round's repairs; the next round estimates again before it repairs.
    set unbuffered 0
    dict for {name target} $unbuffer {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set in [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        if {$in eq "NULL" || $out eq "NULL" || [$out getSigType] eq "CLOCK" || [$in getSigType] eq "CLOCK"
            || [llength [$in getBTerms]] || [llength [$out getBTerms]]} continue
        set driver [$in getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set loads {}
        foreach pin [$out getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] == 0 || [llength $loads] + [hop_other_loads $in [$inst findITerm A]] > [dict get $eco launch_fanout]
            || [lsearch -exact [lmap pin $loads {[[$pin getInst] getMaster] isBlock}] 1] >= 0} continue
        # Only a buffer among cells that lie close together: a repeater on a
        # long wire stays (taken out, those on the packet handler's paths to
        # the output stage, 1.4 mm away, cost up to 10 ns in a trial)
        set pins [concat [$in getITerms] $loads]
        set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
        set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
        set extent [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
            + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
        if {$extent > [dict get $eco unbuffer_extent]} continue
        foreach pin $loads {
            $pin disconnect
            $pin connect $in
        }
        foreach net [list $out $in] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        dict set touched_extra [$in getName] $in
        incr unbuffered
        puts "unbuffer: $name out of the path into $target, [llength $loads] loads to [$in getName]"
    }
    puts "round $round: $unbuffered buffers taken out of held flops' worst paths"

    # Launch flops one tree level earlier
    dict for {name entry} $launches {
        lassign $entry clock_pin parent need room target
        set from [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect $parent
        dict incr tapped $name
        puts [format "launch flop %s: clock from %s to %s (level %d), for %s missing by %.3f ns, %.3f ns ahead of its D" \
            $name $from [$parent getName] [dict get $tapped $name] $target $need $room]
    }

    foreach entry $span_late {
        lassign $entry name clock_pin parent arrival reach
        set from [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect $parent
        dict incr tapped $name
        puts [format "span flop %s: clock from %s to %s (level %d), clocked at %.3f ns, the level above at %.3f ns, mean %.3f ns" \
            $name $from [$parent getName] [dict get $tapped $name] $arrival $reach $span_mean]
    }

    # Cells on scan hops back on their lines
    # A clock-tree cell beside a hop cell stays locked, and the hop cell
    # over it is legalized instead: moved aside by legalization, clock
    # buffers in the crowded channel under the retimer left 94 clock pins
    # slower than 0.150 ns in a trial.
    align_scan_hops $block eco$round
    set beside [hop_neighbours $block]
    set over_clock {}
    dict for {name -} $beside {
        set inst [$block findInst $name]
        if {[clock_cell $inst]} {
            dict unset beside $name
            dict set over_clock $name [$inst getBBox]
        }
    }

    # Legalization
    # Unchanged cells are locked, so that only the nets of new and resized
    # cells are routed again, except those beside a hop cell set on its line.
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
    hop_changed_movable $before
    set yielded 0
    foreach inst $::hop_aligned {
        set box [$inst getBBox]
        dict for {name other} $over_clock {
            if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin]
                && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
                $inst setPlacementStatus PLACED
                incr yielded
                break
            }
        }
    }
    puts "scan hops: [dict size $over_clock] clock-tree cells kept in place, $yielded hop cells over them left to legalize"
    detailed_placement
    hop_cells_fixed 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Nets to route again
    # Besides the nets of new, moved and resized cells, those of a cell whose
    # pins changed nets in place: setup repair swaps the inputs of commutative
    # gates, and on the top of commit 02bdd36's flow two swaps in one round
    # left their nets' global routes at the old pins, so that the next
    # round's repair stopped with RSZ-0074. Those pins are connected again,
    # so that the incremental global route takes their nets up.
    set touched {}
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $place} {
            set old [dict get $wiring $name]
            if {[pin_nets $inst] eq $old} continue
            incr swapped
            foreach {pin net_name} $old {
                set net [$block findNet $net_name]
                if {$net ne "NULL"} {
                    dict set touched $net_name $net
                }
            }
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    $pin disconnect
                    $pin connect $net
                }
            }
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "round $round: $swapped cells in place with pins on other nets"
    foreach net $::hop_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched_extra {
        if {[$block findNet $name] ne "NULL"} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set line "round $round: [llength [dict keys $touched]] nets to route again, [llength $locked] cells held"
    puts $line
    puts $summary $line
    global_route -end_incremental -allow_congestion
    file delete -force $reports/7_eco_drc.rpt
    detailed_route {*}$route_args

    # Antennas on the new wires
    for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN) \
            -allow_congestion
        check_placement -verbose
        global_connect
        detailed_route {*}$route_args
    }
}
close $summary

# What is left stands for sign-off to judge
check_antennas -report_file $reports/7_eco_antennas.txt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set markers 0
if {[file exists $reports/7_eco_drc.rpt]} {
    set file [open $reports/7_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "ECO rounds: $markers markers"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/7_eco_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/7_eco_hold.txt
foreach path [glob -nocomplain $reports/7_eco_round*.spef] {
    file delete $path
}

write_db $::env(OUTPUT)
