source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT MODE HOLD
# The flow's own constraints hold scan_mode at 0, so paths that only the clock
# muxes' scan input makes, such as scan_in into the receiver's registers, get
# no hold repair there. They are repaired here under the shift constraints.
set ::clock_tree_built 1
load_design 4_2_cts_repair.odb 4_shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose {*}$::env(LAYOUT_HOLD_REPAIR_ARGS)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
