# Each port's worst setup and hold slack with the block as its timing model in
# a test top, against the flat routed block's from check_model_flat.tcl at the
# same corner. Exits 1 on a difference over the tolerance, on a port that one
# side lacks, and on anything it cannot read.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CHECK_MODEL CHECK_FLAT CHECK_SDC CHECK_CELL_LIBS CHECK_WORK CHECK_CORNER CHECK_TOLERANCE_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(CHECK_MODEL) $::env(CHECK_FLAT) $::env(CHECK_SDC) $::env(CHECK_CELL_LIBS)] {
    if {![file readable $file]} { fail "cannot read $file" }
}
proc readable {slack} { regexp {^(INF|-?[0-9]+(\.[0-9]+)?)$} $slack }

# FLAT BLOCK
# What crosses the reading of the constraints, which set variables of their
# own, is kept in a namespace.
namespace eval check {
    variable flat [dict create]
    variable unloaded {}
    variable clock_sources [dict create]
    variable references [dict create]
    variable tolerance $::env(CHECK_TOLERANCE_PS)
}
set ended 0
set file [open $::env(CHECK_FLAT)]
foreach line [split [string trimright [read $file] \n] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        clock {
            if {[llength $fields] != 3} { fail "cannot read the line '$line'" }
            dict set check::clock_sources [lindex $fields 2] [lindex $fields 1]
        }
        reference {
            lassign $fields - clock pin late early
            if {[llength $fields] != 5 || ![string is double -strict $late] || ![string is double -strict $early]} {
                fail "cannot read the line '$line'"
            }
            dict set check::references $clock [list $late $early]
        }
        port {
            lassign $fields - name setup hold
            if {[llength $fields] != 4 || ![readable $setup] || ![readable $hold]} { fail "cannot read the line '$line'" }
            dict set check::flat $name [list $setup $hold]
        }
        unloaded {
            if {[llength $fields] != 2} { fail "cannot read the line '$line'" }
            lappend check::unloaded [lindex $fields 1]
            dict set check::flat [lindex $fields 1] {INF INF}
        }
        end { set ended 1 }
        default { fail "cannot read the line '$line'" }
    }
}
close $file
if {!$ended} { fail "$::env(CHECK_FLAT) ends early" }
if {![dict size $check::flat]} { fail "$::env(CHECK_FLAT) has no ports" }

# TEST TOP
# The model stands in a wrapper that brings each of its pins out to a port of
# the same name. Each clock port also reaches a register through a buffer
# whose delay is the arrival at the block's reference register, so that the
# port budgets count from the same time as in the flat block.
foreach lib $::env(CHECK_CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)
set cell [sta::find_liberty_cell harissa_bde]
if {$cell eq "NULL" || $cell eq ""} { fail "$::env(CHECK_MODEL) has no cell harissa_bde" }

set names {}
set declarations {}
set connections {}
set pins [$cell liberty_port_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    set direction [sta::liberty_port_direction $pin]
    if {$direction ni {input output bidirect}} continue
    regsub {\[.*} [$pin bus_name] {} name
    set range ""
    if {[$pin is_bus]} {
        set bits {}
        set members [$pin member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  [dict get {input input output output bidirect inout} $direction] $range$name;"
    lappend connections ".$name\($name\)"
}
$pins finish

set wrapper [open $::env(CHECK_WORK)/test_top.v w]
puts $wrapper "module test_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
dict for {port clock} $check::clock_sources {
    if {$port ni $names || ![dict exists $check::references $clock]} continue
    puts $wrapper "  wire ${clock}_reference;"
    puts $wrapper "  BUFx2_ASAP7_75t_R u_${clock}_delay (.A($port), .Y(${clock}_reference));"
    puts $wrapper "  DFFHQNx1_ASAP7_75t_R u_${clock}_reference (.CLK(${clock}_reference), .D(1'b0));"
}
puts $wrapper "  harissa_bde u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(CHECK_WORK)/test_top.v
link_design test_top

# CONSTRAINTS
# The block's own, with each port delay moved from the register that the
# constraints choose to the test top's register of the same clock.
rename ::set_input_delay ::block_set_input_delay
rename ::set_output_delay ::block_set_output_delay
proc referenced {command args} {
    set words {}
    set clock ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-reference_pin"} {
            incr i
            continue
        }
        if {$word eq "-clock"} { set clock [lindex $args $i+1] }
        lappend words $word
    }
    set reference [get_pins -quiet u_${clock}_reference/CLK]
    if {[llength $reference]} { set words [linsert $words 0 -reference_pin $reference] }
    block_$command {*}$words
}
interp alias {} set_input_delay {} referenced set_input_delay
interp alias {} set_output_delay {} referenced set_output_delay

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

dict for {clock arrivals} $check::references {
    if {![llength [get_cells -quiet u_${clock}_delay]]} continue
    lassign $arrivals late early
    set_timing_derate -cell_delay -early 1.0 [get_cells u_${clock}_delay]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_${clock}_delay]
    set_assigned_delay -cell -max -from [get_pins u_${clock}_delay/A] -to [get_pins u_${clock}_delay/Y] $late
    set_assigned_delay -cell -min -from [get_pins u_${clock}_delay/A] -to [get_pins u_${clock}_delay/Y] $early
}

# COMPARISON
set model [dict create]
foreach port [get_ports *] {
    dict set model [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}

set failed 0
set compared 0
set worst 0.0
set worst_at "none"
puts [format "%-24s %28s %28s" "" "setup flat model diff" "hold flat model diff"]
foreach name [lsort -dictionary [dict keys $check::flat]] {
    if {![dict exists $model $name]} {
        puts [format "%-24s missing from the model  FAIL" $name]
        incr failed
        continue
    }
    if {[dict exists $check::clock_sources $name]} {
        puts [format "%-24s clock, timed through the other ports" $name]
        continue
    }
    set line [format "%-24s" $name]
    set verdict PASS
    foreach kind {setup hold} flat_slack [dict get $check::flat $name] model_slack [dict get $model $name] {
        if {$flat_slack eq "INF" || $model_slack eq "INF"} {
            append line [format " %28s" "$flat_slack $model_slack"]
            if {$flat_slack ne $model_slack} { set verdict FAIL }
            continue
        }
        if {![readable $model_slack]} { fail "cannot read the model's $kind slack '$model_slack' at $name" }
        set difference [expr {abs($flat_slack - $model_slack)}]
        append line [format " %9.2f %9.2f %8.2f" $flat_slack $model_slack $difference]
        if {$difference > $worst} {
            set worst $difference
            set worst_at "$name $kind"
        }
        if {$difference > $check::tolerance} { set verdict FAIL }
    }
    if {$name in $check::unloaded} { append line "  unloaded" }
    puts "$line  $verdict"
    incr compared
    if {$verdict eq "FAIL"} { incr failed }
}
foreach name [lsort -dictionary [dict keys $model]] {
    if {![dict exists $check::flat $name]} {
        puts [format "%-24s missing from the flat block  FAIL" $name]
        incr failed
    }
}

set summary [format "MODEL %s: %d ports compared, worst difference %.2f ps (%s), %d over %s ps or missing" \
    $::env(CHECK_CORNER) $compared $worst $worst_at $failed $check::tolerance]
if {$failed} {
    puts "FAIL $summary"
    exit 1
}
puts "PASS $summary"
