source $::env(SCRIPTS_DIR)/load.tcl

# The constraints are read again behind the tree, so the port budgets count
# from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_cts.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP AND HOLD
# Both corners are loaded, so hold is repaired at the fast corner and setup at
# the slow one in the same passes. The platform's list bars the HB delay
# cells; hold repair may use them, since the memories' inputs need about 50 ps
# of hold at every corner. Hold repair takes the router's arguments for mending
# only the ends that miss the margin (LAYOUT_HOLD_REPAIR_ARGS).
set_dont_use $::env(DONT_USE_CELLS)

# scan_mode is held by case analysis here and would keep its port unbuffered.
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose {*}$::env(LAYOUT_HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
