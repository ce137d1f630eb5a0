# Top power grid: ring and taps, TopMetal2 over the die, TopMetal1 over band and spine

source flow/scripts/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 runs east to west over the whole die and meets the partitions'
# TopMetal1 pins. TopMetal1 straps cover the band and the spine, where the
# top's own rows are, and carry the taps' current north and south.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) \
    -spacings $::env(RING_SPACING) -core_offsets $::env(RING_SPACING)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(BAND_STRAP_WIDTH) \
    -pitch $::env(BAND_STRAP_PITCH) -offset [expr {$::env(BAND_STRAP_PITCH) / 4}] \
    -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(DIE_STRAP_WIDTH) \
    -pitch $::env(DIE_STRAP_PITCH) -offset [expr {$::env(DIE_STRAP_PITCH) / 4}] \
    -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are their own TopMetal1 straps, joined from TopMetal2 here.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION)
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Retimer SRAMs, as in the partition
define_pdn_grid -name sram -macro -cells $::env(MACROS)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
    -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET) -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Taps
# Three taps a rail on each of the ring's TopMetal2 sides, north and south,
# at a sixth, a half and five sixths of the die width.
set die [$block getDieArea]
foreach net_name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set north ""
    set south ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box getDX] < ([$die xMax] - [$die xMin]) / 2} continue
            if {$north eq "" || [$box yMax] > [$north yMax]} { set north $box }
            if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    set half [expr {round($::env(TAP_LENGTH) * $dbu / 2)}]
    foreach side [list $north $south] {
        foreach share {1 3 5} {
            set x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * $share / 6}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$side getTechLayer] [expr {$x - $half}] [$side yMin] \
                [expr {$x + $half}] [$side yMax]
            $pin setPlacementStatus FIRM
        }
    }
    puts "taps: $net_name at six points on TopMetal2"
}

check_supplies $block
write_db $::env(OUTPUT)
