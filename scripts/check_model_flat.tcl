# The flat routed block's side of the model check at one corner: each port's
# worst setup and hold slack, and where its budgets count from.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_FLAT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CHECK_FLAT) w]

# REFERENCES
# The port budgets count from the clock's arrival at the register that the
# constraints chose, late for setup and early for hold. The test top has no
# registers, so it gets these arrivals instead.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {![llength $port]} continue
        set name [get_name $clock]
        puts $out "clock\t$name\t[get_full_name $port]"
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { fail "the constraints give $name no reference register" }
        set pin [lindex $words $at+1]
        puts $out "reference\t$name\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
    }
}

# PORTS
# A port that reaches no pin has no path, and the timer's slack there means
# nothing.
set block [ord::get_db_block]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} continue
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        puts $out "unloaded\t$name"
        continue
    }
    puts $out "port\t$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
puts $out "end"
close $out
