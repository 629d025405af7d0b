source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp_first.odb 2_floorplan.sdc

# The spares go in after the floorplan's removal of dead logic and after the
# scan swap, and before the stitch, which leaves them out of the chains. The
# reset synchronizers and the port registers stand where the first placement
# put them.
source $::env(FLOW_DIR)/spares.tcl
orfs_write_db $::env(RESULTS_DIR)/3_1_spares.odb
