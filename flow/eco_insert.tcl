source $::env(SCRIPTS_DIR)/load.tcl

# FUNCTIONAL ECO ON THE ROUTED DATABASE
# The cells of the patched netlist's changed cones (ECO_CONES, written by
# scripts/eco_cones.py) go into the routed and filled database of the release.
# Every start cell stays where it is, and those that no longer drive anything
# are removed. New flops take a clock tree leaf and a scan chain position from
# the nearest flop of their clock.
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)
source $::env(FLOW_DIR)/area.tcl
source $::env(FLOW_DIR)/eco_fill.tcl

set report [open $::env(REPORTS_DIR)/eco_insert.txt w]

set before [net_pins]

# START CELLS
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

eco_mark_start
eco_fill_take
global_route -start_incremental

# NETS
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# An input port's logic hangs on the output of its port buffer.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

set tie_count 0
proc reference_net {reference} {
    lassign $reference kind name pin
    switch -- $kind {
        new { return [new_net $name] }
        port { return [port_net $name] }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { utl::error FLW 960 "ECO reference $name is not in the database." }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "eco_${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        const {
            set master [$::db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $::block $master "eco_tie_[incr ::tie_count]"]
            set net [new_net "eco_tie_net_$::tie_count"]
            [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]] connect $net
            return $net
        }
        default { utl::error FLW 961 "Unknown ECO reference $reference." }
    }
}

# NEW CELLS
# A plain flop of the patched netlist becomes its scan twin, as in the scan swap.
set new_cells {}
set new_flops {}
foreach {name master pins} $eco_cells {
    set twin [scan_twin $master]
    set inst [odb::dbInst_create $block [$db findMaster [expr {$twin eq "" ? $master : $twin}]] $name]
    if {$inst eq "NULL"} { utl::error FLW 962 "Could not create $name of $master." }
    lappend new_cells $inst
    if {$twin ne ""} { lappend new_flops $inst }
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} { continue }
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# CHANGED SINKS
foreach {name pin reference} $eco_reconnect {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [reference_net $reference]
}

# DEAD START CELLS
# A start cell whose outputs reach nothing goes, and so do the nets it leaves
# without a load, until none is left. Flops, macros and physical cells stay.
set removed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} { continue }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
        }
        if {$outputs > 0 && !$loaded} { lappend dead $inst }
    }
    if {![llength $dead]} { break }
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
        lappend removed [$inst getName]
        dict unset start_status [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
}

# TAPS
# A new load on a net of the start slows the start's paths through it. On a
# port's path that moves the block's timing models: the result port's flags,
# tapped by two new gates, made the port's outputs 42 to 58 ps slower at SS.
# Where a start net lies on a port's path (an input port or an output port
# within three gates of it) and keeps start loads, its new
# loads therefore hang on a buffer of their own, placed at the net's driver,
# so that the net gains one buffer input. Other taps stay direct, for
# sign-off's timing of the paths inside to judge.
proc gate {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential]}
}
# Whether a port lies within DEPTH gates of NET, towards the loads (upstream
# 0) or towards the driver (1).
proc port_facing_one {net depth upstream} {
    foreach bterm [$net getBTerms] {
        if {([$bterm getIoType] eq "INPUT") == $upstream} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $upstream} { continue }
        set inst [$iterm getInst]
        if {![gate $inst]} { continue }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] == $upstream} { continue }
            set next [$other getNet]
            if {$next ne "NULL" && ![$next isSpecial] && [port_facing_one $next [expr {$depth - 1}] $upstream]} { return 1 }
        }
    }
    return 0
}
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set tapped [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} { continue }
        if {![dict exists $before [$net getName]]} { continue }
        if {![port_facing_one $net 3 0] && ![port_facing_one $net 3 1]} { continue }
        dict lappend tapped [$net getName] $iterm
    }
}
set tap_cells {}
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {name iterms} $tapped {
    set net [$block findNet $name]
    set driver ""
    set start_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getLocation]
        } elseif {![dict exists $new_names [[$iterm getInst] getName]]} {
            incr start_loads
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set middle [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$bterm getIoType] eq "INPUT"} { set driver $middle } else { incr start_loads }
    }
    if {!$start_loads || $driver eq ""} { continue }
    set index [llength $tap_cells]
    set buffer [odb::dbInst_create $block $tap_master "eco_tap_$index"]
    set output [new_net "eco_tap_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    set spot($buffer) $driver
    lappend tap_cells $buffer
}
utl::info FLW 968 "[llength $tap_cells] start nets tapped through a buffer at their driver."

# The start's cells that stay, by name, for the stages after this one too.
set names [open $::env(RESULTS_DIR)/eco_start_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { puts $names $name }
}
close $names

utl::info FLW 963 "[llength $new_cells] cells of the patched netlist added ([llength $new_flops] flops), [llength $tap_cells] tap buffers, [llength $removed] start cells removed."

# PLACEMENT
# Each new cell starts at the mean of what it connects to: the drivers of its
# inputs and the loads of its outputs, new cells included once they have a
# place. A new flop goes by its inputs alone, since its output has a cycle of
# its own to travel: bde_out's registered flags then sit by the result port
# whose beat they sample, not halfway to the counters (where the new path from
# m_axis_res_tready made that input's setup 19 ps worse at SS). Legalization
# then moves only the new cells.
proc neighbours {inst} {
    set points {}
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
        if {$flop && [$iterm isOutputSignal]} { continue }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} { continue }
            set cell [$other getInst]
            if {[$cell getPlacementStatus] eq "NONE" && ![info exists ::spot($cell)]} { continue }
            lappend points [expr {[info exists ::spot($cell)] ? $::spot($cell) : [$cell getLocation]}]
        }
    }
    return $points
}

for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set points [neighbours $inst]
        if {![llength $points]} { continue }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set spot($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
set patched_count [llength $new_cells]
set new_cells [concat $new_cells $tap_cells]
foreach inst $new_cells {
    if {![info exists spot($inst)]} { utl::error FLW 964 "[$inst getName] connects to nothing placed." }
    $inst setLocation {*}$spot($inst)
    $inst setPlacementStatus PLACED
}

eco_legalize

# CLOCK AND SCAN
# Each new flop takes the clock leaf, scan enable and chain place of the
# nearest start flop that synthesis clocked from the same net, with at most
# ECO_LEAF_SINKS new flops on one leaf. It goes into the chain just ahead of
# that flop.
set leaf_limit $::env(ECO_LEAF_SINKS)
set peers {}
foreach name $eco_clock_peers {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL"} { lappend peers $inst }
}
if {![llength $peers]} { utl::error FLW 965 "No start flop shares the new flops' clock." }
set added_sinks [dict create]
foreach flop [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_flops] {
    lassign [$flop getLocation] x y
    set best ""
    foreach peer $peers {
        set clock [[$peer findITerm CLK] getNet]
        if {[dict exists $added_sinks [$clock getName]] && [dict get $added_sinks [$clock getName]] >= $leaf_limit} { continue }
        lassign [$peer getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $peer
            set best_distance $distance
        }
    }
    set clock [[$best findITerm CLK] getNet]
    dict incr added_sinks [$clock getName]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set scan_in [$best findITerm SI]
    set chain [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $chain
    $scan_in connect [[$flop findITerm QN] getNet]
    puts $report "flop [$flop getName] clock [$clock getName] ahead of [$best getName] at [format %.1f [ord::dbu_to_microns $best_distance]] um"
}

# REPAIR
# Repair sizes and buffers the new cells and nets only: every start cell and
# net is held as it is. Wires are estimated here, so the start's nets are
# timed and repaired on extracted wires in the rounds after this stage.
eco_hold_start 1 [dict keys $before]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
eco_hold_start 0 [dict keys $before]
eco_legalize

# ROUTING
utl::info FLW 966 "[eco_unroute $before] nets changed; their wires go and are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_insert_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

# FILL
eco_fill_restore
check_placement -verbose
eco_check_start

# REPORT
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend added [$inst getName]
    }
}
puts $report "added [llength $added] cells, of them $patched_count from the patched netlist, [llength $tap_cells] tap buffers and [expr {[llength $added] - [llength $new_cells]}] from repair"
puts $report "removed [llength $removed] start cells that drove nothing"
puts $report "fill: [llength $fill_cells] start cells, [llength $fill_dropped] under added cells"
foreach name [lsort $removed] { puts $report "removed $name" }
foreach name [lsort $fill_dropped] { puts $report "fill removed $name" }
foreach name [lsort $added] { puts $report "added $name" }
foreach name [lsort $removed] {
    if {[$block findInst $name] ne "NULL"} { puts $report "reused name $name" }
}
close $report
utl::info FLW 967 "[llength $added] cells added, [llength $removed] start cells and [llength $fill_dropped] fill cells removed."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
