# Top floorplan: four partitions round the band and spine, retimer macros, keep-outs and pins

source flow/scripts/common.tcl
source flow/scripts/scan.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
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
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Scan flops
scan_replace
connect_scan_enable $block

# Cell count and area
set cells 0
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "cells %d (no ABC buffers), standard cells %.0f um2" $cells $std_area]

# Outline
# Two rows of partitions with the band between them. The south row is split
# by the spine, the north row by a narrow gap, and the edge margin holds the
# supply ring.
set partition [$db findMaster $::env(PARTITION)]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set margin $::env(EDGE_MARGIN)
set spine $::env(SPINE_WIDTH)
set gap $::env(NORTH_GAP)
set band $::env(BAND_HEIGHT)
set width [expr {ceil((2 * $partition_width + $spine + 2 * $margin) / 0.48) * 0.48}]
set height [expr {ceil((2 * $partition_height + $band + 2 * $margin) / 0.42) * 0.42}]
set centre [expr {round($width / 2 / 0.48) * 0.48}]
set band_bottom [expr {$margin + $partition_height}]
set band_top [expr {$band_bottom + $band}]
puts [format "die %.2f x %.2f um (%.2f:1), band %.2f to %.2f um" $width $height \
    [expr {$width / $height}] $band_bottom $band_top]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
# Each one is turned so that its port corner, south-east in its own frame,
# faces the band at the centre of the die.
set west_south [expr {$centre - $spine / 2 - $partition_width}]
set west_north [expr {$centre - $gap / 2 - $partition_width}]
set places [list \
    u_carrier0 R0   $west_north [expr {$band_top}] \
    u_carrier1 MY   [expr {$centre + $gap / 2}] [expr {$band_top}] \
    u_carrier2 MX   $west_south $margin \
    u_carrier3 R180 [expr {$centre + $spine / 2}] $margin]
foreach {name orientation x y} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no partition instance $name"
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Retimer macros
# Side by side in the upper part of the band's east half, pins facing south
# towards the logic.
set retimers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(MACROS)} {
        lappend retimers [$inst getName]
    }
}
if {[llength $retimers] != 2} {
    error "expected two retimer macros, found $retimers"
}
set macro_width 784.48
set macro_height 118.78
set pair_width [expr {2 * $macro_width + $::env(MACRO_GAP)}]
# The pair stands at the east end of the core, one halo in, so that its west
# edge clears the north-east partition's pin field.
set x [expr {floor(($width - $margin - $::env(MACRO_HALO) - $pair_width) / 0.48) * 0.48}]
set macro_y [expr {round(($band_top - $::env(RETIMER_CLEARANCE) - $macro_height) / 0.42) * 0.42}]
foreach name [lsort -dictionary $retimers] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width + $::env(MACRO_GAP)}]
}

# Keep-outs
# Logic goes in the band and the spine only. The north gap and the strips
# beside the north partitions stay empty, and so do the channel between the
# retimer macros and a strip along their pin edge.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set retimer_west [expr {$x - $pair_width - $::env(MACRO_GAP)}]
foreach {x1 y1 x2 y2} [list \
    $margin $band_top [expr {$width - $margin}] [expr {$height - $margin}] \
    [expr {$retimer_west + $macro_width}] $macro_y [expr {$retimer_west + $macro_width + $::env(MACRO_GAP)}] $band_top \
    $retimer_west [expr {$macro_y - $::env(MACRO_HALO) - 7.56}] [expr {$retimer_west + $pair_width}] $macro_y] {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set west_free [expr {$west_south - $margin}]
if {$west_free > 0} {
    foreach {x1 x2} [list $margin $west_south [expr {$width - $margin - $west_free}] [expr {$width - $margin}]] {
        odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($margin * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($band_bottom * $dbu)}]
    }
}

# Pin fields
# Each partition brings its ports out on every Metal2 and Metal4 track of a
# 48 um stretch of its edge. With the band's cells and the partition diodes
# packed up to those pins, the detailed router stalled at about 1,400
# markers, all within 25 um of the four pin fields. A strip PIN_KEEPOUT deep
# and PIN_KEEPOUT_SIDE wider than the field on either side stays free of
# cells, so that the port nets fan out over empty rows.
foreach {name orientation x y} $places {
    set inst [$block findInst $name]
    set xs {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$pin getAvgXY] found pin_x
        if {$found} {
            lappend xs [expr {$pin_x / double($dbu)}]
        }
    }
    if {[llength $xs] == 0} {
        error "$name has no placed signal pin"
    }
    set box [$inst getBBox]
    set x1 [expr {[tcl::mathfunc::min {*}$xs] - $::env(PIN_KEEPOUT_SIDE)}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] + $::env(PIN_KEEPOUT_SIDE)}]
    if {[$box yMin] / double($dbu) >= $band_top - 0.01} {
        set y1 [expr {$band_top - $::env(PIN_KEEPOUT)}]
        set y2 $band_top
    } else {
        set y1 $band_bottom
        set y2 [expr {$band_bottom + $::env(PIN_KEEPOUT)}]
    }
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    puts [format "pin field of %s: keep-out %.2f to %.2f um by %.2f to %.2f um" $name $x1 $x2 $y1 $y2]
}

# Spine density
# The despreader's rings sit next to the south partitions' ports at the head
# of the spine, and placement would fill the spine with them, leaving no room
# for its clock buffers, hold buffers and diodes. A partial blockage holds
# the spine to SPINE_DENSITY in global placement, which then removes it.
set spine_west [expr {$centre - $spine / 2}]
set partial [odb::dbBlockage_create $block [expr {round($spine_west * $dbu)}] [expr {round($margin * $dbu)}] \
    [expr {round(($spine_west + $spine) * $dbu)}] [expr {round($band_bottom * $dbu)}]]
$partial setMaxDensity [expr {100.0 * $::env(SPINE_DENSITY)}]

# Pins
# Samples, packets, clock and reset enter on the west edge of the band and
# symbols leave on its east edge, on Metal3 and Metal5. The TAP and scan pins
# sit on the south edge at the foot of the spine, on Metal2 and Metal4.
proc place_edge {block names edge start layers pitch} {
    set dbu [$block getDbUnitsPerMicron]
    set position 0
    foreach name $names {
        set layer [lindex $layers [expr {$position % [llength $layers]}]]
        set offset [expr {$start + ($position / [llength $layers]) * $pitch}]
        switch $edge {
            west { set location [list 0 $offset] }
            east { set location [list [expr {[[$block getDieArea] xMax] / double($dbu)}] $offset] }
            south { set location [list $offset 0] }
        }
        set size [expr {$edge eq "south" ? {0.2 1.0} : {1.0 0.2}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr position
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
proc matching {ports patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    }
    return $found
}
set west [matching $ports {clk rst_n in_valid in_config in_carrier* in_data*}]
set east [matching $ports {out_valid out_config out_data*}]
set south [matching $ports {tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
place_edge $block $west west [expr {round(($band_middle - [llength $west] * 0.42 / 2) / 0.42) * 0.42}] {Metal3 Metal5} 0.84
place_edge $block $east east [expr {round(($band_middle - [llength $east] * 0.42 / 2) / 0.42) * 0.42}] {Metal3 Metal5} 0.84
place_edge $block $south south [expr {$centre - ceil([llength $south] / 2.0) * 0.48}] {Metal2 Metal4} 0.96
set placed [llength [concat $west $east $south]]
if {$placed != [llength $ports]} {
    error "$placed of [llength $ports] ports placed"
}
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"

check_macros $block
write_db $::env(OUTPUT)
