proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return "SDFHx${drive}_ASAP7_75t_$flavour"
    }
    return ""
}

# Standard cells as placed at the start, with each flop that the scan swap
# takes counted at its scan twin's area, and spares at their own. Taps, endcaps and fill are left out.
proc start_cell_area {block} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} { continue }
        set twin [scan_twin [$master getName]]
        if {$twin ne "" && ![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} { set master [$db findMaster $twin] }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Macros with their halos as drawn, and hard placement blockages, clipped to
# the die with overlaps counted once. A halo is stored in the master's frame
# as left, bottom, right and top, so it turns with the macro.
proc blocked_area {block} {
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock] || ![$inst isPlaced]} { continue }
        set box [$inst getBBox]
        lassign {0 0 0 0} left bottom right top
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
            switch [$inst getOrient] {
                R0 {}
                MY { lassign [list $right $left] left right }
                MX { lassign [list $top $bottom] bottom top }
                R180 { lassign [list $right $left $top $bottom] left right bottom top }
                default { error "[$inst getName] is turned [$inst getOrient]" }
            }
        }
        lappend boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                           [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { continue }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set clipped {}
    set edges [list [$die xMin] [$die xMax]]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, [$die xMin])}]
        set y1 [expr {max($y1, [$die yMin])}]
        set x2 [expr {min($x2, [$die xMax])}]
        set y2 [expr {min($y2, [$die yMax])}]
        if {$x2 > $x1 && $y2 > $y1} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend edges $x1 $x2
        }
    }

    set area 0
    set edges [lsort -integer -unique $edges]
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set spans {}
        foreach box $clipped {
            if {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x2} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set covered 0
        set reach -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$high <= $reach} { continue }
            set covered [expr {$covered + $high - max($low, $reach)}]
            set reach $high
        }
        set area [expr {$area + double($x2 - $x1) * $covered}]
    }
    set micron [$block getDbUnitsPerMicron]
    return [expr {$area / $micron / $micron}]
}
