# Each port's worst setup and hold slack under the hand-off SDC against the
# signed-off SDC's, both from port_slacks.tcl on the same routed block, mode
# and corner. Exits 1 on a difference over the tolerance, on a port that one
# side lacks, on a hand-off SDC that still sources a file or names /opt/, and
# on anything it cannot read.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CHECK_SIGNED CHECK_HANDOFF CHECK_HANDOFF_SDC CHECK_LABEL CHECK_TOLERANCE_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [list $::env(CHECK_SIGNED) $::env(CHECK_HANDOFF) $::env(CHECK_HANDOFF_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set tolerance $::env(CHECK_TOLERANCE_PS)
if {![string is double -strict $tolerance]} { fail "CHECK_TOLERANCE_PS is '$tolerance', not a number" }
proc readable {slack} { regexp {^(INF|-INF|-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?)$} $slack }

# HAND-OFF SDC TEXT
set failed 0
set file [open $::env(CHECK_HANDOFF_SDC)]
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {[regexp {\msource\M|/opt/} $line]} {
        puts "$::env(CHECK_HANDOFF_SDC) line $number needs a file outside the views: $line  FAIL"
        incr failed
    }
}
close $file

# SLACKS
proc read_slacks {path} {
    set slacks [dict create]
    set ended 0
    set file [open $path]
    foreach line [split [string trimright [read $file] \n] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port {
                lassign $fields - name setup hold
                if {[llength $fields] != 4 || ![readable $setup] || ![readable $hold]} { fail "$path: cannot read the line '$line'" }
                dict set slacks $name [list $setup $hold]
            }
            unloaded {
                if {[llength $fields] != 2} { fail "$path: cannot read the line '$line'" }
                dict set slacks [lindex $fields 1] unloaded
            }
            end { set ended 1 }
            default { fail "$path: cannot read the line '$line'" }
        }
    }
    close $file
    if {!$ended} { fail "$path ends early" }
    if {![dict size $slacks]} { fail "$path has no ports" }
    return $slacks
}
set signed [read_slacks $::env(CHECK_SIGNED)]
set handoff [read_slacks $::env(CHECK_HANDOFF)]

# COMPARISON
set compared 0
set timed 0
set worst 0.0
set worst_at "none"
puts [format "%-24s %32s %32s" "" "setup signed hand-off diff" "hold signed hand-off diff"]
foreach name [lsort -dictionary [dict keys $signed]] {
    if {![dict exists $handoff $name]} {
        puts [format "%-24s missing under the hand-off SDC  FAIL" $name]
        incr failed
        continue
    }
    set signed_slacks [dict get $signed $name]
    set handoff_slacks [dict get $handoff $name]
    if {$signed_slacks eq "unloaded" || $handoff_slacks eq "unloaded"} {
        set verdict [expr {$signed_slacks eq $handoff_slacks ? "PASS" : "FAIL"}]
        puts [format "%-24s unloaded  %s" $name $verdict]
        if {$verdict eq "FAIL"} { incr failed }
        continue
    }
    set line [format "%-24s" $name]
    set verdict PASS
    foreach kind {setup hold} signed_slack $signed_slacks handoff_slack $handoff_slacks {
        if {$signed_slack in {INF -INF} || $handoff_slack in {INF -INF}} {
            append line [format " %32s" "$signed_slack $handoff_slack"]
            if {$signed_slack ne $handoff_slack} { set verdict FAIL }
            continue
        }
        set difference [expr {abs($signed_slack - $handoff_slack)}]
        append line [format " %10.3f %10.3f %9.3f" $signed_slack $handoff_slack $difference]
        incr timed
        if {$difference > $worst} {
            set worst $difference
            set worst_at "$name $kind"
        }
        if {$difference > $tolerance} { set verdict FAIL }
    }
    puts "$line  $verdict"
    incr compared
    if {$verdict eq "FAIL"} { incr failed }
}
foreach name [lsort -dictionary [dict keys $handoff]] {
    if {![dict exists $signed $name]} {
        puts [format "%-24s missing under the signed-off SDC  FAIL" $name]
        incr failed
    }
}
if {!$timed} { fail "HANDOFF SDC $::env(CHECK_LABEL): no port has a finite slack" }

set summary [format "HANDOFF SDC %s: %d ports compared, %d finite slacks, worst difference %.3f ps (%s), %d failed at %s ps" \
    $::env(CHECK_LABEL) $compared $timed $worst $worst_at $failed $tolerance]
if {$failed} {
    puts "FAIL $summary"
    exit 1
}
puts "PASS $summary"
