# The hand-off SDC of one mode at one corner: the signed-off constraints with
# every port delay that counts from a reference register written as a plain
# delay from the clock port, so that the file needs no helper.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_DEF HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# DESIGN
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# SIGNED-OFF CONSTRAINTS
# Read as sign-off reads them, after the tree. Their own variables land in the
# global namespace beside this script's.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} { fail "$::env(HANDOFF_SDC): $message" }
set_propagated_clock [all_clocks]
set sdc $::env(HANDOFF_SDC)
set corner [string toupper $::env(HANDOFF_CORNER)]

# COMMANDS
# The file as whole commands, each with the text it was written as.
set commands {}
set file [open $sdc]
set pending ""
foreach line [split [string trimright [read $file] \n] \n] {
    append pending $line
    if {[info complete "$pending\n"]} {
        lappend commands $pending
        set pending ""
    } else {
        append pending \n
    }
}
close $file
if {$pending ne ""} { fail "$sdc ends inside a command" }

# REFERENCES
# The helper picks the register whose clock arrival, midway between early and
# late, lies nearest the mean over the clock's registers. The timer counts an
# input delay from that register's late arrival for setup and its early one
# for hold, and an output delay the same way, so each delay moves by the
# arrival of its own side.
set references [dict create]
foreach command $commands {
    if {![regexp {^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\w+)\s*\]\s*$} $command -> reference_name clock]} continue
    if {[dict exists $references $reference_name]} { fail "$sdc sets $reference_name from the helper twice" }
    set words [set ::$reference_name]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock
        || [lindex $words 2] ne "-reference_pin"} {
        fail "the helper gave '$words' for $clock, not a reference register: is the clock tree built?"
    }
    set pin [lindex $words 3]
    set pin_name [get_full_name $pin]

    # A line for each clock that reaches the pin, with the early and late
    # arrival of each edge.
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    set found 0
    foreach line [split $report \n] {
        if {[regexp {^\s*\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> line_clock line_early line_late]
            && $line_clock eq $clock} {
            incr found
            set early $line_early
            set late $line_late
        }
    }
    if {$found != 1} { fail "$pin_name has $found rising arrivals of $clock:\n$report" }
    set mean [mean_clock_arrival $clock]
    dict set references $reference_name [dict create clock $clock pin $pin_name early $early late $late mean $mean]
    puts [format "REFERENCE %s %s %s early %.3f late %.3f mean %.3f" $corner $clock $pin_name $early $late $mean]
}
if {![dict size $references]} { fail "$sdc takes no port delay from the helper" }

# REWRITE
# The words of a command as written, without substitution.
proc written_words {command} {
    set words {}
    set word ""
    foreach piece [split [string trim $command] " "] {
        if {$word eq "" && $piece eq ""} continue
        set word [expr {$word eq "" ? $piece : "$word $piece"}]
        if {[info complete $word]} {
            lappend words $word
            set word ""
        }
    }
    if {$word ne ""} { fail "cannot split the command '$command'" }
    return $words
}

set output {}
set groups {}
set exceptions {}
set drop_blank 0
foreach command $commands {
    set trimmed [string trim $command]
    if {$drop_blank && $trimmed eq ""} {
        set drop_blank 0
        continue
    }
    set drop_blank 0

    # The helper goes, and nothing else may be sourced.
    if {[regexp {^source\s+(\S+)$} $trimmed -> path]} {
        if {[file tail $path] ne "sdc.tcl"} { fail "$sdc sources $path, which the views do not carry" }
        set drop_blank [expr {[llength $output] && [lindex $output end] eq ""}]
        continue
    }

    # Each reference becomes a note of the arrival that the delays after it include.
    if {[regexp {^set\s+(\w+)\s+\[\s*at_mean_arrival} $trimmed -> reference_name]} {
        set reference [dict get $references $reference_name]
        lappend output [format "# %s reaches its registers %.3f ps after the port on average at %s, %.3f ps early and %.3f ps late at %s." \
            [dict get $reference clock] [dict get $reference mean] $corner \
            [dict get $reference early] [dict get $reference late] [dict get $reference pin]]
        lappend output "# The delays below count from the port and include that arrival, late for setup and early for hold."
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $command]} {
        fail "cannot rewrite the command '$command'"
    }
    if {[regexp {(^|\s)-ignore_clock_latency(\s|$)} $command]} {
        lappend exceptions [dict create index [llength $output] command $trimmed]
    }

    set used {}
    dict for {reference_name reference} $references {
        if {[regexp "\\\$(\\{$reference_name\\}|$reference_name\\M)" $command]} { lappend used $reference_name }
    }
    if {![llength $used]} {
        lappend output $command
        continue
    }

    # A port delay on a reference, with one -min or -max given as a number and
    # the ports last.
    set pattern "^(\\s*)(set_input_delay|set_output_delay)\\s+\\{\\*\\}\\\$$used\\s+(\[^\\n\]*)\$"
    if {[llength $used] != 1 || ![regexp $pattern $command -> indent delay_command rest]
        || [regexp {(^|\s)-(clock|clock_fall|reference_pin|network_latency_included|source_latency_included)(\s|$)} $rest]
        || [regexp -all {(^|\s)-(min|max)(\s|$)} $rest] != 1
        || ![regexp {^(.*(?:^|\s)-(min|max)\s+)(\S+)(.*)$} $rest -> before side value after]
        || ![string is double -strict $value] || [llength [written_words $after]] != 1} {
        fail "cannot rewrite the command '$command': it must read 'set_input_delay {*}\$$used -min|-max NUMBER PORTS' or the same for outputs"
    }
    set reference [dict get $references $used]
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    set moved [expr {$delay_command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    if {$delay_command eq "set_output_delay" && $side eq "max"} {
        set ports_text [string trim $after]
        set objects [uplevel #0 [list subst $ports_text]]
        set ports [lmap port $objects { get_full_name $port }]
        lappend groups [dict create index [llength $output] clock [dict get $reference clock] late [dict get $reference late] \
            text $ports_text ports $ports objects $objects]
    }
    lappend output [format "%s%s -clock %s %s%.3f%s" $indent $delay_command [dict get $reference clock] $before $moved $after]
}

# BOUNDS THAT IGNORE CLOCK LATENCY
# On a path under set_max_delay -ignore_clock_latency the timer leaves the
# reference arrival out of an output delay, though not out of an input delay,
# and the plain output delays above now carry it. Where such a path ends at
# one of those outputs, the bound gets a second line for them, shorter by the
# late arrival.
proc bound_objects {words option} {
    set at [lsearch -exact $words $option]
    if {$at < 0} { return {} }
    uplevel #0 [list subst [lindex $words $at+1]]
}

set inserts {}
foreach exception $exceptions {
    set command [dict get $exception command]
    set words [written_words $command]
    if {[lindex $words 0] ne "set_max_delay"} { fail "cannot rewrite '$command': only set_max_delay may ignore clock latency here" }
    set options {}
    set bound ""
    set bound_at 0
    for {set i 1} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -ignore_clock_latency {}
            -from - -to - -through {
                if {$word ne "-through" && [dict exists $options $word]} { fail "cannot rewrite '$command': $word twice" }
                dict lappend options $word [lindex $words [incr i]]
            }
            default {
                if {$bound ne "" || ![string is double -strict $word]} { fail "cannot rewrite '$command': unexpected '$word'" }
                set bound $word
                set bound_at $i
            }
        }
    }
    if {$bound eq ""} { fail "cannot rewrite '$command': no bound" }
    set through_words {}
    foreach through [expr {[dict exists $options -through] ? [dict get $options -through] : {}}] {
        lappend through_words -through [uplevel #0 [list subst $through]]
    }

    set lines {}
    foreach group $groups {
        # The outputs that the bound's own endpoints admit.
        set named [bound_objects $words -to]
        set candidates {}
        if {![llength $named]} {
            set candidates [dict get $group objects]
        } else {
            foreach object $named {
                if {[sta::object_type $object] eq "Clock"} {
                    if {[get_name $object] eq [dict get $group clock]} { set candidates [dict get $group objects] }
                } elseif {[get_full_name $object] in [dict get $group ports]} {
                    fail "cannot rewrite '$command': it names the port [get_full_name $object] of a plain delay"
                }
            }
        }
        if {![llength $candidates]} continue

        set query [list -to $candidates -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set starts [bound_objects $words -from]
        if {[llength $starts]} { lappend query -from $starts }
        set found 0
        foreach path_end [find_timing_paths {*}$query {*}$through_words] {
            if {[$path_end is_path_delay]} { set found 1 }
        }
        if {!$found} continue
        if {[dict get $group index] > [dict get $exception index]} {
            fail "cannot rewrite '$command': it comes before the delays of [dict get $group text]"
        }

        set line [lreplace $words $bound_at $bound_at [format %.3f [expr {$bound - [dict get $group late]}]]]
        set at [lsearch -exact $line -to]
        if {$at < 0} {
            lappend line -to [dict get $group text]
        } else {
            lset line $at+1 [dict get $group text]
        }
        lappend lines [join $line " "]
    }
    if {[llength $lines]} {
        dict set inserts [dict get $exception index] [linsert $lines 0 \
            "# The bound above ignores clock latency, so at these outputs it leaves out the arrival that their delays now include."]
    }
}
foreach index [lsort -integer -decreasing [dict keys $inserts]] {
    set output [linsert $output [expr {$index + 1}] {*}[dict get $inserts $index]]
}

# No command may still need the helper.
set text [join $output \n]
if {[regexp {\msource\M|/opt/|at_mean_arrival|mean_clock_arrival} $text]} { fail "the rewritten constraints still need the helper" }

set stamp "# Generated by scripts/handoff_sdc.tcl (make views) from [file tail $sdc] and the routed design at $corner; do not edit."
set file [open $::env(HANDOFF_OUT) w]
puts $file "$stamp\n$text"
close $file
puts "WROTE $::env(HANDOFF_OUT)"
