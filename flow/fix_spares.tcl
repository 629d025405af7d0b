# METAL-ONLY FIX ON SPARE CELLS
# Reconnects pins of the routed database as the fix's map (FIX_MAP) gives,
# using spare cells and existing nets only. No cell is added, removed, moved
# or resized. The wiring of every net whose pins change is removed here and
# routed again by flow/fix_route.tcl.
read_db $::env(FIX_IN)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set changed [dict create]
set used [dict create]
set new_nets {}
set clock_sinks {}
set reset_nets {}

proc fix_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 1001 "The fix names $name, which is not in the design." }
    return $inst
}

proc fix_iterm {inst_name pin} {
    set iterm [[fix_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 1002 "$inst_name has no pin $pin." }
    return $iterm
}

proc pin_net {inst_name pin} {
    set net [[fix_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 1003 "$inst_name/$pin is on no net." }
    return [$net getName]
}

proc is_spare {name} {
    return [regexp "^${::prefix}\[gp\]\[0-9\]+_\[a-z0-9\]+_\[0-9\]+\$" $name]
}

proc is_tie {net} {
    return [regexp "^${::prefix}\[gp\]\[0-9\]+_(low|high)\$" [$net getName]]
}

# A spare's input may only leave its tie net, and an output only go from open
# to a new net. Of the other cells, only an input may move, and only to a net
# that a spare drives.
proc fix_pin {inst_name pin net_name} {
    set iterm [fix_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {[is_spare $inst_name]} {
        dict set ::used $inst_name [[[fix_inst $inst_name] getMaster] getName]
        if {[$iterm isInputSignal] && ($old eq "NULL" || ![is_tie $old])} {
            utl::error FLW 1004 "$inst_name/$pin is not on its tie net."
        }
        if {[$iterm isOutputSignal] && $old ne "NULL"} { utl::error FLW 1005 "$inst_name/$pin is in use already." }
    } elseif {![$iterm isInputSignal]} {
        utl::error FLW 1006 "$inst_name/$pin is an output of a cell that is not a spare."
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        lappend ::new_nets $net_name
    }
    # Spares and their tie nets are kept from repair, and are freed for the
    # edit alone.
    set inst [fix_inst $inst_name]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        set net_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    dict set ::changed $net_name 1
}

# The flop's leaf must be a core_clk net reached through clock buffers alone,
# never a clock gate's output or a memory branch.
proc fix_clock {inst_name net_name} {
    set net [$::block findNet $net_name]
    set path {}
    while {1} {
        if {[llength [$net getBTerms]] > 0} { break }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { utl::error FLW 1007 "[$net getName] has no driver." }
        set master [[$driver getMaster] getName]
        if {![string match clkbuf_* [$driver getName]] || ![string match BUF* $master]} {
            utl::error FLW 1008 "$net_name is behind [$driver getName] ($master), not a plain clock buffer."
        }
        lappend path [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    set port [lindex [$net getBTerms] 0]
    if {[$port getName] ne "core_clk"} { utl::error FLW 1009 "$net_name is not on core_clk." }
    lappend ::clock_sinks [list $inst_name $net_name [llength $path]]
}

# The reset net must hang on a reset tree register through buffers and an even
# number of inverters.
proc fix_reset {net_name} {
    set net [$::block findNet $net_name]
    set inversions 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { utl::error FLW 1010 "$net_name does not come from a register." }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {![string match rst_n* [$inst getName]] || [[$driver getMTerm] getName] ne "QN"} {
        utl::error FLW 1011 "$net_name comes from [$inst getName], not a reset tree register."
    }
    if {$inversions % 2 == 0} { utl::error FLW 1012 "$net_name is the inverse of [$inst getName]." }
    lappend ::reset_nets [list $net_name [$inst getName]]
}

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    lappend places_before [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

source $::env(FIX_MAP)

# CHECKS
# Every input of a used spare has left the tie net, and every net that the
# fix touches has one driver and a load.
dict for {name master} $used {
    foreach iterm [[fix_inst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [is_tie [$iterm getNet]]} {
            utl::error FLW 1013 "$name/[[$iterm getMTerm] getName] is still tied."
        }
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    set loads [expr {$loads + [llength [$net getBTerms]]}]
    if {$drivers != 1 || $loads == 0} {
        utl::error FLW 1014 "$name has $drivers drivers and $loads loads."
    }
}
set places_after {}
foreach inst [$block getInsts] {
    lappend places_after [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
if {[llength [$block getInsts]] != $cells_before || $places_after ne $places_before} {
    utl::error FLW 1015 "The fix changed a cell or its place."
}

# WIRES
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# REPORT
set report [open $::env(FIX_REPORT) w]
puts $report "fix [file tail [file dirname $::env(FIX_MAP)]]"
dict for {name master} $used {
    regexp "^${prefix}(\[gp\]\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> cluster type
    puts $report "used $cluster $type $name $master"
}
set left [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $name] || [dict exists $used $name]} { continue }
    regexp "^${prefix}(\[gp\]\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> cluster type
    dict lappend left $cluster $type
}
foreach cluster [lsort [dict keys $left]] {
    set counts {}
    foreach type [lsort -unique [dict get $left $cluster]] {
        lappend counts "$type [llength [lsearch -all [dict get $left $cluster] $type]]"
    }
    puts $report "left $cluster [join $counts {, }]"
}
foreach sink $clock_sinks {
    lassign $sink inst leaf depth
    puts $report "sink $inst $leaf buffers $depth"
}
foreach reset $reset_nets {
    puts $report "reset [lindex $reset 0] from [lindex $reset 1]"
}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set kind [expr {[lsearch $new_nets $name] >= 0 ? "new" : "changed"}]
    puts $report "net $name $kind pins [llength [$net getITerms]]"
}
close $report

set nets [open $::env(FIX_NETS) w]
puts $nets [join [lsort [dict keys $changed]] "\n"]
close $nets

utl::info FLW 1016 "Fix: [dict size $used] spares used, [dict size $changed] nets to route."
write_db $::env(FIX_OUT)
write_def [file rootname $::env(FIX_OUT)].def
