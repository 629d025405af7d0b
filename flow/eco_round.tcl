source $::env(SCRIPTS_DIR)/load.tcl

# ECO ROUND ON SIGN-OFF'S EXTRACTION
# One round in one mode on the routed ECO database, timed on the parasitics
# that sign-off's extractor gives for its layout (ECO_SPEF). Where setup comes
# within ECO_SETUP_MARGIN or hold within ECO_HOLD_MARGIN, or a slew or
# capacitance limit is missed,
# the round repairs with every start cell held where and as it is, legalizes
# the added cells, routes the nets whose pins changed and fills again.
set ::clock_tree_built 1
load_design $::env(ECO_IN) $::env(ECO_SDC)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_fill.tcl

# START CELLS
# After a functional ECO, the cells of the release's database, as the
# insertion listed them; in the flow's own rounds (ECO_START_ALL), every cell.
set start_status [dict create]
if {[info exists ::env(ECO_START_ALL)] && $::env(ECO_START_ALL)} {
    foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
} else {
    set names [open $::env(RESULTS_DIR)/eco_start_cells.txt]
    foreach name [split [string trim [read $names]] \n] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { dict set start_status $name [$inst getPlacementStatus] }
    }
    close $names
}

foreach corner [sta::corners] { read_spef -corner [$corner name] $::env(ECO_SPEF) }
read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc misses {} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 980 [format "Worst hold %.2f and setup %.2f in the time unit of the constraints, %d slew and %d capacitance misses." \
        $hold $setup $slew $cap]
    return [expr {$hold < $::env(ECO_HOLD_MARGIN) || $setup < $::env(ECO_SETUP_MARGIN) || $slew > 0 || $cap > 0}]
}

if {![misses]} {
    utl::info FLW 981 "Nothing to repair in this mode."
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
    exit
}

set before [net_pins]
eco_mark_start
eco_fill_take
global_route -start_incremental
eco_hold_start 1
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -case_ports
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -verbose {*}$::env(LAYOUT_HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
eco_hold_start 0
eco_legalize

utl::info FLW 982 "[eco_unroute $before] nets changed; their wires go and are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
eco_fill_restore
check_placement -verbose
eco_check_start
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
