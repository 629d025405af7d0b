# openroad -exit flow/checks.tcl, with CHECK_LEFS, CHECK_LIBS (slow corner),
# CHECK_DEF (the placed design), CHECK_SDC (one mode's constraints) and
# CHECK_ASYNC_PINS (the black box's pins that have no timing arcs in the mode).
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The committed constraints of one mode are read on the placed netlist, so
# that every name in them is matched against it.
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set sdc_text [sta::redirect_string_end]
if {$read_failed} {
    lappend failures "constraint $sdc: $message"
}
# The timer takes no path to or from a black-box pin without timing arcs, so
# it warns on the bounds that the constraints put on the PHY's asynchronous
# pins. Those warnings, and the synchronizer inputs that such a pin alone
# drives, are passed; every other warning and endpoint fails.
set async_pins $::env(CHECK_ASYNC_PINS)

proc async_pin {name} {
    global async_pins
    foreach pattern $async_pins {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

foreach line [split $sdc_text "\n"] {
    if {![regexp -nocase {warning|error} $line]} { continue }
    if {[regexp {STA-155[14].* '([^']+)' is not a valid (start|end) ?point} $line -> pin] && [async_pin $pin]} { continue }
    lappend failures "constraint $sdc: [string trim $line]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks
set setup_text [sta::redirect_string_end]
proc driven_by_async_pin {endpoint} {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[async_pin [get_full_name $driver]]} { return 1 }
    }
    return 0
}

set passed_endpoints 0
foreach line [split $setup_text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $line]} { continue }
    if {[driven_by_async_pin $line]} {
        incr passed_endpoints
        continue
    }
    lappend failures "timing setup: $line"
}
if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $setup_text -> verb count] && $count != $passed_endpoints} {
    lappend failures "timing setup: $count unconstrained endpoints, of which $passed_endpoints are synchronizer inputs of asynchronous pins"
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid at $x $y"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "FLOW CHECKS FAILED: [llength $failures]"
    exit 1
}
puts "FLOW CHECKS PASSED: [llength $macros] macros, constraints [file tail $sdc]"
