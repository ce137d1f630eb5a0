# Hand-off netlist, or the constraints of one mode, of a routed level

set output_dir $::env(HANDOFF_DIR)
file mkdir $output_dir
set design $::env(DESIGN_NAME)

# Netlist without fill, taps or diodes
if {$::env(HANDOFF_ITEM) eq "netlist"} {
    read_db $::env(INPUT)
    set physical {}
    foreach master [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $output_dir/$design.v
    exit
}

# Constraints of one mode, with the project's procedures resolved
source flow/scripts/common.tcl
read_db $::env(INPUT)
set ::MODE $::env(HANDOFF_ITEM)
set ::clock_tree_built 1
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $output_dir/${design}_$::env(HANDOFF_ITEM).sdc
