# Insertion delay from the core_clk pin and skew over every core-clock sink,
# flops and memory clock pins alike, at each corner, against the plan's limits.
# The memory clock pins are also listed apart, each with its lead on the
# registers that drive its inputs, and their slew is held to the memory view's
# 227 ps. A sink's arrival is its late arrival, derates included. Exits 1 on a
# miss or on anything it cannot measure.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CLOCK_REPORT_DEF CLOCK_REPORT_LOG CLOCK_REPORT_LEFS CLOCK_REPORT_SDC CLOCK_REPORT_RC CLOCK_INSERTION_PS CLOCK_SKEW_PS
              CLOCK_SLEW_PS CLOCK_REPORT_SLOW_LIBS CLOCK_REPORT_FAST_LIBS CLOCK_REPORT_TYPICAL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(CLOCK_REPORT_DEF) $::env(CLOCK_REPORT_LEFS) $::env(CLOCK_REPORT_SDC) \
                  $::env(CLOCK_REPORT_SLOW_LIBS) $::env(CLOCK_REPORT_FAST_LIBS) $::env(CLOCK_REPORT_TYPICAL_LIBS)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# DESIGN
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(CLOCK_REPORT_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_REPORT_DEF)

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set port_loads [llength [$port_net getITerms]]
if {$port_loads > 8} { fail "core_clk drives $port_loads pins straight from its port: no clock tree" }

set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted where the clock is routed, else estimated as the flow does, with
# clock wires on M5.
source $::env(CLOCK_REPORT_RC)
if {[$port_net getWire] ne "NULL"} {
    if {![info exists ::env(CLOCK_REPORT_RULES)] || ![file readable $::env(CLOCK_REPORT_RULES)]} {
        fail "the clock is routed but CLOCK_REPORT_RULES names no extraction rules"
    }
    extract_parasitics -ext_model_file $::env(CLOCK_REPORT_RULES)

    # Timing sees the extraction only through a SPEF file.
    set spef [file rootname $::env(CLOCK_REPORT_LOG)].spef
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics estimated
}

proc report_text {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    sta::redirect_string_end
}

# {clock late} of each rising clock edge at a pin.
proc rising_arrivals {pin corner} {
    set text [report_text [list report_arrival -scene $corner -digits 3 $pin]]
    set found {}
    foreach {-> clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.e]+:([-0-9.e]+)} $text] {
        dict set found $clock $late
    }
    return $found
}

proc late_arrival {pin corner clock} {
    set found [rising_arrivals $pin $corner]
    if {![dict exists $found $clock]} { fail "no rising $clock arrival at [get_full_name $pin] in $corner" }
    dict get $found $clock
}

# SINKS
# Edge-triggered registers that core_clk reaches in this mode, and the
# memories' clock pins. Clock gates lead to sinks and are no sinks themselves.
# A register that no clock reaches cannot be judged.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [dict keys [rising_arrivals $pin slow]]
    if {![llength $clocks]} { fail "no clock reaches [get_full_name $pin]" }
    if {"core_clk" in $clocks} { dict set sinks [get_full_name $pin] register }
}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        dict set sinks "[$inst getName]/clk" memory
    }
}
if {[dict size $sinks] == 0} { fail "no core_clk sinks" }

# The registers that drive each memory's inputs, for the memory's lead.
set drivers {}
dict for {name kind} $sinks {
    if {$kind ne "memory"} { continue }
    set memory [file dirname $name]
    set inputs [get_pins -quiet -of_objects [get_cells $memory] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $name]
    set registers {}
    foreach start [get_fanin -to [get_pins $inputs] -flat -startpoints_only] {
        set cell [get_cells -quiet -of_objects $start]
        if {$cell eq "" || ![regexp {^(DFF|SDF)} [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
        dict set registers [get_full_name $cell]/CLK 1
    }
    if {![dict size $registers]} { fail "no register drives the inputs of $memory" }
    dict set drivers $name [dict keys $registers]
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# INSERTION AND SKEW
set insertion_limit $::env(CLOCK_INSERTION_PS)
set skew_limit $::env(CLOCK_SKEW_PS)
set missed 0
set memories [llength [lsearch -all [dict values $sinks] memory]]
puts "CLOCK def $::env(CLOCK_REPORT_DEF), $parasitics parasitics, [dict size $sinks] sinks ($memories memory clock pins)"
foreach corner $corners {
    set arrivals {}
    set latest ""
    set earliest ""
    set memory_arrivals {}
    dict for {name kind} $sinks {
        set at [late_arrival [get_pins $name] $corner core_clk]
        lappend arrivals $at
        if {$kind eq "memory"} { lappend memory_arrivals $at }
        if {$latest eq "" || $at > [lindex $latest 0]} { set latest [list $at $name] }
        if {$earliest eq "" || $at < [lindex $earliest 0]} { set earliest [list $at $name] }
    }
    lassign [spread $arrivals] low high mean
    set skew [expr {$high - $low}]
    set verdict PASS
    if {$high > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        set missed 1
    }
    puts [format "%s corner %-7s insertion %6.1f ps (limit %s) skew %5.1f ps (limit %s) mean %6.1f ps" \
        $verdict $corner $high $insertion_limit $skew $skew_limit $mean]
    puts [format "  latest   %6.1f ps %s" {*}$latest]
    puts [format "  earliest %6.1f ps %s" {*}$earliest]
    lassign [spread $memory_arrivals] low high
    puts [format "  memories %6.1f to %6.1f ps" $low $high]
    set register_arrivals {}
    dict for {name kind} $sinks {
        if {$kind eq "register"} { lappend register_arrivals [late_arrival [get_pins $name] $corner core_clk] }
    }
    lassign [spread $register_arrivals] low high
    puts [format "  registers alone %6.1f to %6.1f ps, skew %5.1f ps" $low $high [expr {$high - $low}]]

    # Lead: the mean arrival of the registers that drive a memory's inputs,
    # less the memory's own.
    set leads {}
    dict for {name registers} $drivers {
        set launch [lindex [spread [lmap pin $registers { late_arrival [get_pins $pin] $corner core_clk }]] 2]
        set at [late_arrival [get_pins $name] $corner core_clk]
        lappend leads [expr {$launch - $at}]
        puts [format "  memory %-34s %6.1f ps, lead %5.1f ps on %d registers" [file dirname $name] $at [expr {$launch - $at}] [llength $registers]]
    }
    lassign [spread $leads] lead_low lead_high lead_mean
    puts [format "  memory lead %5.1f to %5.1f ps, mean %5.1f ps" $lead_low $lead_high $lead_mean]
    set bank3 {}
    set others {}
    foreach name [dict keys $drivers] lead $leads {
        if {[string match u_cal_bank3.* $name]} { lappend bank3 $lead } else { lappend others $lead }
    }
    if {[llength $bank3] && [llength $others]} {
        puts [format "  memory lead %5.1f to %5.1f ps without bank 3, bank 3 %5.1f to %5.1f ps" \
            {*}[lrange [spread $others] 0 1] {*}[lrange [spread $bank3] 0 1]]
    }

    # What the lead costs at the memories' inputs: their worst setup slack in this corner.
    if {$corner eq "slow"} {
        dict for {name registers} $drivers {
            set memory [file dirname $name]
            set inputs [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects [get_cells $memory] -filter "direction == input"] \
                { get_full_name $pin }] $name]
            set worst_end [lindex [find_timing_paths -path_delay max -to [get_pins $inputs] -group_path_count 1 -corner $corner] 0]
            if {$worst_end eq ""} { fail "no setup path to the inputs of $memory" }
            puts [format "  memory %-34s setup slack at its inputs %6.1f ps" $memory [expr {[$worst_end slack] * 1e12}]]
        }
    }

    # The result port registers and the AXI tree, for the port budgets and the hand-over.
    set port_arrivals [lmap pin [get_pins -quiet u_out.port_*/CLK] { late_arrival $pin $corner core_clk }]
    if {[llength $port_arrivals]} {
        lassign [spread $port_arrivals] low high
        puts [format "  result port registers %6.1f to %6.1f ps, %+5.1f ps from the mean at most" $low $high \
            [expr {abs($low - $mean) > abs($high - $mean) ? $low - $mean : $high - $mean}]]
    }
    set axi_arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set found [rising_arrivals $pin $corner]
        if {[dict exists $found axi_clk]} { lappend axi_arrivals [dict get $found axi_clk] }
    }
    if {[llength $axi_arrivals]} {
        lassign [spread $axi_arrivals] low high axi_mean
        puts [format "  axi_clk registers %6.1f to %6.1f ps, mean %6.1f ps against the core's %6.1f ps" $low $high $axi_mean $mean]
    }
}

# SLEW
# The clock slew limit at register clock pins holds at the typical corner.
set slew_limit $::env(CLOCK_SLEW_PS)
set worst ""
dict for {name kind} $sinks {
    set text [report_text [list report_slews -scenes typical -digits 3 [get_pins $name]]]
    if {![regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> slew]} { fail "no slew at $name: [string trim $text]" }
    if {$kind eq "register" && ($worst eq "" || $slew > [lindex $worst 0])} { set worst [list $slew $name] }
}
# The memory clock gates and the branches that feed them: every buffer input
# from the tap down to the gates' clock pins, judged at the typical corner.
set branch_pins {}
dict for {name kind} $sinks {
    if {$kind ne "memory"} { continue }
    set gate [[[$block findITerm $name] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} { fail "no clock gate drives $name" }
    set pin [[$gate getInst] findITerm CLK]
    dict set branch_pins "[[$gate getInst] getName]/CLK" gate
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match memory_clock_buffer_* [[$driver getInst] getName]]} { break }
        set pin [[$driver getInst] findITerm A]
        dict set branch_pins "[[$driver getInst] getName]/A" branch
    }
}
foreach corner {typical slow fast} {
    set gate_worst ""
    set branch_worst ""
    dict for {name kind} $branch_pins {
        set text [report_text [list report_slews -scenes $corner -digits 3 [get_pins $name]]]
        if {![regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> slew]} { fail "no slew at $name: [string trim $text]" }
        if {$kind eq "gate" && ($gate_worst eq "" || $slew > [lindex $gate_worst 0])} { set gate_worst [list $slew $name] }
        if {$kind eq "branch" && ($branch_worst eq "" || $slew > [lindex $branch_worst 0])} { set branch_worst [list $slew $name] }
    }
    set gate_verdict [expr {$corner ne "typical" || [lindex $gate_worst 0] <= $slew_limit ? "PASS" : "FAIL"}]
    if {$gate_verdict eq "FAIL"} { set missed 1 }
    puts [format "%s slew at memory gate clock pins %5.1f ps at the %s corner%s at %s" $gate_verdict [lindex $gate_worst 0] $corner \
        [expr {$corner eq "typical" ? " (clock target $slew_limit)" : ""}] [lindex $gate_worst 1]]
    if {$branch_worst ne ""} {
        puts [format "  branch buffer inputs %5.1f ps at the %s corner at %s" [lindex $branch_worst 0] $corner [lindex $branch_worst 1]]
    }
}
foreach corner {typical slow} {
    set memory_worst ""
    dict for {name kind} $sinks {
        if {$kind ne "memory"} { continue }
        set text [report_text [list report_slews -scenes $corner -digits 3 [get_pins $name]]]
        if {![regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> slew]} { fail "no slew at $name: [string trim $text]" }
        if {$memory_worst eq "" || $slew > [lindex $memory_worst 0]} { set memory_worst [list $slew $name] }
    }
    set memory_verdict [expr {[lindex $memory_worst 0] <= 227 && ($corner ne "typical" || [lindex $memory_worst 0] <= $slew_limit) ? "PASS" : "FAIL"}]
    if {$memory_verdict eq "FAIL"} { set missed 1 }
    puts [format "%s slew at memory clock pins %5.1f ps at the %s corner (memory view 227 ps%s) at %s" $memory_verdict \
        [lindex $memory_worst 0] $corner [expr {$corner eq "typical" ? ", clock target $slew_limit" : ""}] [lindex $memory_worst 1]]
}
set verdict PASS
if {[lindex $worst 0] > $slew_limit} {
    set verdict FAIL
    set missed 1
}
puts [format "%s slew at register clock pins %5.1f ps at the typical corner (limit %s) at %s" $verdict [lindex $worst 0] \
    $slew_limit [lindex $worst 1]]

if {$missed} { exit 1 }
puts "CLOCK PASS"
exit 0
