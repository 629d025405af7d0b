# MEMORY CLOCK GATES
# Each memory's clock gate is fixed beside the memory's clock pin, just outside
# the halo on the pin's side, in the nearest row with room. The gate drives the
# pin alone, so its wire stays within a few microns, and repair leaves the gate
# and its output net as they are.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(FP_HALO)]
set reach [ord::microns_to_dbu $::env(MEMORY_GATE_REACH)]

set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} { continue }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

set report [open $::env(REPORTS_DIR)/memory_gates.txt w]
set placed 0
foreach memory [$block getInsts] {
    if {![string match fakeram* [[$memory getMaster] getName]]} { continue }
    set pin [$memory findITerm clk]
    set net [$pin getNet]
    set gate ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        utl::error FLW 911 "The clock pin of [$memory getName] is not driven by a clock gate of its own."
    }

    # Candidate sites outward from the halo, rows nearest the pin first.
    set pin_box [$pin getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
    set memory_box [$memory getBBox]
    set west [expr {abs($pin_x - [$memory_box xMin]) < abs($pin_x - [$memory_box xMax])}]
    set width [[$gate getMaster] getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_y < [$box yMin] - $reach || $pin_y > [$box yMax] + $reach} { continue }
        lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    }
    set spot ""
    foreach entry [lsort -integer -index 1 $rows] {
        set row [lindex $entry 0]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {$west} {
            set x [expr {[$memory_box xMin] - $halo - $width}]
            set step [expr {-$site}]
        } else {
            set x [expr {[$memory_box xMax] + $halo}]
            set step $site
        }
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        if {!$west && $x < [$memory_box xMax] + $halo} { incr x $site }
        while {abs($x + $width / 2 - $pin_x) + abs([$box yMin] - $pin_y) <= $reach} {
            if {$x >= [$box xMin] && $x + $width <= [$box xMax]
                && ![overlaps $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
                set spot [list $x [$box yMin] [$row getOrient]]
                break
            }
            incr x $step
        }
        if {$spot ne ""} { break }
    }
    if {$spot eq ""} { utl::error FLW 912 "No site within $::env(MEMORY_GATE_REACH) um of the clock pin of [$memory getName]." }

    lassign $spot x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    set box [$gate getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    puts $report [format "%s %s at %.3f %.3f, %.2f um from the clock pin" [$gate getName] [$memory getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
    incr placed
}
close $report
if {$placed != 22} { utl::error FLW 913 "Placed $placed memory clock gates, 22 expected." }
utl::info FLW 914 "Fixed $placed memory clock gates beside their clock pins."
