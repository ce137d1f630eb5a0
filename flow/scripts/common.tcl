# Timing views and checks shared by every stage

# Corners
define_corners slow fast
foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
    set corner_libs $::env(ADDITIONAL_[string toupper $corner]_LIBS)
    if {[info exists ::env(BLOCK_[string toupper $corner]_LIBS)]} {
        lappend corner_libs {*}$::env(BLOCK_[string toupper $corner]_LIBS)
    }
    foreach lib $corner_libs {
        read_liberty -corner $corner $lib
    }
}

# Constraints
# Any STA warning while the SDC is read stops the stage, so that a name
# which matches nothing can't pass unseen.
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp -line {^\[WARNING STA-.*$} $messages warning]} {
        error "constraints: $warning"
    }
}

# Unconstrained endpoints, missing delays and clock faults stop the stage too
proc check_constraints {report} {
    check_setup -verbose > $report
    set file [open $report]
    set findings [string trim [read $file]]
    close $file
    if {$findings ne ""} {
        puts $findings
        error "check_setup found problems, see $report"
    }
}

# Macros
# A macro must be placed and fixed, lie inside the die on the manufacturing
# grid and overlap no other macro.
proc check_macros {block} {
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round(0.005 * $dbu)}]
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid at $x $y"
        }
        foreach {other corners} $boxes {
            lassign $corners x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Supplies
# Every supply pin must be on a supply net, and each net's grid must reach
# its cells. Before placement only the straps themselves can be checked.
proc check_supplies {block {placed 0}} {
    set open {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "supplies: every supply pin on VDD or VSS, grid connected"
}
