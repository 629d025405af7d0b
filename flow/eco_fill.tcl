# FILL ACROSS AN ECO
# eco_fill_take records the fill cells and takes them out; eco_fill_restore
# puts back each one that no cell added since overlaps, under its own name and
# place, and fills the gaps that are left. Cells named in the dict
# start_status are those of the start database.
proc eco_fill_take {} {
    set ::fill_cells {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} {
            lappend ::fill_cells [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
}

proc eco_fill_restore {} {
    set db [ord::get_db]
    set taken [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} { continue }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set ::fill_dropped {}
    set restored 0
    foreach cell $::fill_cells {
        lassign $cell name master x y orient
        set width [[$db findMaster $master] getWidth]
        set clash 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} { set clash 1 }
            }
        }
        if {$clash} {
            lappend ::fill_dropped $name
            continue
        }
        set inst [odb::dbInst_create $::block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    utl::info FLW 970 "Fill: [llength $::fill_cells] cells taken out, $restored put back, [llength $::fill_dropped] under added cells."
}

# Each net's pins and where their cells stand.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Every net whose pins changed or moved since BEFORE loses its wires.
proc eco_unroute {before} {
    set count 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    return $count
}

# Start cells stay where they are while the others are legalized. The
# legalizer still shifted a locked start cell by a site now and then (two of
# 84,000 in the first insertion), so such a cell goes back to its place and
# the added cells are legalized around it again. The stage stops if a start
# cell has moved or changed since the start of this session.
proc eco_legalize {} {
    for {set round 0} {$round < 3} {incr round} {
        foreach inst [$::block getInsts] {
            if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$::block getInsts] {
            if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus [dict get $::start_status [$inst getName]]
            }
        }
        set back 0
        dict for {name place} $::start_places {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { continue }
            lassign $place x y orient master
            if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                $inst setOrient $orient
                $inst setLocation $x $y
                incr back
            }
        }
        utl::info FLW 973 "Legalized; $back start cells put back in their places."
        if {!$back} { break }
    }
    check_placement -verbose
    eco_check_start
}

proc eco_mark_start {} {
    set ::start_places [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            dict set ::start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
    }
}

proc eco_check_start {} {
    set changed 0
    dict for {name place} $::start_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { continue }
        if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
            utl::warn FLW 971 "Start cell $name moved or changed from $place to [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]."
            incr changed
        }
    }
    if {$changed} { utl::error FLW 972 "$changed start cells moved or changed." }
}

# Repair may size, buffer and move the added cells only, and with NETS it
# buffers none of the nets named there either.
proc eco_hold_start {on {nets {}}} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} { $inst setDoNotTouch $on }
    }
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net ne "NULL"} { $net setDoNotTouch $on }
    }
}
