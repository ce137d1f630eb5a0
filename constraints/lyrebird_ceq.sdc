# Lyrebird-CEQ top-level constraints, one file for every mode

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names the mode in MODE. The flow leaves it unset and gets one set of
# constraints at the core period with scan_en and test_mode free, so that repair
# sees the functional and the shift paths together.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}
if {$mode ni {func shift capture mbist jtag flow}} {
    error "unknown mode $mode for lyrebird_ceq"
}

# clk
set period [expr {$mode eq "shift" ? 40.0 : 8.4771}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# tck
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
switch $mode {
    func - jtag - mbist {
        # mission, TAP and BIST traffic: the reset synchronizers are in the path
        set_case_analysis 0 [get_ports test_mode]

        # mission, TAP and BIST traffic: flops take D, clock gates follow their enables
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # tester shift: resets bypass the synchronizers
        set_case_analysis 1 [get_ports test_mode]

        # tester shift: flops take SCD and every clock gate is open
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # at-speed capture: resets bypass the synchronizers
        set_case_analysis 1 [get_ports test_mode]

        # at-speed capture: flops take D
        set_case_analysis 0 [get_ports scan_en]
    }
}

# MBIST enables
# In BIST runs the controller's enable registers hold 1, so the collars' BIST
# paths to the macros are timed and the mission paths through their muxes are not.
if {$mode eq "mbist"} {
    # BIST runs: both groups' enable registers at 1
    set_case_analysis 1 [get_pins -of_objects [get_cells {u_mbist_controller.bist_en*}] -filter "direction == output"]
}

# Crossings between clk and tck
# Outside shift the two clocks are asynchronous, and every crossing goes
# through a synchronizer. Each direction keeps a bound of one core period so
# that the bits of a crossing word arrive within one sampling cycle. In shift
# the tester runs both clocks in phase and the chains cross through lockup
# latches, so the crossings are timed as they stand.
if {$mode ne "shift"} {
    # tck to clk: synchronizer bound, one core period
    set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 8.0

    # clk to tck: synchronizer bound, one core period
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 8.0

    # tck to clk: asynchronous, the synchronizer takes care of hold
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

    # clk to tck: asynchronous, the synchronizer takes care of hold
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# Status acknowledge into clk
# The clock-level bounds leave shift out for the chains' sake, so the
# acknowledge synchronizer gets a bound of its own that holds in every mode.
set ack_launch [get_cells {u_tap.status_ack$*}]
set ack_capture [get_pins -of_objects [get_cells {u_mbist_controller.u_ack_sync.first_stage$*}] -filter "lib_pin_name == D"]
if {[llength $ack_launch] != 1 || [llength $ack_capture] != 1} {
    error "status_ack or its synchronizer's first stage is missing"
}

# status_ack to the synchronizer: bound of one core period
set_max_delay -ignore_clock_latency -from $ack_launch -to $ack_capture 8.0

# status_ack to the synchronizer: asynchronous, a late toggle is only seen one cycle later
set_false_path -hold -from $ack_launch -to $ack_capture

# Scan data with scan_en at 0
# Outside shift no scan flop selects SCD, so what arrives there is never
# captured, and its setup check is cut. The pins are those whose flop's SCE
# the timer finds at 0 under the case analysis above, so the tail flops,
# whose scan enables are tied high, stay timed. A latch on the chains whose
# every load is such a pin, or another such latch, holds nothing that a
# flop samples before shift opens it again. Hold stays timed in every mode,
# and so do the crossings between clk and tck, which keep their bound.
proc scan_data_loads {net} {
    if {$net in {"" NULL}} {
        return {}
    }
    set loads [lmap port [get_ports -quiet -of_objects $net] {string cat port}]
    foreach pin [get_pins -quiet -of_objects $net] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_hierarchical]} {
            set inner [[$pin term] net]
            if {$direction eq "input" && $inner ne $net} {
                lappend loads {*}[scan_data_loads $inner]
            } elseif {$direction eq "output" && $inner eq $net} {
                lappend loads {*}[scan_data_loads [get_nets -of_objects $pin]]
            }
            continue
        }
        if {$direction ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {[llength $master] && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
            lappend loads {*}[scan_data_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Hierarchical pins by the net inside their instance. A net inside an
# instance doesn't list the instance's own pin among its pins, so a trace
# that reaches the inside of a port crosses it here. Sign-off reads the
# partitions as views and finds none; the flat own check links them.
set ::scan_hierarchy_pins {}
foreach cell [get_cells -quiet *] {
    if {![get_property $cell is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
        set inner [[$pin term] net]
        if {$inner ni {"" NULL}} {
            dict set ::scan_hierarchy_pins $inner $pin
        }
    }
}

proc scan_data_driver {net} {
    if {$net in {"" NULL}} {
        return ""
    }
    if {[dict exists $::scan_hierarchy_pins $net]} {
        set pin [dict get $::scan_hierarchy_pins $net]
        if {[get_property $pin direction] eq "input"} {
            return [scan_data_driver [get_nets -of_objects $pin]]
        }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_hierarchical]} {
            set inner [[$pin term] net]
            if {$direction eq "input" && $inner eq $net} {
                return [scan_data_driver [get_nets -of_objects $pin]]
            } elseif {$direction eq "output" && $inner ne $net} {
                return [scan_data_driver $inner]
            }
            continue
        }
        if {$direction ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {[llength $master] && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
            return [scan_data_driver [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
        }
        return $cell
    }
    return ""
}

# A netlist from before scan insertion has no scan enable and no scan data
# to cut.
set scan_enables [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCE"]
if {$mode in {func capture mbist jtag} && [llength $scan_enables]} {
    set unselected {}
    foreach enable $scan_enables {
        if {[sta::pin_sim_logic_value $enable] eq "0"} {
            set register [get_cells -of_objects $enable]
            dict set unselected [get_pins -of_objects $register -filter "lib_pin_name == SCD"] 1
        }
    }

    # The partition's view keeps a setup arc on scan_in. Inside, each pin
    # drives only the SCD pin of its segment's first flop, through hold
    # buffers, and flat timing checks that no setup path through it is left.
    foreach partition [get_cells -quiet u_carrier*] {
        if {[get_property $partition ref_name] eq "ceq_carrier" && ![get_property $partition is_hierarchical]} {
            foreach pin [get_pins -of_objects $partition -filter "name =~ scan_in*"] {
                dict set unselected $pin 1
            }
        }
    }

    # Latches that feed nothing but unselected scan data, to a fixed point.
    # A port, or a cell with an output, that is not such a pin keeps the
    # latch timed. Loads without an output are antenna cells.
    set latches {}
    foreach latch [all_registers -level_sensitive] {
        set output [get_pins -of_objects $latch -filter "direction == output"]
        dict set latches $latch [scan_data_loads [get_nets -of_objects $output]]
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {latch loads} $latches {
            set held 1
            foreach load $loads {
                if {[dict exists $unselected $load]} {
                    continue
                }
                if {$load eq "port"
                    || [llength [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]]} {
                    set held 0
                    break
                }
            }
            if {$held} {
                dict set unselected [get_pins -of_objects $latch -filter "lib_pin_name == D"] 1
                dict unset latches $latch
                set changed 1
            }
        }
    }
    if {![dict size $unselected]} {
        error "no scan data pin is held unselected in $mode"
    }

    # A chain that crosses between clk and tck keeps its bound at the
    # crossing, so a pin driven from a register on the other clock stays timed
    set test_registers {}
    foreach register [all_registers -clock tck] {
        dict set test_registers $register 1
    }
    set scan_data {}
    foreach pin [dict keys $unselected] {
        set driver [scan_data_driver [get_nets -of_objects $pin]]
        if {$driver eq ""} {
            continue
        }
        if {[dict exists $test_registers $driver] == [dict exists $test_registers [get_cells -of_objects $pin]]} {
            lappend scan_data $pin
        }
    }

    # scan_en at 0: SCD is not selected, and these latches feed only pins like it
    set_false_path -setup -to $scan_data
}

# Port drivers and loads
# A timing view is written without the clock ports' drivers, because
# write_timing_model would add that cell's delay to every arc.
if {[info exists ::env(TIMING_VIEW)]} {
    set driven [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set driven [lsearch -all -inline -not -exact $driven [get_ports tck]]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven
set_load 0.020 [all_outputs]

# Port budgets
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# Samples and packets from the front end
set_input_delay {*}$core -max 3.4 [get_ports in_*]
set_input_delay {*}$core -min 0.0 [get_ports in_*]

# Soft symbols and read-backs to the decoder
set_output_delay {*}$core -max 4.2 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# Scan pairs: 16 ns in and 18 ns out of the 40 ns shift cycle, the same
# shares of the period in the other modes. The flow times every mode at the
# core period, where 0.4 of it leaves the stepping latches behind scan_in
# 0.4 ns of setup slack, less than the hold buffers that their late clock
# branches need, so hold repair gave up on them (RSZ-0064, -0.36 ns at the
# fast corner). Scan data enters only in shift, with 24 ns left of the
# 40 ns cycle, so the flow gives scan_in no input delay: a whole core
# period is still less than shift leaves. Hold keeps its 0 ns in every mode.
if {$mode eq "shift"} {
    set scan_input 16.0
} elseif {$mode eq "flow"} {
    set scan_input 0.0
} else {
    set scan_input [expr {0.4 * $period}]
}
set scan_output [expr {$mode eq "shift" ? 18.0 : 0.45 * $period}]
set_input_delay {*}$core -max $scan_input [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_output [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# TAP: tdi and tms sampled on the rising edge, tdo launched on the falling edge
set_input_delay {*}$test -max 16.0 [get_ports {tdi tms}]
set_input_delay {*}$test -min 0.0 [get_ports {tdi tms}]
set_output_delay {*}$test -max 18.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# Free test controls in the flow
if {$mode eq "flow"} {
    set_input_delay {*}$core -max [expr {0.4 * $period}] [get_ports {test_mode scan_en}]
    set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

    # scan_en is held by case analysis in every sign-off mode, and the TCK
    # registers that chain 15 carries see it only as a crossing from clk
    set_false_path -from [get_ports scan_en] -to [get_clocks tck]

    # Scan latches pass data that a flop samples only while scan_en is high,
    # that is in shift at 40 ns, where sign-off's shift mode times them in
    # full. At the core period their half-cycle paths into the partitions
    # can't be met and would take over setup repair, so the flow repairs
    # only their hold. The exceptions are the latches before a chain's tail
    # flop, whose scan enable is tied high: the tail samples them in every
    # mode, sign-off times them at the core period, and so does the flow.
    # On the top rebuilt at commit 02bdd36 eight stepping latches in a row
    # before scan_tail_0, all open in the same low half of the clock, missed
    # by 0.208 ns in every mode but shift, and the flow had not seen them.
    set timed {}
    foreach enable [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCE"] {
        if {[sta::pin_sim_logic_value $enable] eq "1"} {
            dict set timed [get_full_name [get_pins -of_objects [get_cells -of_objects $enable] -filter "lib_pin_name == SCD"]] 1
        }
    }
    set loads {}
    foreach latch [get_cells -quiet scan_lockup_*] {
        set output [get_pins -of_objects $latch -filter "direction == output"]
        dict set loads [get_full_name $latch] [lmap load [scan_data_loads [get_nets -of_objects $output]] {
            if {$load eq "port"} {string cat port} else {get_full_name $load}
        }]
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {latch names} $loads {
            foreach name $names {
                if {[dict exists $timed $name]} {
                    dict set timed "$latch/D" 1
                    dict unset loads $latch
                    set changed 1
                    break
                }
            }
        }
    }
    set cut [lmap latch [dict keys $loads] {get_cells $latch}]
    if {[llength $cut]} {
        set_false_path -setup -from $cut
    }
}

# rst_n
set_input_delay {*}$core 0.0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through the top's synchronizer,
# so its path gets a bound of one core period instead of a clk check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.0

# no removal check on an asynchronous input, the synchronizer covers release
set_false_path -hold -from [get_ports rst_n]

# trst_n
set_input_delay {*}$test 0.0 [get_ports trst_n]

# trst_n resets the TAP directly, with no synchronizer, because 1149.1 holds
# TMS high while it rises; half a tck period bounds its spread
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 20.0

# no removal check on trst_n, the TAP stays in Test-Logic-Reset while TMS is high
set_false_path -hold -from [get_ports trst_n]
