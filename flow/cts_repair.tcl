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
# the slow one in the same passes.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
