# MEMORY CLOCK LEAD
# Sourced twice by the tree stage. Before the tree, each memory clock gate
# leaves the clock net, so the tree builder neither balances it with the
# registers nor builds a tree below it. After the tree, the gates that stand
# together (a bank's four, a pair of count or result memories) get one branch,
# a buffer placed at a tap on the tree and a chain of repeaters along the
# branch's wire to the gates, the last beside the gates. The tap is chosen so
# that the arrival there, with the branch's delay, clocks the memories
# MEMORY_LEAD_PS ahead of the mean clock arrival of the registers that drive
# their inputs, at the fast corner where the memories' hold binds. The branch
# keeps its wire and gates off the tree, whose arrivals then barely move.
#
# Release 2.0 drove each branch's wire, up to 160 um, from the tap buffer
# alone, and the gates' clock pins saw up to 166 ps of slew at the fast
# corner. The repeaters stand at most MEMORY_BRANCH_SPAN apart, the last
# beside the gates.

proc memory_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} { continue }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
                lappend gates [list $inst [$iterm getInst]]
            }
        }
    }
    if {[llength $gates] != 22} { utl::error FLW 915 "Found [llength $gates] memory clock gates, 22 expected." }
    return $gates
}

proc text_of {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    sta::redirect_string_end
}

proc rising_arrival {pin corner clock} {
    set text [text_of [list report_arrival -scene $corner -digits 3 $pin]]
    foreach {-> name late} [regexp -all -inline {\((\S+) \^\) r [-0-9.e]+:([-0-9.e]+)} $text] {
        if {$name eq $clock} { return $late }
    }
    return ""
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The mean arrival of the registers that drive a memory's inputs.
proc launch_arrival {memory corner} {
    set inputs [get_pins -quiet -of_objects [get_cells [$memory getName]] -filter "direction == input && name != clk"]
    set arrivals {}
    set registers {}
    foreach start [get_pins -quiet [get_fanin -to $inputs -flat -startpoints_only]] {
        set cell [get_cells -of_objects $start]
        if {![regexp {^(DFF|SDF)} [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
        dict set registers [get_full_name $cell] 1
    }
    foreach name [dict keys $registers] {
        set at [rising_arrival [get_pins $name/CLK] $corner core_clk]
        if {$at ne ""} { dict set arrivals $name $at }
    }
    if {![dict size $arrivals]} { utl::error FLW 916 "No register drives the inputs of [$memory getName]." }
    return $arrivals
}

if {![info exists ::memory_taps]} {
    set ::memory_taps {}
    foreach pair [memory_gates] {
        set clock_pin [[lindex $pair 0] findITerm CLK]
        if {[[$clock_pin getNet] getName] ne "core_clk"} {
            utl::error FLW 917 "Memory clock gate [[lindex $pair 0] getName] is not on core_clk."
        }
        [lindex $pair 0] setDoNotTouch 0
        $clock_pin disconnect
        lappend ::memory_taps $pair
    }
    utl::info FLW 918 "Took [llength $::memory_taps] memory clock gates off core_clk for the tree."
    return
}

# BRANCHES
# A tap is a pin of a clock buffer within MEMORY_TAP_REACH of the gates. The
# branch's delay from its tap to the memory pins is modelled as a base and a
# slope in ps/um of distance, the slope by the number of gates, the base
# measured after each round. The branch keeps the tap of its best round. The
# field's banks lie over 100 um from the tree's early nets.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(MEMORY_TAP_REACH)]
set lead $::env(MEMORY_LEAD_PS)
set near [ord::microns_to_dbu 15]
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_BRANCH_BUFFER)]
if {$buffer_master eq "NULL"} { utl::error FLW 919 "No master $::env(MEMORY_BRANCH_BUFFER)." }

set branches {}
foreach pair $::memory_taps {
    set box [[lindex $pair 0] getBBox]
    set found -1
    for {set index 0} {$index < [llength $branches]} {incr index} {
        set other_box [[lindex [lindex [lindex $branches $index] 0] 0] getBBox]
        if {abs([$box xCenter] - [$other_box xCenter]) + abs([$box yCenter] - [$other_box yCenter]) <= $near} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        lappend branches [list $pair]
    } else {
        lset branches $found [concat [lindex $branches $found] [list $pair]]
    }
}

proc tap_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} { continue }
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set at [rising_arrival [get_pins $pin] fast core_clk]
            if {$at eq ""} { continue }
            set box [$inst getBBox]
            lappend points [list [$iterm getNet] $at [$box xCenter] [$box yCenter] $pin]
        }
    }
    if {![llength $points]} { utl::error FLW 923 "No clock buffer pin that core_clk reaches." }
    return $points
}

set records {}
set index 0
foreach members $branches {
    set x 0
    set y 0
    set arrivals {}
    foreach pair $members {
        set box [[lindex $pair 0] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        set arrivals [dict merge $arrivals [launch_arrival [lindex $pair 1] fast]]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block memory_clock_buffer_${index}_gates]
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    foreach pair $members {
        set gate [lindex $pair 0]
        $gate setDoNotTouch 0
        [$gate findITerm CLK] connect $net
        $gate setDoNotTouch 1
    }
    set slope [expr {[llength $members] > 2 ? 0.5 : 0.35}]
    lappend records [list $buffer $input $members [mean_of [dict values $arrivals]] [dict size $arrivals] $x $y 40.0 $slope]
    incr index
}

# The branch from its tap: the tap buffer, then repeaters at equal steps on
# the way to the gates, the last of them at the gates' centre.
set ::memory_span [ord::microns_to_dbu $::env(MEMORY_BRANCH_SPAN)]
set ::memory_buffer_master $buffer_master
set ::memory_repeaters {}

proc connect_tap {record tap} {
    set block [ord::get_db_block]
    lassign $record buffer input members launch registers x y
    lassign $tap net px py
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    $buffer setLocation $px $py

    set name [$buffer getName]
    set output [$buffer findITerm Y]
    set gates_net [$block findNet ${name}_gates]
    if {[dict exists $::memory_repeaters $name]} {
        foreach repeater [dict get $::memory_repeaters $name] {
            foreach iterm [$repeater getITerms] {
                set old [$iterm getNet]
                if {$old ne "NULL" && $old ne $gates_net} {
                    $iterm disconnect
                    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
                } elseif {$old ne "NULL"} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $repeater
        }
    }
    if {[$output getNet] ne "NULL"} {
        set old [$output getNet]
        $output disconnect
        if {$old ne $gates_net && [llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }

    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set count [expr {max(1, int(ceil(double($distance) / $::memory_span)))}]
    set chain {}
    set driver $output
    for {set step 1} {$step <= $count} {incr step} {
        set repeater [odb::dbInst_create $block $::memory_buffer_master ${name}_repeater_$step]
        $repeater setLocation [expr {$px + ($x - $px) * $step / $count}] [expr {$py + ($y - $py) * $step / $count}]
        $repeater setPlacementStatus PLACED
        set wire [odb::dbNet_create $block ${name}_wire_$step]
        $wire setSigType CLOCK
        $driver connect $wire
        [$repeater findITerm A] connect $wire
        set driver [$repeater findITerm Y]
        lappend chain $repeater
    }
    $driver connect $gates_net
    dict set ::memory_repeaters $name $chain
}

proc branch_arrival {record} {
    lassign $record buffer input members
    set pins {}
    foreach pair $members {
        set at [rising_arrival [get_pins [[lindex $pair 1] getName]/clk] fast core_clk]
        if {$at eq ""} { utl::error FLW 927 "core_clk does not reach [[lindex $pair 1] getName]/clk." }
        lappend pins $at
    }
    list [mean_of $pins] $pins [rising_arrival [get_pins [$buffer getName]/[[$input getMTerm] getName]] fast core_clk]
}

set points [tap_points]
set best {}
for {set round 1} {$round <= $::env(MEMORY_TAP_ROUNDS)} {incr round} {
    for {set index 0} {$index < [llength $records]} {incr index} {
        lassign [lindex $records $index] buffer input members launch registers x y base slope
        set choice ""
        foreach point $points {
            lassign $point net at px py name
            set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
            if {$distance > $::env(MEMORY_TAP_REACH)} { continue }
            set miss [expr {abs($launch - $lead - ($at + $base + $slope * $distance))}]
            if {$choice eq "" || $miss < [lindex $choice 3]} { set choice [list $net $px $py $miss $name $distance] }
        }
        if {$choice eq ""} { utl::error FLW 928 "No clock buffer within $::env(MEMORY_TAP_REACH) um of [$buffer getName]." }
        connect_tap [lindex $records $index] $choice
        dict set taps $index $choice
    }
    estimate_parasitics -placement
    set points [tap_points]
    set met 0
    for {set index 0} {$index < [llength $records]} {incr index} {
        set record [lindex $records $index]
        lassign $record buffer input members launch registers x y base slope
        lassign [branch_arrival $record] arrival pins tap_arrival
        set choice [dict get $taps $index]
        lset records $index 7 [expr {$arrival - $tap_arrival - $slope * [lindex $choice 5]}]
        set miss [expr {abs($launch - $arrival - $lead)}]
        if {![dict exists $best $index] || $miss < [lindex [dict get $best $index] 0]} { dict set best $index [list $miss $choice] }
        if {$miss <= $::env(MEMORY_LEAD_TOLERANCE_PS)} { incr met }
    }
    utl::info FLW 925 "Memory branches, round $round: $met of [llength $records] within $::env(MEMORY_LEAD_TOLERANCE_PS) ps of the lead."
}

# Each branch back on the tap of its best round.
for {set index 0} {$index < [llength $records]} {incr index} {
    connect_tap [lindex $records $index] [lindex [dict get $best $index] 1]
    dict set taps $index [lindex [dict get $best $index] 1]
}
estimate_parasitics -placement

# One branch at a time, a branch still off the lead tries the next taps, up
# to MEMORY_TAP_TRIES of them, and keeps the first that brings its lead
# closer, since taps near each other move each other's arrivals.
for {set pass 1} {$pass <= 3} {incr pass} {
    set points [tap_points]
    for {set index 0} {$index < [llength $records]} {incr index} {
        set record [lindex $records $index]
        lassign $record buffer input members launch registers x y base slope
        lassign [branch_arrival $record] arrival pins tap_arrival
        set miss [expr {abs($launch - $arrival - $lead)}]
        if {$miss <= $::env(MEMORY_LEAD_TOLERANCE_PS)} { continue }
        set current [dict get $taps $index]
        set base [expr {$arrival - $tap_arrival - $slope * [lindex $current 5]}]
        set choices {}
        foreach point $points {
            lassign $point net at px py name
            if {$name eq [lindex $current 4]} { continue }
            set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
            if {$distance > $::env(MEMORY_TAP_REACH)} { continue }
            set predicted [expr {abs($launch - $lead - ($at + $base + $slope * $distance))}]
            lappend choices [list $net $px $py $predicted $name $distance]
        }
        foreach choice [lrange [lsort -real -index 3 $choices] 0 [expr {$::env(MEMORY_TAP_TRIES) - 1}]] {
            connect_tap $record $choice
            estimate_parasitics -placement
            lassign [branch_arrival $record] arrival
            if {abs($launch - $arrival - $lead) < $miss} {
                dict set taps $index $choice
                break
            }
            connect_tap $record $current
            estimate_parasitics -placement
        }
    }
}

set report [open $::env(REPORTS_DIR)/memory_taps.txt w]
set leads {}
for {set index 0} {$index < [llength $records]} {incr index} {
    set record [lindex $records $index]
    lassign $record buffer input members launch registers
    lassign [branch_arrival $record] arrival pins tap_arrival
    $buffer setDoNotTouch 1
    foreach repeater [dict get $::memory_repeaters [$buffer getName]] { $repeater setDoNotTouch 1 }
    lappend leads [expr {$launch - $arrival}]
    lassign [dict get $taps $index] net px py miss name distance
    puts $report [format "%s tap %s at %.0f um, %d repeaters: %d memories, launch %.1f ps (%d register clock pins), tap %.1f ps, memory clocks %s ps, lead %.1f ps at the fast corner" \
        [$buffer getName] $name $distance [llength [dict get $::memory_repeaters [$buffer getName]]] [llength $members] $launch $registers $tap_arrival \
        [join [lmap value $pins { format %.1f $value }] /] [expr {$launch - $arrival}]]
    foreach pair $members { puts $report "  [[lindex $pair 1] getName]" }
}
close $report
utl::info FLW 926 [format "%d memory branches, lead %.1f to %.1f ps at the fast corner (aim %s ps)." \
    [llength $records] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead]
