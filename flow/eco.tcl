source $::env(SCRIPTS_DIR)/load.tcl

# ECO ON THE ROUTED DATABASE
# One round in one mode: ECO_IN and ECO_OUT are databases, ECO_SDC the mode's
# constraints, all in the results folder. The round times the routed design
# on parasitics extracted from its wires at both corners. Where a setup,
# slew or capacitance limit is missed, or hold comes within ECO_HOLD_MARGIN, it takes the fill out, repairs,
# places the new and resized cells with every other cell locked, reroutes
# the nets whose pins changed or moved, and fills again. With nothing missed
# it writes the database unchanged.
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    # One set of RC rules serves both corners.
    foreach corner [sta::corners] { read_spef -corner [$corner name] $spef }
    # The constraints again, so that the port budgets count from the clock's
    # mean arrival over these wires, as at sign-off.
    read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

proc misses {} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 980 [format "Worst hold %.2f and setup %.2f in the time unit of the constraints, %d slew and %d capacitance misses." \
        $hold $setup $slew $cap]
    return [expr {$hold < $::env(ECO_HOLD_MARGIN) || $setup < 0 || $slew > 0 || $cap > 0}]
}

# Each net's pins and where their cells stand.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

extract [file rootname $::env(ECO_OUT)]_before
if {![misses]} {
    utl::info FLW 981 "Nothing to repair in this mode."
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
    exit
}

set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -case_ports
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose {*}$::env(LAYOUT_HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::info FLW 982 "$rerouted nets changed; their wires go and are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract [file rootname $::env(ECO_OUT)]_after
misses
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
