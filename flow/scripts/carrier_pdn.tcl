# Partition power grid: Metal1 rails, TopMetal1 straps as the supply pins, Metal5 over the SRAMs

source flow/scripts/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the partition's supply pins. At the top they also
# carry current from the north and south taps towards the band, which is what
# sets their width. Each rail crossing gets a narrow via stack only, so that
# Metal2 to Metal5 keep most of their tracks under the straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# The macros' supply pins run upright on Metal4. Metal5 straps cross them and
# rise to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(MACROS)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
    -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET) -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies $block
write_db $::env(OUTPUT)
