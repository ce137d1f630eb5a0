# Scan definitions of a routed level, traced through its netlist
# We walk every chain from scan_in[k] to scan_out[k] over the nets of the
# database itself, so the files describe the chains as they were routed and
# not as stitching planned them. Buffers and delay cells on the way are
# passed through. A break, a fork, a loop or an element without a clock stops
# the hand-off.

proc scan_error {message} {
    error "scan definitions: $message"
}

proc cell_of {pin} {
    [[$pin getInst] getMaster] getName
}

proc passes_data {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# Element entries reachable from a net through buffers and delay cells.
# Each entry is {kind pin}, where kind is flop, lockup, stepping, segment or
# port. Stepping latches are the ones that stitching and hop repair added on
# long hops (scan_lockup_step*, scan_lockup_fix*).
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set pin_name [[$pin getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin_name]} {
                    lappend found [list segment $pin]
                }
            } elseif {$pin_name eq "SCD"} {
                lappend found [list flop $pin]
            } elseif {$pin_name eq "D" && [string match scan_lockup_step* [$inst getName]]} {
                lappend found [list stepping $pin]
            } elseif {$pin_name eq "D" && [string match scan_lockup_fix* [$inst getName]]} {
                lappend found [list stepping $pin]
            } elseif {$pin_name eq "D" && [string match scan_lockup_* [$inst getName]]} {
                lappend found [list lockup $pin]
            } elseif {[passes_data [cell_of $pin]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The port at the root of a clock pin's net, through the clock tree's
# buffers, inverters and clock gates, and whether it arrives inverted
proc clock_root {pin} {
    set net [$pin getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return {}
}

# Clock root and active edge of an element. A latch on GATE_N is
# transparent while its clock pin is low.
proc element_clock {kind inst} {
    if {$kind eq "segment"} {
        set pin [$inst findITerm clk]
        set active rising
    } elseif {$kind in {lockup stepping} || [$inst findITerm GATE_N] ne "NULL"} {
        set pin [$inst findITerm GATE_N]
        set active low
    } else {
        set pin [$inst findITerm CLK]
        set active rising
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        scan_error "[$inst getName] has no clock"
    }
    set root [clock_root $pin]
    if {$root eq ""} {
        scan_error "the clock of [$inst getName] reaches no port"
    }
    lassign $root port inverted
    if {$inverted} {
        set active [dict get {rising falling low high} $active]
    }
    return [list $port $active]
}

# Segments of the partition from its own scan table, each with its scan
# output, its length and the active edge of its flops
proc partition_segments {path} {
    if {![file readable $path]} {
        scan_error "no partition scan table $path"
    }
    set file [open $path]
    set segments {}
    set input ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain \d+ (\S+) (\S+) (\d+) \d+$} $line -> input output length]} {
            dict set segments $input [list $output $length {}]
        } elseif {$input ne "" && [regexp {^  \d+ flop \S+ \S+ \S+ \S+ (\S+) \d+$} $line -> active]} {
            set edges [lindex [dict get $segments $input] 2]
            if {$active ni $edges} {
                dict set segments $input [list $output $length [concat $edges $active]]
            }
        }
    }
    close $file
    if {[dict size $segments] == 0} {
        scan_error "$path holds no chains"
    }
    return $segments
}

# One chain, as a list of {kind instance in out clock edge bits}
proc trace_chain {block index segments} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output_name "scan_out\[$index\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        scan_error "scan_in\[$index\] has no net"
    }
    set net [$input getNet]
    set after "scan_in\[$index\]"
    set elements {}
    set visited {}
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] == 0} {
            scan_error "chain $index breaks after $after on net [$net getName]"
        }
        if {[llength $sinks] > 1} {
            set names [lmap sink $sinks {[lindex $sink 1] getName}]
            scan_error "chain $index forks after $after into [join $names {, }]"
        }
        lassign [lindex $sinks 0] kind pin
        if {$kind eq "port"} {
            if {[$pin getName] ne $output_name} {
                scan_error "chain $index ends at [$pin getName] instead of $output_name"
            }
            break
        }
        set inst [$pin getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            scan_error "chain $index loops back to $name"
        }
        dict set visited $name 1
        set in_pin [[$pin getMTerm] getName]

        # The output that carries the chain on
        if {$kind eq "segment"} {
            set partition [[$inst getMaster] getName]
            if {![dict exists $segments $in_pin]} {
                scan_error "$partition's scan table has no segment from $in_pin"
            }
            lassign [dict get $segments $in_pin] out_pin bits edges
            set out [$inst findITerm $out_pin]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                scan_error "$name $out_pin has no net"
            }
        } else {
            set bits [expr {$kind eq "flop" ? 1 : 0}]
            set out ""
            foreach candidate [$inst getITerms] {
                if {![$candidate isOutputSignal] || [$candidate getNet] eq "NULL"} continue
                if {[llength [scan_sinks [$candidate getNet]]]} {
                    if {$out ne ""} {
                        scan_error "chain $index leaves $name by more than one output"
                    }
                    set out $candidate
                }
            }
            if {$out eq ""} {
                scan_error "chain $index breaks after $name"
            }
            set out_pin [[$out getMTerm] getName]
        }
        lassign [element_clock $kind $inst] clock active
        if {$kind eq "segment"} {
            set inner [expr {[llength $edges] == 1 ? [lindex $edges 0] : "mixed"}]
            if {$active eq "falling"} {
                set inner [string map {rising falling falling rising} $inner]
            }
            set active $inner
        }
        lappend elements [list $kind $name $in_pin $out_pin $clock $active $bits]
        set net [$out getNet]
        set after $name
    }
    return $elements
}

# Values of scan_en and test_mode, and the clock periods, in one mode's
# hand-off constraints
proc mode_settings {path} {
    if {![file readable $path]} {
        scan_error "no constraints $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set settings {}
    foreach port {scan_en test_mode} {
        if {![regexp "set_case_analysis (\[01\]) \\\[get_ports \\{$port\\}\\\]" $text -> value]} {
            scan_error "$path sets no case value on $port"
        }
        lappend settings $value
    }
    set clocks {}
    foreach {-> clock period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $text] {
        lappend clocks "$clock $period"
    }
    if {[llength $clocks] == 0} {
        scan_error "$path creates no clock"
    }
    lappend settings [join $clocks ", "]
    return $settings
}

set block [ord::get_db_block]
set segments {}
if {[info exists ::env(SCAN_PARTITION)]} {
    set segments [partition_segments $::env(SCAN_PARTITION)]
}
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend chains [trace_chain $block $index $segments]
}
if {[llength $chains] == 0} {
    scan_error "$design has no scan_in ports"
}
if {[$block findBTerm "scan_out\[[llength $chains]\]"] ne "NULL"} {
    scan_error "$design has more scan_out than scan_in ports"
}
set settings {}
foreach mode {shift capture} {
    dict set settings $mode [mode_settings $output_dir/${design}_$mode.sdc]
}
set generated "Generated by flow/scripts/handoff_scan.tcl from the routed database of $design, not to be edited."

# Plain table
set file [open $output_dir/${design}_scan.txt w]
puts $file "# $generated"
puts $file "# mode scan_en test_mode clocks (name period_ns)"
dict for {mode values} $settings {
    lassign $values scan_en test_mode clocks
    puts $file "mode $mode $scan_en $test_mode $clocks"
}
puts $file "# chain index scan_in scan_out length_bits elements"
puts $file "# position kind instance in_pin out_pin clock edge bits"
set index 0
foreach chain $chains {
    set length [tcl::mathop::+ 0 {*}[lmap element $chain {lindex $element 6}]]
    puts $file "chain $index scan_in\[$index\] scan_out\[$index\] $length [llength $chain]"
    set position 0
    foreach element $chain {
        puts $file "  [incr position] [join $element { }]"
    }
    incr index
}
close $file

# DEF
# The chains are stitched and routed, so each one is a single ORDERED list in
# a partition of its own, which keeps every lockup latch behind the element it
# follows and lets no tool move elements between chains. BITS is written on
# every element, 0 for a latch and the segment's length for a partition.
set file [open $output_dir/${design}_scan.def w]
puts $file "# $generated"
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN $design ;"
puts $file ""
puts $file "SCANCHAINS [llength $chains] ;"
set index 0
foreach chain $chains {
    puts $file "- chain_$index"
    puts $file "  + PARTITION chain_$index"
    puts $file "  + START PIN scan_in\[$index\]"
    puts $file "  + ORDERED"
    foreach element $chain {
        lassign $element kind name in_pin out_pin clock active bits
        puts $file "    $name ( IN $in_pin ) ( OUT $out_pin ) ( BITS $bits )"
    }
    puts $file "  + STOP PIN scan_out\[$index\] ;"
    incr index
}
puts $file "END SCANCHAINS"
puts $file ""
puts $file "END DESIGN"
close $file

set lengths [lmap chain $chains {tcl::mathop::+ 0 {*}[lmap element $chain {lindex $element 6}]}]
puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] bits written to $output_dir/${design}_scan.def and ${design}_scan.txt"
