proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {COMPARE_DB COMPARE_SPEF COMPARE_LIBS COMPARE_SDC COMPARE_COUNT COMPARE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(COMPARE_DB) $::env(COMPARE_SPEF) $::env(COMPARE_LIBS) $::env(COMPARE_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set pairs {}
if {[info exists ::env(COMPARE_PAIRS)] && $::env(COMPARE_PAIRS) ne ""} {
    set stream [open $::env(COMPARE_PAIRS)]
    foreach line [split [read $stream] \n] {
        if {$line eq ""} continue
        if {[llength [split $line \t]] != 2} { fail "pair line not of two fields: $line" }
        lappend pairs [split $line \t]
    }
    close $stream
    if {![llength $pairs]} { fail "no pair in $::env(COMPARE_PAIRS)" }
}
set out $::env(COMPARE_OUT)
file mkdir $out

# DESIGN
# The parasitics are read again after the constraints, as sign-off does, because the constraints ask for clock
# arrivals and the timer keeps each net's reduced model from then on.
suppress_message STA 1212
foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(COMPARE_SDC) {
    source $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(COMPARE_SPEF)

# The warning that core_clk and phy_rx_clk have no common period would land in the redirected reports.
suppress_message STA 1010

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set registers [all_registers -edge_triggered]
set register_data [all_registers -edge_triggered -data_pins]
set report_fields {-format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4}

# ENDPOINTS
set ends [find_timing_paths -path_delay max -from $registers -to $register_data -group_path_count 10000000 \
    -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { fail "no register to register path" }
set stream [open $out/endpoints.tsv w]
puts $stream [join {endpoint startpoint slack_ps} \t]
foreach end $ends {
    puts $stream [join [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
        [format %.4f [expr {[$end slack] * 1e12}]]] \t]
}
close $stream

# PATHS
# Each path is reported again from its start register to its endpoint in the timer's own text, which keeps every
# pin's time to 0.1 fs, and the place and master of every instance on it are written beside.
proc start_of {end} {
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} { return [$pin instance] }
    }
    fail "no register clock pin on the path to [get_full_name [$end pin]]"
}

set places {}
proc note_places {end} {
    global places micron
    set pins [[$end path] pins]
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} { lappend pins {*}[$capture pins] }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $places $name]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} { fail "no instance $name in the database" }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        dict set places $name [list [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y]]
    }
}

# A later search frees the path ends of an earlier one, so each end is read out before the next search.
proc take_paths {label chosen} {
    global out
    set table [open $out/$label.tsv a]
    set taken {}
    foreach end $chosen {
        set start [start_of $end]
        note_places $end
        puts $table [join [list [get_full_name [$end pin]] [get_full_name $start] [format %.4f [expr {[$end slack] * 1e12}]] \
            [format %.4f [expr {[$end target_clk_delay] * 1e12}]]] \t]
        lappend taken [list $start [$end pin]]
    }
    close $table
    return $taken
}

proc report_paths {label taken} {
    global out report_fields
    file delete $out/$label.rpt
    foreach pair $taken {
        lassign $pair start end_pin
        sta::redirect_file_append_begin $out/$label.rpt
        report_checks -path_delay max -from $start -to $end_pin {*}$report_fields
        sta::redirect_file_end
    }
}

set header [join {endpoint start_instance slack_ps capture_latency_ps} \t]
foreach label {worst pairs} {
    set stream [open $out/$label.tsv w]
    puts $stream $header
    close $stream
}
set worst [take_paths worst [lrange $ends 0 [expr {$::env(COMPARE_COUNT) - 1}]]]

# The other layout's worst pairs, timed here from the same start register to the same endpoint.
set paired {}
foreach pair $pairs {
    lassign $pair start_name end_name
    set start [sta::find_instance $start_name]
    set end_pin [sta::find_pin $end_name]
    if {$start eq "NULL" || $start eq ""} { fail "no instance $start_name" }
    if {$end_pin eq "NULL" || $end_pin eq ""} { fail "no pin $end_name" }
    set found [find_timing_paths -path_delay max -from $start -to $end_pin -endpoint_path_count 1]
    if {[llength $found] != 1} { fail "no single path from $start_name to $end_name" }
    lappend paired {*}[take_paths pairs $found]
}

report_paths worst $worst
report_paths pairs $paired

# CONE
# Threshold voltage of every cell in the fan-in cone of the matching register data pins, registers included.
if {[info exists ::env(COMPARE_CONE)] && $::env(COMPARE_CONE) ne ""} {
    set cone_ends [get_pins -quiet $::env(COMPARE_CONE)]
    if {![llength $cone_ends]} { fail "no pin matches $::env(COMPARE_CONE)" }
    set counts [dict create SLVT 0 LVT 0 RVT 0 macro 0]
    foreach cell [get_fanin -to $cone_ends -flat -only_cells] {
        set master [get_property $cell ref_name]
        if {[string match fakeram* $master] || [string match serdes* $master]} {
            dict incr counts macro
        } elseif {[string match *_SL $master]} {
            dict incr counts SLVT
        } elseif {[string match *_L $master]} {
            dict incr counts LVT
        } elseif {[string match *_R $master]} {
            dict incr counts RVT
        } else {
            fail "no threshold voltage in cell name $master"
        }
    }
    set stream [open $out/cone.tsv w]
    puts $stream [join {pattern endpoints SLVT LVT RVT macro} \t]
    puts $stream [join [list $::env(COMPARE_CONE) [llength $cone_ends] {*}[dict values $counts]] \t]
    close $stream
}

set stream [open $out/places.tsv w]
puts $stream [join {instance master x_um y_um} \t]
dict for {name place} $places {
    puts $stream [join [concat $name $place] \t]
}
close $stream
puts "path compare: [llength $ends] register to register endpoints, [llength $worst] worst and [llength $paired] paired paths written to $out"
