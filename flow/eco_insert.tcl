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

# The start's cells that stay, by name, for the stages after this one too.
set names [open $::env(RESULTS_DIR)/eco_start_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { puts $names $name }
}
close $names

utl::info FLW 963 "[llength $new_cells] cells added ([llength $new_flops] flops), [llength $removed] start cells removed."

# PLACEMENT
# Each new cell starts at the mean of what it connects to: the drivers of its
# inputs and the loads of its outputs, new cells included once they have a
# place. Legalization then moves only the new cells.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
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
puts $report "added [llength $added] cells, of them [llength $new_cells] from the patched netlist and [expr {[llength $added] - [llength $new_cells]}] from repair"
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
