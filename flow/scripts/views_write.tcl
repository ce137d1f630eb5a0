# Abstract of the partition for the top: its LEF, or its Liberty at one corner
#
# Each Liberty view is written in a session with only its own corner loaded,
# since with several corners loaded every view gets the slow clock-to-output.
# A routed database comes with its SPEF and gives views with the built clock
# tree, so that the top sees the partition's insertion delay. A placed one
# gives views with ideal clocks, which serve only the early checks.

set view $::env(VIEW)
set output_dir [file dirname $::env(OUTPUT)]
file mkdir $output_dir

if {$view eq "lef"} {
    read_db $::env(INPUT)
    write_abstract_lef -bloat_occupied_layers $output_dir/$::env(DESIGN_NAME).lef
    exit
}

# One corner
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
set libs $::env(ADDITIONAL_[string toupper $view]_LIBS)
if {[info exists ::env(BLOCK_[string toupper $view]_LIBS)]} {
    lappend libs {*}$::env(BLOCK_[string toupper $view]_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(INPUT)

# The flow's constraints without the clock port's driver
set ::env(TIMING_VIEW) 1
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
    $output_dir/$::env(DESIGN_NAME)_$view.lib

# Insertion delay of the port registers
# The view's clock tree paths span every register, the SRAMs' early branches
# and the gated branches included, and the top's tree balances the clock pin
# to them. The top times its port flops against the partition's port
# registers alone, so the view gives the range of their arrivals instead.
#
# The partition's first clock buffer lies about 1,100 um from its clock pin,
# and its delay follows the edge that the pin gets. The arrivals here are
# measured with a strong tree buffer as the clock port's driver, less the
# driver's own delay, which the top times itself: 0.03 ns more than from an
# ideal edge at the slow corner. The driver is set only now, after
# write_timing_model, because that command would add the driver's delay to
# every arc. The cell's name is written into the view.
set clock_driver sg13g2_buf_16
if {$::env(SPEF) eq ""} {
    exit
}
set controls {clk rst_n scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $controls} {
        lappend inputs $port
    }
}
# Registers on clk alone: at the top, the TAP's tck registers on the ports
# had put 20.77 ns (the tck half period) into the view's clk insertion.
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
# Each search drops the paths of the one before, so each is read at once.
set ends {}
foreach search [list [list -from $inputs] [list -to [all_outputs]]] {
    foreach path [find_timing_paths -path_delay max {*}$search -group_path_count 1000000 -endpoint_path_count 1] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[$pin is_top_level_port]} continue
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clock_pins $cell]
                && ![string match RM_* [get_property [get_cells $cell] ref_name]]} {
                dict set ends $cell [dict get $clock_pins $cell]
            }
        }
    }
}
if {[dict size $ends] == 0} {
    error "no port register found"
}
# The driver's delay is what it adds at the clock net's loads.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
if {[llength $clock_loads] == 0} {
    error "the clock port drives no pin"
}
proc mean_load_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    return [expr {$total / [llength $pins]}]
}
set ideal [mean_load_arrival $clock_loads]
set_driving_cell -lib_cell $clock_driver -pin X [get_ports clk]
set driver_delay [expr {[mean_load_arrival $clock_loads] - $ideal}]
if {$driver_delay <= 0.0} {
    error "no delay from the clock driver $clock_driver"
}

# The rising edge's arrivals serve both edges, since the clock pin's falling
# arrival counts the half period as well.
set early 1e9
set late -1e9
dict for {cell pin} $ends {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 - $driver_delay}]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
}
set path $output_dir/$::env(DESIGN_NAME)_$view.lib
set file [open $path]
set text [read $file]
close $file
foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    set pattern "(timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\")\[0-9.eE+-\]+(\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\")\[0-9.eE+-\]+(\")"
    set value [format %.5f [lindex [list $early $late] $index]]
    if {[regsub $pattern $text "\\1$value\\2$value\\3" text] != 1} {
        error "no single $type on the clock pin of $path"
    }
}
set note "/* clock_tree_path: port registers behind the clock driver $clock_driver, less its own delay */"
if {[regsub {(\n(\s*)pin\("clk"\) \x7b)} $text "\n\\2$note\\1" text] != 1} {
    error "no single clock pin in $path"
}
set file [open $path w]
puts -nonewline $file $text
close $file
puts [format "clock tree paths of %d port registers behind %s (%.3f ns, less): %.3f to %.3f ns" \
    [dict size $ends] $clock_driver $driver_delay $early $late]
