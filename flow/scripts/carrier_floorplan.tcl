# Partition floorplan: scan flops, outline from utilization, macro rows, keep-outs and pins

source flow/scripts/common.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(INPUT)
link_design $::env(DESIGN_NAME)
read_constraints
file mkdir $::env(REPORTS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie cells and ABC buffers
# Ties are split first, because one tie can drive several buffers.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Scan flops
# scan_replace crashes once the power grid is built, so flops are swapped here.
# Their scan inputs stay open until the chains are stitched after placement.
source flow/scripts/scan.tcl
scan_replace
connect_scan_enable $block

# Cell count and area
set cells 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set std_area [expr {$std_area + $area}]
    }
}
puts [format "cells %d (no ABC buffers), standard cells %.0f um2, macros %.0f um2" \
    $cells $std_area $macro_area]

# Outline
# The width holds two macros side by side and the port strip. The height
# follows from the starting utilization over the whole core. The die is a
# little larger than the core, so that the edge rails stay inside it.
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set width $::env(CORE_WIDTH)
set height [expr {($std_area + $macro_area) / ($::env(CORE_UTILIZATION) * $width)}]
set height [expr {ceil($height / $row_height) * $row_height}]
puts [format "core %.2f x %.2f um, utilization %.3f" $width $height \
    [expr {($std_area + $macro_area) / ($width * $height)}]]
set core_x $::env(CORE_INSET_X)
set core_y $::env(CORE_INSET_Y)
set core_top [expr {$core_y + $height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$width + 2 * $core_x}] [expr {$height + 2 * $core_y}]] \
    -core_area [list $core_x $core_y [expr {$core_x + $width}] $core_top]

# Tracks
# Metal1 to Metal5 on the cells' own grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# Rings along the north edge with their pins facing south, tap macros along
# the south edge flipped to face north. Both rows start at the west edge, so
# antenna 0 takes the west half and the south-east corner stays free for pins.
set rings {}
set taps {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend rings [$inst getName] }
        RM_IHPSG13_1P_64x64_c2_bm_bist { lappend taps [$inst getName] }
    }
}
if {[llength $rings] != 2 || [llength $taps] != 2} {
    error "expected two ring and two tap macros, found $rings and $taps"
}
set macro_width 784.48
set ring_height 191.34
set east_x [expr {$core_x + ceil(($macro_width + $::env(MACRO_GAP)) / 0.48) * 0.48}]
# The macros' pins miss the track grid whatever the offset, so they are
# placed flush with the edges rather than snapped by place_macro.
set column $core_x
foreach ring [lsort -dictionary $rings] tap [lsort -dictionary $taps] {
    foreach {name orientation y} [list $ring R0 [expr {$core_top - $ring_height}] $tap MX $core_y] {
        set inst [$block findInst $name]
        $inst setOrient $orientation
        $inst setLocation [expr {round($column * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    set column $east_x
}
set macro_east [expr {$east_x + $macro_width}]

# Keep-outs
# Rows are cut with a small halo all round. The pin edges get a deeper
# strip for pin access, and the channel between the two macros of a row
# is closed to cells so that it stays a routing channel.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set ring_bottom [expr {$core_top - $ring_height}]
set tap_top [expr {$core_y + 64.36}]
set west_east [expr {$core_x + $macro_width}]
foreach {x1 y1 x2 y2} [list \
    $core_x [expr {$ring_bottom - $::env(MACRO_PIN_HALO)}] [expr {$macro_east + $::env(MACRO_HALO)}] $ring_bottom \
    $core_x $tap_top [expr {$macro_east + $::env(MACRO_HALO)}] [expr {$tap_top + $::env(MACRO_PIN_HALO)}] \
    $west_east $ring_bottom $east_x $core_top \
    $west_east $core_y $east_x $tap_top] {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Pins
# Every port sits on the free south edge east of the tap macros, two to a
# track position on Metal2 and Metal4, grouped by interface from west to east.
set groups {
    {smp_valid smp_start smp_stop smp_chip* smp_data*}
    {cfg_valid cfg_write cfg_addr* cfg_wdata*}
    {clk rst_n}
    {chp_valid chp_data* chp_rvalid chp_rdata*}
    {bist_en bist_clear bist_write bist_read bist_addr* bist_data bist_fail*}
    {test_mode scan_en scan_in* scan_out*}
}
set names {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}
set layers $::env(PIN_LAYERS)
set position [expr {int(ceil(($macro_east + $::env(MACRO_HALO)) / 0.48))}]
set placed {}
foreach group $groups {
    set slot 0
    foreach pattern $group {
        foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
            if {$name in $placed} continue
            set layer [lindex $layers [expr {$slot % [llength $layers]}]]
            place_pin -pin_name $name -layer $layer -location [list [expr {$position * 0.48}] 0] \
                -pin_size {0.2 1.0} -force_to_die_boundary
            lappend placed $name
            if {[incr slot] % [llength $layers] == 0} {
                incr position
            }
        }
    }
    set position [expr {$position + ($slot % [llength $layers] != 0) + 2}]
}
if {[llength $placed] != [llength $names]} {
    error "ports without a place: [lmap name $names {expr {$name in $placed ? [continue] : $name}}]"
}
if {$position * 0.48 > $core_x + $width} {
    error "pins run past the east edge at [expr {$position * 0.48}] um"
}
puts [format "pins %d from %.2f to %.2f um" [llength $placed] \
    [expr {ceil(($macro_east + $::env(MACRO_HALO)) / 0.48) * 0.48}] [expr {$position * 0.48}]]

check_macros $block
write_db $::env(OUTPUT)
