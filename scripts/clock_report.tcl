# Insertion delay from the core_clk pin and skew over every core-clock sink,
# flops and memory clock pins alike, at each corner, against the plan's limits.
# The memory clock pins are also listed apart, each with its lead on the
# registers that drive its inputs. The clock network is traced from every
# clock's source, and the slew at each of its pins is held to the clock slew
# target at the typical corner, class by class, and at the memories also to
# their view's 227 ps. A sink's arrival is its late arrival, derates included.
# Spare flops are counted apart and are never sinks. Exits 1 on a miss or on
# anything it cannot measure.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CLOCK_REPORT_DEF CLOCK_REPORT_LOG CLOCK_REPORT_LEFS CLOCK_REPORT_SDC CLOCK_REPORT_RC CLOCK_INSERTION_PS CLOCK_SKEW_PS
              CLOCK_SLEW_PS CLOCK_REPORT_SLOW_LIBS CLOCK_REPORT_FAST_LIBS CLOCK_REPORT_TYPICAL_LIBS SPARE_PREFIX} {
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

# CLOCK NETWORK
# Every net from each clock's source through buffers, inverters, muxes and
# clock gates down to the register and memory clock pins, and the class of
# each of its pins. A spare flop on a clock net is noted and not followed.
set spare_prefix $::env(SPARE_PREFIX)

# A metal-only fix's report (CLOCK_FIX_REPORT, optional) names each spare flop
# that the fix put on a clock and its leaf. Those are sinks like any register.
set fix_sinks {}
if {[info exists ::env(CLOCK_FIX_REPORT)] && $::env(CLOCK_FIX_REPORT) ne ""} {
    if {![file readable $::env(CLOCK_FIX_REPORT)]} { fail "no fix report $::env(CLOCK_FIX_REPORT)" }
    set file [open $::env(CLOCK_FIX_REPORT)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^sink (\S+) (\S+) } $line -> inst leaf]} { dict set fix_sinks $inst $leaf }
    }
    close $file
    if {![dict size $fix_sinks]} { fail "the fix report $::env(CLOCK_FIX_REPORT) names no sink" }
}
proc fix_sink {inst_name net_name} {
    return [expr {[dict exists $::fix_sinks $inst_name] && [dict get $::fix_sinks $inst_name] eq $net_name}]
}
set network_nets {}
set network_pins {}
set pin_class {}
set spares_reached {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set bterm [$block findBTerm $name]
        set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[$block findITerm $name] getNet]}]
        if {$net eq "NULL"} { fail "the source $name of [get_name $clock] drives no net" }
        lappend queue $net
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $network_nets [$net getName]]} { continue }
    set pins {}
    foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        dict set network_pins $name [get_ports $name]
        dict set pin_class $name tree
        lappend pins $name
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set name [get_full_name $pin]
        if {[string match ${spare_prefix}* [$inst getName]] && [$master isSequential] && ![fix_sink [$inst getName] [$net getName]]} {
            dict set spares_reached $name 1
            continue
        }
        dict set network_pins $name $pin
        lappend pins $name
        if {[$iterm isOutputSignal]} {
            dict set pin_class $name tree
        } elseif {[$master isBlock]} {
            if {![string match fakeram* [$master getName]]} { fail "a clock reaches $name, which is no memory clock pin" }
            dict set pin_class $name memory
        } elseif {[get_property $pin is_register_clock]} {
            dict set pin_class $name register
        } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            fail "a clock reaches $name, a data pin of a register"
        } else {
            dict set pin_class $name [expr {[string match memory_clock_buffer_* [$inst getName]] ? "tap" : "tree"}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    dict set network_nets [$net getName] [list $net $pins]
}

# The clock gate of each memory is the one that drives its clock pin.
dict for {name class} $pin_class {
    if {$class ne "memory"} { continue }
    set gate [[[$block findITerm $name] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![[[$gate getInst] getMaster] isSequential]} { fail "no clock gate drives $name" }
    set clock_pins {}
    foreach iterm [[$gate getInst] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clock_pins "[[$gate getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {[llength $clock_pins] != 1} { fail "the clock gate of $name has [llength $clock_pins] clock pins" }
    set gate_pin [get_full_name [get_pins [lindex $clock_pins 0]]]
    if {![dict exists $pin_class $gate_pin]} { fail "no clock reaches $gate_pin" }
    dict set pin_class $gate_pin gate
}

set classes {tree "clock tree nets" tap "memory branch taps" gate "memory gate clock pins" memory "memory clock pins" \
             register "register clock pins"}
set class_counts {}
foreach {class label} $classes {
    dict set class_counts $class [llength [lsearch -all [dict values $pin_class] $class]]
    if {[dict get $class_counts $class] == 0} { fail "no $label on the clock network" }
}

# SPARES
set spare_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} { continue }
    incr spare_cells
    if {[[$inst getMaster] isSequential]} { incr spare_flops }
}

# SINKS
# Edge-triggered registers that core_clk reaches in this mode, and the
# memories' clock pins. Clock gates lead to sinks and are no sinks themselves.
# A register that no clock reaches cannot be judged, unless it is a spare,
# whose clock pin is tied.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set clocks [dict keys [rising_arrivals $pin slow]]
    if {[string match ${spare_prefix}* $name] && ![dict exists $fix_sinks [file dirname $name]]} {
        if {[llength $clocks]} { dict set spares_reached $name 1 }
        continue
    }
    if {![llength $clocks]} { fail "no clock reaches $name" }
    if {![dict exists $pin_class $name]} { fail "$name is clocked but off the clock network traced from the sources" }
    if {"core_clk" in $clocks} { dict set sinks $name register }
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
puts [format "CLOCK network of %s: %d nets, %d tree net pins, %d memory branch taps, %d memory gates, %d memories, %d registers" \
    [join [lmap clock [all_clocks] { get_name $clock }] ", "] [dict size $network_nets] {*}[dict values $class_counts]]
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
# The worse of the rising and falling slew at each pin of the clock network.
# Every class is judged at the typical corner against the clock slew target,
# and the memories also against their view's 227 ps at every corner.
proc pin_slew {pin corner} {
    set text [report_text [list report_slews -scenes $corner -digits 3 $pin]]
    set found [lmap {-> value} [regexp -all -inline {\s[\^v]\s[-0-9.e]+:([-0-9.e]+)} $text] { set value }]
    if {![llength $found]} { fail "no slew at [get_full_name $pin] in $corner: [string trim $text]" }
    tcl::mathfunc::max {*}$found
}

set slew_limit $::env(CLOCK_SLEW_PS)
set memory_limit 227
set slews {}
foreach corner {typical slow fast} {
    set worst {}
    dict for {name pin} $network_pins {
        set slew [pin_slew $pin $corner]
        dict set slews $name $corner $slew
        set class [dict get $pin_class $name]
        if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} { dict set worst $class [list $slew $name] }
    }
    foreach {class label} $classes {
        lassign [dict get $worst $class] slew name
        set verdict PASS
        if {($corner eq "typical" && $slew > $slew_limit) || ($class eq "memory" && $slew > $memory_limit)} {
            set verdict FAIL
            set missed 1
        }
        if {$class eq "memory"} {
            puts [format "%s slew at %s %5.1f ps at the %s corner (memory view %s ps%s) at %s" $verdict $label $slew $corner \
                $memory_limit [expr {$corner eq "typical" ? ", clock target $slew_limit" : ""}] $name]
        } elseif {$corner ne "typical"} {
            puts [format "  slew at %s %5.1f ps at the %s corner at %s" $label $slew $corner $name]
        } elseif {$class eq "register"} {
            puts [format "%s slew at %s %5.1f ps at the typical corner (limit %s) at %s" $verdict $label $slew $slew_limit $name]
        } else {
            puts [format "%s slew at %s %5.1f ps at the typical corner (clock target %s) at %s" $verdict $label $slew $slew_limit $name]
        }
    }
}

# Each clock net with a pin over the target at the typical corner: its driver,
# load count and wire, the routed length where it is routed, else the
# half-perimeter of its cells.
set over {}
dict for {net_name record} $network_nets {
    lassign $record net pins
    set worst ""
    set count 0
    foreach name $pins {
        set slew [dict get $slews $name typical]
        if {$slew > $slew_limit} { incr count }
        if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $name [dict get $slews $name slow]] }
    }
    if {$count} { lappend over [concat $worst [list $net $count]] }
}
puts [format "  clock nets over the target at the typical corner: %d" [llength $over]]
foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry slew name slow_slew net count
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        set source [format "%s (%s) at %.1f, %.1f um" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set source [format "port %s at %.1f, %.1f um" [[lindex [$net getBTerms] 0] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {[$net getWire] ne "NULL"} {
        utl::redirectStringBegin
        report_wire_length -net [$net getName] -detailed_route
        set text [utl::redirectStringEnd]
        if {![regexp {wire length: ([0-9.]+) ?um} $text -> length]} { fail "no routed length of [$net getName]: [string trim $text]" }
        set wire [format "wire %.1f um" $length]
    } else {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set wire [format "unrouted, cells span %.1f um" [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
    }
    puts [format "  net %s driven by %s: %d loads, %s, %d pins over, slew %5.1f ps at the typical corner and %5.1f ps at the slow corner at %s" \
        [$net getName] $source $loads $wire $count $slew $slow_slew $name]
}

# FIX SINKS
# Each spare flop that a fix names, on its leaf: the leaf's arrivals and skew
# at every corner, and the worst setup and hold slack of the flop's data pin
# and of every register on the leaf.
dict for {inst leaf} $fix_sinks {
    set sink_pin "$inst/CLK"
    if {![dict exists $sinks $sink_pin]} {
        set missed 1
        puts "FAIL fix sink $sink_pin is not a core_clk sink"
        continue
    }
    if {[[[$block findITerm $sink_pin] getNet] getName] ne $leaf} {
        set missed 1
        puts "FAIL fix sink $sink_pin is not on $leaf"
        continue
    }
    set leaf_pins [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    set data_pins {}
    foreach cell [get_cells -of_objects $leaf_pins] {
        set data [get_pins -quiet "[get_full_name $cell]/D"]
        if {$data ne ""} { lappend data_pins $data }
    }
    set flop_data [get_pins -quiet "[get_full_name [get_cells -of_objects [get_pins $sink_pin]]]/D"]
    if {$flop_data eq "" || [llength $data_pins] < 2} { fail "no data pins found for the fix sink $sink_pin or its leaf" }
    puts [format "FIX sink %s on %s with %d other sinks" $sink_pin $leaf [expr {[llength $leaf_pins] - 1}]]
    foreach corner $corners {
        set at [late_arrival [get_pins $sink_pin] $corner core_clk]
        lassign [spread [lmap pin $leaf_pins { late_arrival $pin $corner core_clk }]] low high
        set slacks {}
        foreach {delay label} {max setup min hold} {
            # A path is freed by the next search, so its slack is read at once.
            lappend slacks $label
            foreach to [list $flop_data $data_pins] {
                set path [lindex [find_timing_paths -path_delay $delay -to $to -group_path_count 1 -corner $corner] 0]
                if {$path eq ""} { fail "no $label path to $inst/D or the leaf's registers in $corner" }
                lappend slacks [expr {[$path slack] * 1e12}]
            }
        }
        puts [format "  %-7s insertion %6.1f ps, leaf %6.1f to %6.1f ps (skew %4.1f ps); %s slack %6.1f ps at the flop, %6.1f ps on the leaf; %s %6.1f ps, %6.1f ps" \
            $corner $at $low $high [expr {$high - $low}] {*}$slacks]
    }
}

# Spare flops stay off every clock net, but those that a fix names.
if {[dict size $spares_reached]} {
    set missed 1
    puts [format "FAIL spare flops %d with the prefix %s, %d on a clock net: %s" $spare_flops $spare_prefix \
        [dict size $spares_reached] [join [lrange [dict keys $spares_reached] 0 4] ", "]]
} else {
    puts [format "PASS spare flops %d with the prefix %s (of %d spare cells), none on a clock net but the %d that a fix names" \
        $spare_flops $spare_prefix $spare_cells [dict size $fix_sinks]]
}

if {$missed} { exit 1 }
puts "CLOCK PASS"
exit 0
