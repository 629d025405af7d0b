source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_5_scan_swap.odb 2_floorplan.sdc

source $::env(FLOW_DIR)/field.tcl
source $::env(FLOW_DIR)/memory_gates.tcl
source $::env(FLOW_DIR)/port_registers.tcl

# Only the scan stitch reads this placement, to order the chains by location.
global_placement -density [place_density_with_lb_addon]
orfs_write_db $::env(RESULTS_DIR)/3_1_place_gp_first.odb
