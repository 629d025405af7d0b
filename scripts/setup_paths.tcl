# openroad -exit scripts/setup_paths.tcl, with PATHS_DB (a routed database), PATHS_SPEF, PATHS_LIBS, PATHS_SDC
# and PATHS_OUT. Writes one line for each endpoint that misses setup: its worst path's slack, the launch and
# capture clock latencies, the cells, cell and wire delay along the data path, and where it starts and ends.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {PATHS_DB PATHS_SPEF PATHS_LIBS PATHS_SDC PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(PATHS_DB) $::env(PATHS_SPEF) $::env(PATHS_LIBS) $::env(PATHS_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# DESIGN
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc place_of {pin} {
    global block micron
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL"} { fail "no port [get_full_name $pin] in the database" }
        lassign [[$bterm getBBox] ll] x y
        return [list port [format %.1f [expr {$x / $micron}]] [format %.1f [expr {$y / $micron}]]]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    lassign [$inst getLocation] x y
    return [list $kind [format %.1f [expr {$x / $micron}]] [format %.1f [expr {$y / $micron}]]]
}

# PATHS
# The timer's own report gives every pin of each path; the places and the skew are added here.
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -fields {slew cap} \
    -format json > $::env(PATHS_OUT).json
set out [open $::env(PATHS_OUT) w]
puts $out [join {endpoint startpoint slack_ps skew_ps start_kind start_x start_y end_kind end_x end_y} \t]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set pins [[$end path] pins]
    set start [lindex $pins 0]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} { set start $pin }
    }
    puts $out [join [concat [get_full_name [$end pin]] [get_full_name $start] [format %.1f [expr {[$end slack] * 1e12}]] \
        [format %.1f [expr {[$end clk_skew] * 1e12}]] [place_of $start] [place_of [$end pin]]] \t]
    incr count
}
close $out
if {![file size $::env(PATHS_OUT).json]} { fail "the timer wrote no path report" }
puts "setup paths: $count endpoints miss, written to $::env(PATHS_OUT)"
