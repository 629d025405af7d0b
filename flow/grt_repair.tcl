# REPAIR ON GLOBAL ROUTES
# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR) and runs here,
# as the stage would run it, so that hold repair can take the router's
# arguments (LAYOUT_HOLD_REPAIR_ARGS) as it does after the tree.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper {*}$::env(LAYOUT_HOLD_REPAIR_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The stage checked antennas and wrote its report and guides before this repair.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
