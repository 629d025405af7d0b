# Each port's worst setup and hold slack on the routed block at one corner,
# under one SDC, for the hand-off SDC check.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {SLACK_LEFS SLACK_LIBS SLACK_DEF SLACK_SPEF SLACK_SDC SLACK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(SLACK_LEFS) $::env(SLACK_LIBS) $::env(SLACK_DEF) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# DESIGN
foreach lef $::env(SLACK_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SLACK_SDC)} message]} { fail "$::env(SLACK_SDC): $message" }
set_propagated_clock [all_clocks]

# PORTS
# A port that reaches no pin has no path, and the timer's slack there means
# nothing.
set out [open $::env(SLACK_OUT) w]
set block [ord::get_db_block]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} continue
    set port_name [get_full_name $port]
    set net [[$block findBTerm $port_name] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        puts $out "unloaded\t$port_name"
        continue
    }
    puts $out "port\t$port_name\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
puts $out "end"
close $out
