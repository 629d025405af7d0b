#!/usr/bin/env tclsh
# Copies a timing model with one pin's arcs made slower: every cell delay of
# the pin's timing group number GROUP (from 1), or of all its groups (all),
# grows by DELTA in the model's unit.
# Usage: plant_arc.tcl MODEL COPY PIN GROUP DELTA
lassign $argv model copy pin group delta

set file [open $model]
set lines [split [read $file] \n]
close $file

set inside 0
set groups 0
set table 0
set rows 0
set changed 0
set out {}
foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)} $line -> - name]} {
        set inside [expr {$name eq $pin}]
        set groups 0
    }
    if {$inside && [regexp {^\s*timing\s*\(\)} $line]} { incr groups }
    if {$inside && $groups > 0 && ($group eq "all" || $groups == $group) && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set table 1 }
    if {$table && [regexp {values\s*\(} $line]} { set rows 1 }
    if {$rows} {
        set parts [split $line \"]
        for {set i 1} {$i < [llength $parts]} {incr i 2} {
            lset parts $i [join [lmap value [split [lindex $parts $i] ,] { expr {$value + $delta} }] ,]
        }
        set line [join $parts \"]
        incr changed
        if {[regexp {\)} $line]} { set rows 0 }
    }
    if {$table && [regexp {\}} $line]} { set table 0 }
    lappend out $line
}
if {!$changed} {
    puts stderr "no cell delay of timing group $group of $pin in $model"
    exit 1
}

set file [open $copy w]
puts -nonewline $file [join $out \n]
close $file
puts "$changed table rows of timing group $group of $pin made $delta slower in $copy"
