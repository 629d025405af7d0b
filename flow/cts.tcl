source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where M5 has 19.
set_wire_rc -clock -layer M5

# CORE TREE
# The memories are clocked through their own gates, which are tapped from the
# tree once it is built (memory_lead.tcl).
source $::env(FLOW_DIR)/memory_lead.tcl
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
source $::env(FLOW_DIR)/memory_lead.tcl

# AXI TREE
# The AXI registers sit near their west port and get the clock much earlier
# than the core registers. A chain of buffers ahead of the clock mux brings
# the AXI tree to the core tree's mean insertion, so the hand-over between the
# two domains needs little hold padding. The chain is matched at the fast
# corner, where hold is timed: its small cells speed up there more than the
# core tree's long wires, and matched at the slow corner it left the AXI tree
# about 19 ps early at the fast one.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set core_mean [mean_clock_arrival core_clk fast]
set axi_mean [mean_clock_arrival axi_clk fast]
utl::info FLW 970 [format "Before the chain: core_clk %.1f ps, axi_clk %.1f ps mean insertion at the fast corner." $core_mean $axi_mean]

set mux_input [get_pins u_axi_clk_mux.u_mux/A1]
set mux_box [[[ord::get_db_block] findInst u_axi_clk_mux.u_mux] getBBox]
set location [list [ord::dbu_to_microns [$mux_box xMin]] [ord::dbu_to_microns [$mux_box yMin]]]
set chain {}
while {$core_mean - $axi_mean > $::env(CTS_AXI_TOLERANCE)} {
    if {[llength $chain] >= 40} { utl::error FLW 971 "The AXI delay chain reached 40 buffers." }
    set buffer [insert_buffer -buffer_cell $::env(CTS_AXI_DELAY_CELL) -load_pins $mux_input -location $location \
        -buffer_name axi_clk_delay -net_name axi_clk_delay]
    lappend chain $buffer
    set mux_input [get_pins -of_objects $buffer -filter "direction == input"]
    estimate_parasitics -placement
    set axi_mean [mean_clock_arrival axi_clk fast]
}
if {[llength $chain]} { set_dont_touch $chain }
utl::info FLW 972 [format "AXI delay chain of %d buffers: axi_clk %.1f ps against core_clk %.1f ps." \
    [llength $chain] $axi_mean $core_mean]

source $::env(FLOW_DIR)/scan_order.tcl

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
