# Clock arrivals at every register and macro clock pin, and the port registers,
# sourced by scripts/own_flat_timing.tcl once the design and its SDC are read

# Arrivals
# Each edge is taken midway between its early and late arrival. A pin behind
# an inverter sees its rising edge half a period late, so the earlier of the
# two edges is the tree's latency.
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        puts "CLOCK unclocked [get_full_name $pin]"
        continue
    }
    set rise [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set fall [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_* $cell]} {
        set kind macro
    } elseif {[get_property $pin lib_pin_name] in {GATE GATE_N}} {
        set kind latch
    } else {
        set kind flop
    }
    foreach clock $clocks {
        puts "CLOCK arrival [get_full_name $clock] [owner $pin] $kind [expr {min($rise, $fall)}] [get_full_name $pin]"
    }
}

# Port registers
# Registers on a path to or from a data port of the partition. Clock, reset
# and the static test controls are left out, because they reach every register.
set controls {clk rst_n scan_en test_mode}
proc port_ends {args} {
    set found {}
    foreach end [find_timing_paths -path_delay max {*}$args -group_path_count 1000000 -endpoint_path_count 1] {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            if {![$pin is_top_level_port]} {
                dict set found [get_full_name [get_cells -of_objects $pin]] [owner $pin]
            }
        }
    }
    return $found
}
if {$level eq "ceq_carrier"} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $controls} {
            lappend inputs $port
        }
    }
    set ends [dict merge [port_ends -from $inputs] [port_ends -to [all_outputs]]]
} else {
    set ends {}
    foreach instance $partitions {
        set pins {}
        foreach pin [get_pins $instance/*] {
            if {[lindex [split [get_full_name $pin] /] end] ni $controls} {
                lappend pins $pin
            }
        }
        set ends [dict merge $ends [port_ends -through $pins]]
    }
}
dict for {instance place} $ends {
    puts "CLOCK port $place $instance"
}
