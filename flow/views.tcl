# The block's abstract and its routed netlists, from the final database.
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$block getName]
set die [$block getDieArea]
set folder $::env(VIEWS_DIR)

# NETLISTS
# Fill, tap and decap cells have supply pins only. The netlist with them
# carries the supply connections, without which they would be bare names.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $folder/$top.v
write_verilog -include_pwr_gnd $folder/${top}_physical.v

# PINS
# A shape is its layer and corners in database units.
proc shape_of {layer box} { list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set signals {}
set supplies [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [shape_of [$box getTechLayer] $box] }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [list [$bterm getSigType] [lsort -dictionary $shapes]]
    } else {
        lappend signals [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
    }
}

# VDD and VSS have block pins on their M9 straps. The abstract gives every
# strap of theirs on M8 and M9 instead, so that the top sees all of its top
# metal.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} { lappend shapes [shape_of [$box getTechLayer] $box] }
        }
    }
    dict set supplies $name [list [$net getSigType] [lsort -unique -dictionary $shapes]]
}

# BUMP SITES
# As the floorplan listed them, each drawn as a square of its strap's width.
set sites [open $::env(VIEWS_BUMP_SITES)]
set bumps [dict create]
foreach line [split [read $sites] \n] {
    if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> name points]} continue
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        set strap {}
        foreach shape [lindex [dict get $supplies $name] 1] {
            lassign $shape strap_layer x0 y0 x1 y1
            if {$strap_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set strap $shape }
        }
        if {$strap eq ""} { utl::error FLW 991 "The $name bump site at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] lies on no $layer strap." }
        set half [expr {min([lindex $strap 3] - [lindex $strap 1], [lindex $strap 4] - [lindex $strap 2]) / 2}]
        dict lappend bumps $name [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
}
close $sites
foreach name {VDD VSS} {
    if {![dict exists $bumps $name]} { utl::error FLW 990 "No bump sites for $name in $::env(VIEWS_BUMP_SITES)." }
}

# OBSTRUCTIONS
# Each of M1 to M7 is covered but for a clearance of two tracks around every
# pin on it, so that the top's wires reach the pins from outside.
proc cover {outline holes} {
    lassign $outline left bottom right top
    set xs [list $left $right]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend xs [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
    }
    set xs [lsort -integer -unique $xs]
    set pieces {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole h0 g0 h1 g1
            if {$h0 < $x1 && $h1 > $x0} { lappend cuts [list [expr {max($bottom, $g0)}] [expr {min($top, $g1)}]] }
        }
        set y $bottom
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut g0 g1
            if {$g0 > $y} { lappend pieces [list $x0 $y $x1 $g0] }
            set y [expr {max($y, $g1)}]
        }
        if {$y < $top} { lappend pieces [list $x0 $y $x1 $top] }
    }

    # Pieces of one height side by side become one.
    set merged {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set joined 0
        for {set i 0} {$i < [llength $merged]} {incr i} {
            lassign [lindex $merged $i] a0 b0 a1 b1
            if {$a1 == $x0 && $b0 == $y0 && $b1 == $y1} {
                lset merged $i [list $a0 $b0 $x1 $b1]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend merged $piece }
    }
    return $merged
}

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set blocked {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set clearance [expr {2 * [[$tech findLayer $layer] getPitch]}]
    set holes {}
    foreach signal $signals {
        foreach shape [lindex $signal 3] {
            lassign $shape pin_layer x0 y0 x1 y1
            if {$pin_layer ne $layer} continue
            lappend holes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
    lappend blocked $layer [cover $outline $holes]
}

# LEF
proc micron {dbu} { format %.3f [ord::dbu_to_microns $dbu] }
proc port {lef shape {class ""}} {
    lassign $shape layer x0 y0 x1 y1
    puts $lef "    PORT"
    if {$class ne ""} { puts $lef "      CLASS $class ;" }
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT [micron $x0] [micron $y0] [micron $x1] [micron $y1] ;"
    puts $lef "    END"
}

set lef [open $folder/$top.lef w]
puts $lef "# Generated by flow/views.tcl (make views) from the routed design; do not edit."
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [micron [$die dx]] BY [micron [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
foreach signal [lsort -dictionary -index 0 $signals] {
    lassign $signal name direction use shapes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    foreach shape $shapes { port $lef $shape }
    puts $lef "  END $name"
}
foreach name [lsort [dict keys $supplies]] {
    lassign [dict get $supplies $name] use shapes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    foreach shape $shapes { port $lef $shape }
    if {[dict exists $bumps $name]} {
        foreach shape [lsort -dictionary [dict get $bumps $name]] { port $lef $shape BUMP }
    }
    puts $lef "  END $name"
}
puts $lef "  OBS"
foreach {layer pieces} $blocked {
    puts $lef "    LAYER $layer ;"
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        puts $lef "      RECT [micron $x0] [micron $y0] [micron $x1] [micron $y1] ;"
    }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
