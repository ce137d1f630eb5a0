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
