# Top power grid: ring and taps, TopMetal2 over the die, TopMetal1 over band and spine, partition stubs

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
# top's own rows are, and carry the taps' current north and south. Their
# offset puts the band straps in line with the west partitions' straps, so
# that the stubs below can join the two.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) \
    -spacings $::env(RING_SPACING) -core_offsets $::env(RING_OFFSET)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(BAND_STRAP_WIDTH) \
    -pitch $::env(BAND_STRAP_PITCH) -offset $::env(BAND_STRAP_OFFSET) \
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
# Their Metal5 straps reach out to the far edge of any TopMetal1 strap that
# overlaps a macro. The halo keeps the rails' via stacks that much and more
# away, so that their TopVia1 cuts can't come within TV1.b of the macro grid's.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -halo $::env(MACRO_GRID_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
    -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET) -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
set die [$block getDieArea]

# Stubs
# The partitions' straps stop a few microns inside their outline, under its
# blockage, where pdngen doesn't reach. Each strap end on the die edge gets a
# TopMetal1 stub out to its own ring, with TopVia2 cuts onto the ring, and
# each end on the band gets a stub to the band strap in line with it.
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set overlap [expr {round(1.0 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]
set cut_layer [$tech findLayer TopVia2]
set cut [$cut_layer getWidth]
set cut_pitch [expr {$cut + [$cut_layer getSpacing]}]
set enclosure [expr {round(0.5 * $dbu)}]
set cut_rules [odb::dbViaParams]
$cut_rules setBottomLayer $top1
$cut_rules setCutLayer $cut_layer
$cut_rules setTopLayer [$tech findLayer TopMetal2]
foreach side {X Y} span [list $::env(BAND_STRAP_WIDTH) $::env(RING_WIDTH)] {
    $cut_rules set${side}CutSize $cut
    $cut_rules set${side}CutSpacing [$cut_layer getSpacing]
    $cut_rules set${side}BottomEnclosure $enclosure
    $cut_rules set${side}TopEnclosure $enclosure
    set count($side) [expr {(round($span * $dbu) - 2 * $enclosure - $cut) / $cut_pitch + 1}]
}
$cut_rules setNumCutCols $count(X)
$cut_rules setNumCutRows $count(Y)
set cuts [odb::dbVia_create $block stub_cuts]
$cuts setViaParams $cut_rules
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set ring_stubs 0
set band_stubs 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ring_north ""
    set ring_south ""
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" && [$box getWireShapeType] eq "RING"} {
                if {$ring_north eq "" || [$box yMax] > [$ring_north yMax]} { set ring_north $box }
                if {$ring_south eq "" || [$box yMin] < [$ring_south yMin]} { set ring_south $box }
            } elseif {$layer eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set stubs [odb::dbSWire_create $net ROUTED]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
        set outline [$inst getBBox]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set orient [$inst getOrient]
        foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
                # Full straps only, as wide as the band's
                if {[$shape getDX] < round($::env(BAND_STRAP_WIDTH) * $dbu)} continue
                set x1 [expr {[$outline xMin] + [$shape xMin]}]
                set x2 [expr {[$outline xMin] + [$shape xMax]}]
                set y1 [expr {[$outline yMin] + [$shape yMin]}]
                set y2 [expr {[$outline yMin] + [$shape yMax]}]
                if {$orient in {MY R180}} {
                    lassign [list [expr {[$outline xMin] + $width - [$shape xMax]}] \
                                 [expr {[$outline xMin] + $width - [$shape xMin]}]] x1 x2
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {[$outline yMin] + $height - [$shape yMax]}] \
                                 [expr {[$outline yMin] + $height - [$shape yMin]}]] y1 y2
                }
                foreach end {north south} {
                    set edge [expr {$end eq "north" ? [$outline yMax] : [$outline yMin]}]
                    set tip [expr {$end eq "north" ? $y2 : $y1}]
                    if {abs($edge - $tip) > $reach} continue
                    set outer [expr {$end eq "north" ? $edge > $centre_y : $edge < $centre_y}]
                    if {$outer} {
                        set ring [expr {$end eq "north" ? $ring_north : $ring_south}]
                        set far [expr {$end eq "north" ? [$ring yMax] : [$ring yMin]}]
                        set via_y [expr {([$ring yMin] + [$ring yMax]) / 2}]
                    } else {
                        set far ""
                        foreach strap $straps {
                            lassign $strap sx1 sy1 sx2 sy2
                            if {$sx1 != $x1 || $sx2 != $x2} continue
                            if {$end eq "north" && $sy1 >= $edge && $sy1 - $edge < $reach} { set far [expr {$sy1 + $overlap}] }
                            if {$end eq "south" && $sy2 <= $edge && $edge - $sy2 < $reach} { set far [expr {$sy2 - $overlap}] }
                        }
                        if {$far eq ""} continue
                    }
                    set near [expr {$end eq "north" ? $tip - $overlap : $tip + $overlap}]
                    odb::dbSBox_create $stubs $top1 $x1 [expr {min($near, $far)}] $x2 \
                        [expr {max($near, $far)}] STRIPE
                    if {$outer} {
                        odb::dbSBox_create $stubs $cuts [expr {($x1 + $x2) / 2}] $via_y STRIPE
                        incr ring_stubs
                    } else {
                        incr band_stubs
                    }
                }
            }
        }
    }
}
puts "stubs: $ring_stubs from partition straps to the ring, $band_stubs to band straps"
if {$band_stubs == 0} {
    error "no band strap lines up with a partition strap, see BAND_STRAP_OFFSET"
}

# TopVia1 spacing
# pdngen checks no cut of one grid against those of another, so any pair
# closer than TV1.b stops the stage.
set cut_layer [$tech findLayer TopVia1]
set spacing [$cut_layer getSpacing]
set bin [expr {5 * $dbu}]
set cuts {}
array set bins {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            foreach cut [$via getBoxes] {
                if {[$cut getTechLayer] ne $cut_layer} continue
                set rect [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
                              [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
                lappend bins([expr {[lindex $rect 0] / $bin}],[expr {[lindex $rect 1] / $bin}]) [llength $cuts]
                lappend cuts $rect
            }
        }
    }
}
set close {}
foreach key [array names bins] {
    lassign [split $key ,] bx by
    foreach index $bins($key) {
        lassign [lindex $cuts $index] x1 y1 x2 y2
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set near [expr {$bx + $dx}],[expr {$by + $dy}]
                if {![info exists bins($near)]} continue
                foreach other $bins($near) {
                    if {$other <= $index} continue
                    lassign [lindex $cuts $other] a1 b1 a2 b2
                    set gap_x [expr {max($a1 - $x2, $x1 - $a2, 0)}]
                    set gap_y [expr {max($b1 - $y2, $y1 - $b2, 0)}]
                    if {hypot($gap_x, $gap_y) < $spacing} {
                        lappend close [format "(%.3f, %.3f)" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
                    }
                }
            }
        }
    }
}
if {[llength $close]} {
    error "[llength $close] TopVia1 pairs under [expr {$spacing / double($dbu)}] um apart, such as [lrange $close 0 4]"
}
puts "TopVia1: [llength $cuts] cuts, none closer than [expr {$spacing / double($dbu)}] um"

# Taps
# Three taps a rail on each of the ring's TopMetal2 sides, north and south,
# at a sixth, a half and five sixths of the die width.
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
