proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {HOLD_DEF HOLD_LEFS HOLD_LIBS HOLD_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set stage_defs {}
if {[info exists ::env(HOLD_STAGES)]} {
    foreach pair $::env(HOLD_STAGES) {
        if {![regexp {^([^=]+)=(.+)$} $pair -> stage def]} { fail "HOLD_STAGES entry $pair is not STAGE=DEF" }
        lappend stage_defs $stage $def
    }
}
set table [expr {[info exists ::env(HOLD_TABLE)] ? $::env(HOLD_TABLE) : ""}]
if {$table ne "" && (![info exists ::env(HOLD_RC)] || $::env(HOLD_RC) eq "")} { fail "HOLD_RC is not set" }
foreach file [concat $::env(HOLD_DEF) $::env(HOLD_LEFS) $::env(HOLD_LIBS) $::env(HOLD_SDC) [dict values $stage_defs] $table] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set pattern [expr {[info exists ::env(HOLD_NAME)] ? $::env(HOLD_NAME) : {^hold[0-9]+$}}]

# DESIGN
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
# A database keeps the clock nets' layers, which a DEF loses, and the timer
# then prices the tree as the flow did.
if {[file extension $::env(HOLD_DEF)] eq ".odb"} {
    read_db $::env(HOLD_DEF)
} else {
    foreach lef $::env(HOLD_LEFS) {
        read_lef $lef
    }
    read_def $::env(HOLD_DEF)
}
set block [ord::get_db_block]

# ENDPOINTS
# The pins of a buffer's sinks that its group is named after.
proc endpoints {group sinks} {
    set wanted [switch -glob $group {
        "memory inputs" { list memory }
        "output ports" { list port }
        "scan shift*" { list register SI }
        "reset*" { list register RESETN SETN }
        default { list register D }
    }]
    set found {}
    foreach sink $sinks {
        lassign $sink kind inst pin
        if {$kind ne [lindex $wanted 0]} { continue }
        if {$kind eq "register" && $pin ni [lrange $wanted 1 end]} { continue }
        lappend found [expr {$kind eq "port" ? $inst : "$inst/$pin"}]
    }
    return $found
}

# TIMING
# With HOLD_TABLE, the list that an earlier run wrote, this design is timed
# instead on the flow's estimated wires, and the endpoints of each group are
# reported with the parts of their worst hold path.
if {$table ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(HOLD_SDC)
    set_propagated_clock [all_clocks]
    source $::env(HOLD_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    set endpoints [dict create]
    set file [open $table]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name master stage group sinks
        if {$group eq ""} { fail "unparsed line in $table: $line" }
        foreach pin [endpoints $group $sinks] {
            # the timer's names carry no DEF escapes
            dict set endpoints $group [string map {\\ {}} $pin] 1
        }
    }
    close $file
    if {![dict size $endpoints]} { fail "no endpoints in $table" }

    # Path ends go stale once other timing queries run, so each is read out at once.
    set paths {}
    set untimed [dict create]
    dict for {group names} $endpoints {
        set pins {}
        foreach name [dict keys $names] {
            set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
            if {$object eq ""} { fail "$name of $group is not in $::env(HOLD_DEF)" }
            lappend pins $object
        }
        set found {}
        foreach end [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
            set end_pin [get_full_name [get_property $end endpoint]]
            if {[dict exists $found $end_pin]} { continue }
            dict set found $end_pin 1
            set edge [[$end target_clk_edge] time]
            lappend paths [list $group $end_pin [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
                [expr {[$end data_required_time] * 1e12}] [expr {([$end target_clk_delay] - $edge) * 1e12}] \
                [expr {[$end margin] * 1e12}] [get_property $end startpoint] \
                [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
        }
        dict set untimed $group [expr {[llength $pins] - [dict size $found]}]
    }

    # The launching register's clock arrival, where a register launches.
    proc launch {start} {
        if {[get_property $start is_port]} { return "" }
        foreach pin [get_pins -of_objects [$start instance]] {
            if {[get_property $pin is_register_clock]} { return [get_property $pin arrival_min_rise] }
        }
        return ""
    }

    set parts [dict create]
    set pairs [dict create]
    foreach path $paths {
        lassign $path group end_pin slack arrival required capture hold start start_clock end_clock
        dict lappend parts [list $group slack] $slack
        dict lappend parts [list $group hold] $hold
        dict lappend parts [list $group uncertainty] [expr {$required - $capture - $hold}]
        dict incr pairs [list $group "$start_clock>$end_clock"]
        set at [launch $start]
        if {$at ne ""} {
            dict lappend parts [list $group skew] [expr {$capture - $at}]
            dict lappend parts [list $group data] [expr {$arrival - $at}]
        }
    }

    proc typical {group name} {
        if {![dict exists $::parts [list $group $name]]} { return - }
        set values [lsort -real [dict get $::parts [list $group $name]]]
        format %.1f [lindex $values [expr {[llength $values] / 2}]]
    }

    puts "SLACK def $::env(HOLD_DEF), sdc $::env(HOLD_SDC)"
    puts [format "%-40s %9s %7s %8s %8s %8s %8s %8s %8s  %s" group endpoints failing worst median skew data hold uncert "launch>capture"]
    foreach group [lsort [dict keys $endpoints]] {
        if {![dict exists $parts [list $group slack]]} {
            puts [format "%-40s %9d  no hold check in this mode" $group 0]
            continue
        }
        set slacks [dict get $parts [list $group slack]]
        set failing [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
        set clocks [lmap {key count} $pairs { if {[lindex $key 0] eq $group} { list [lindex $key 1] $count } else continue }]
        puts [format "%-40s %9d %7d %8.1f %8s %8s %8s %8s %8s  %s" $group [llength $slacks] $failing \
            [tcl::mathfunc::min {*}$slacks] [typical $group slack] [typical $group skew] [typical $group data] \
            [typical $group hold] [typical $group uncertainty] [join [lsort -integer -decreasing -index 1 $clocks] ", "]]
        if {[dict get $untimed $group]} { puts "  [dict get $untimed $group] endpoints of $group have no hold check in this mode" }
    }
    puts "SLACK PASS"
    exit 0
}

read_sdc $::env(HOLD_SDC)

# Each register's clock in this mode. The clocks that reach a pin are known
# only once timing has been updated.
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1
set domain [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    dict set domain [[sta::sta_to_db_inst [$pin instance]] getName] [join $clocks +]
}

# CELLS
proc repeater {inst} {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc outputs_of {inst} {
    lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }
}

# memory, phy, gate, register or logic
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {[string match fakeram* $name]} { return memory }
        if {$name eq "serdes_rx_phy"} { return phy }
        return block
    }
    if {[string match ICG* $name]} { return gate }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return register }
    }
    return logic
}

proc clock_of {inst} {
    set name [$inst getName]
    if {[dict exists $::domain $name]} { return [dict get $::domain $name] }
    return unclocked
}

# SINKS
# The pins that a hold buffer feeds through repeaters: {kind instance pin
# clock}. Logic on the way is passed only where the buffer reaches no other
# pin, since repair buffers the endpoint's own branch of a net.
proc sinks {inst {through_logic 0}} {
    set found {}
    set nets [lmap iterm [outputs_of $inst] { $iterm getNet }]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] {} {}] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [kind $load]
            if {[repeater $load] || ($kind eq "logic" && $through_logic)} {
                foreach output [outputs_of $load] { lappend nets [$output getNet] }
            } elseif {$kind eq "register"} {
                lappend found [list register [$load getName] $pin [clock_of $load]]
            } elseif {$kind ne "logic"} {
                lappend found [list $kind [$load getName] $pin {}]
            }
        }
    }
    if {![llength $found] && !$through_logic} { return [sinks $inst 1] }
    return $found
}

# SOURCES
# What launches the data that a net carries: the clocks of the registers and
# the input ports behind it, through any logic. Memoized, since cones share.
set source_memo [dict create]
proc sources {net} {
    if {$net eq "NULL"} { return {} }
    set name [$net getName]
    if {[dict exists $::source_memo $name]} { return [dict get $::source_memo $name] }
    dict set ::source_memo $name {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found "port [regsub {\[.*} [$bterm getName] {}]" }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        switch [kind $driver] {
            register { lappend found "register [clock_of $driver]" }
            memory { lappend found "memory" }
            phy { lappend found "phy" }
            logic {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend found {*}[sources [$input getNet]] }
                }
            }
            default { lappend found "[kind $driver] [$driver getName]" }
        }
    }
    set found [lsort -unique $found]
    dict set ::source_memo $name $found
    return $found
}

# GROUPS
# A buffer that reaches a memory pin counts as a memory input, whatever else
# it feeds, because the memories ask for far more hold than a flop. Among
# registers a data pin outranks a scan input, and in a mixed cone an input
# port or a register of another clock outranks the endpoint's own clock.
set domain_name {core_clk core axi_clk AXI phy_rx_clk receiver}

proc domain {clock} {
    if {[dict exists $::domain_name $clock]} { return [dict get $::domain_name $clock] }
    return ""
}

proc group {sinks sources} {
    set kinds [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
    if {"memory" in $kinds} { return "memory inputs" }
    if {$kinds eq "port"} { return "output ports" }
    if {$kinds ne "register"} { return "" }

    set pins [lsort -unique [lmap sink $sinks { lindex $sink 2 }]]
    set clocks [lsort -unique [lmap sink $sinks { lindex $sink 3 }]]
    set to [domain $clocks]
    if {[llength $clocks] != 1 || $to eq ""} { return "" }
    set pin [expr {"D" in $pins ? "D" : $pins}]

    set ports {}
    set from {}
    foreach source $sources {
        lassign $source kind name
        switch $kind {
            port { lappend ports [regsub {^(s_axil|m_axis_res)_.*} $name {\1}] }
            register { lappend from [domain $name] }
            default { return "" }
        }
    }
    set ports [lsort -unique $ports]
    set from [lsort -unique $from]
    if {[llength $ports] > 1 || "" in $from} { return "" }
    if {[llength $ports]} {
        set from [list "[lindex $ports 0] port"]
    } elseif {[llength $from] > 1} {
        set from [lsearch -inline -all -not $from $to]
    }
    if {[llength $from] != 1} { return "" }
    set from [lindex $from 0]

    switch $pin {
        SI { return "scan shift, $from to $to" }
        D {
            if {$from eq $to} { return "$to register to register" }
            if {[string match "* port" $from]} { return "input port, $from to $to" }
            return "hand-over, $from to $to"
        }
        RESETN - SETN { return "reset synchronizer, $from to $to" }
    }
    return ""
}

# STAGES
# The buffers of each earlier stage's DEF, read from its component list.
proc component_names {def pattern} {
    set names [dict create]
    set file [open $def]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {!$inside} { continue }
        if {[string match "END COMPONENTS*" $line]} { break }
        if {[regexp {^\s*-\s+(\S+)\s} $line -> name] && [regexp $pattern $name]} { dict set names $name 1 }
    }
    close $file
    if {!$inside} { fail "no component list in $def" }
    return $names
}

set stage_names {}
dict for {stage def} $stage_defs {
    lappend stage_names $stage [component_names $def $pattern]
}

proc stage_of {name} {
    foreach {stage names} $::stage_names {
        if {[dict exists $names $name]} { return $stage }
    }
    if {![llength $::stage_names]} { return - }
    fail "$name is in none of the stages' DEFs"
}

# CLASSIFY
set rows {}
set buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name]} { continue }
    incr buffers
    if {![repeater $inst]} { fail "$name ([[$inst getMaster] getName]) is not a buffer" }
    set sinks [sinks $inst]
    if {![llength $sinks]} { fail "$name feeds no pin" }
    set driver [input_of $inst]
    set sources [sources [$driver getNet]]
    set group [group $sinks $sources]
    if {$group eq ""} { fail "$name cannot be classified: [llength $sinks] sinks such as {[lrange $sinks 0 2]}, sources {$sources}" }
    lappend rows [list $name [[$inst getMaster] getName] [stage_of $name] $group $sinks $sources]
}
if {!$buffers} { fail "no instance named like $pattern in $::env(HOLD_DEF)" }

# TABLES
set stages [expr {[llength $stage_names] ? [dict keys $stage_names] : {-}}]
set counts [dict create]
set endpoints [dict create]
foreach row $rows {
    lassign $row name master stage group sinks
    dict incr counts [list $group $stage]
    dict incr counts [list $group total]
    dict incr counts [list total $stage]
    dict incr counts [list total total]
    foreach pin [endpoints $group $sinks] { dict set endpoints $group $pin 1 }
}
proc count {group stage} {
    if {[dict exists $::counts [list $group $stage]]} { return [dict get $::counts [list $group $stage]] }
    return 0
}
set groups [lsort [dict keys $endpoints]]

puts "HOLD def $::env(HOLD_DEF), $buffers buffers"
puts [format "%-40s %9s %6s  %s" group endpoints total [join [lmap stage $stages { format %16s $stage }] ""]]
foreach group [concat $groups total] {
    set reached [expr {$group eq "total" ? [tcl::mathop::+ {*}[lmap one $groups { dict size [dict get $endpoints $one] }]] \
                       : [dict size [dict get $endpoints $group]]}]
    puts [format "%-40s %9d %6d  %s" $group $reached [count $group total] \
        [join [lmap stage $stages { format %16d [count $group $stage] }] ""]]
}

if {[info exists ::env(HOLD_OUT)] && $::env(HOLD_OUT) ne ""} {
    set file [open $::env(HOLD_OUT) w]
    foreach row $rows {
        lassign $row name master stage group sinks sources
        puts $file [join [list $name $master $stage $group [lmap sink $sinks { lrange $sink 0 2 }] $sources] \t]
    }
    close $file
}
puts "HOLD PASS"
exit 0
