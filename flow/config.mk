PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = harissa_bde
export DESIGN_NICKNAME = harissa_bde
export PLATFORM = asap7

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
MEMORY_VIEWS = fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach view,$(MEMORY_VIEWS),$(PLATFORM_DIR)/lef/$(view).lef) \
                         $(PROJECT_DIR)/views/serdes_rx_phy.lef
MEMORY_LIBS = $(foreach view,$(MEMORY_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PROJECT_DIR)/views/serdes_rx_phy_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PROJECT_DIR)/views/serdes_rx_phy_ff.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PROJECT_DIR)/views/serdes_rx_phy_ss.lib
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1g.sdc
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# OUTLINE
# The die follows from the synthesized cell area: flow/outline.tcl writes
# DIE_AREA and CORE_AREA into OUTLINE_FILE, which the floorplan reads.
-include $(OUTLINE_FILE)
export FP_UTILIZATION = 0.52
export FP_ASPECT = 1.25
export FP_STRIP_MIN = 4

# FLOORPLAN
export FP_HALO = 1
# Between the two rows of the field: their M4 obstructions are wide metal, which
# wants 72 nm of space; 144 nm leaves room for no M4 wire in between.
export FP_FIELD_GAP = 0.144
export FP_KEEPOUT = 8
export FP_BAND_CHANNEL = 8
export FP_COUNT_WEST = 64
export FP_PREV_EAST = 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_M7_PITCH = 20
export PDN_M8_PITCH = 6
export PDN_M9_PITCH = 20
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# SCAN
export SCAN_CHAINS = 16

# PLACEMENT
export PLACE_DENSITY = 0.68
# The memory clock gates stand within this distance of their memory's clock pin.
export MEMORY_GATE_REACH = 10
# Port registers stand within this distance of their port (um).
export PORT_REGISTER_REACH = 30
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_release.tcl

# SPARE CELLS
# Spares carry this prefix, by which the scan steps, repair and the checks
# know them. Every register lies within the reach (um) of a cluster.
export SPARE_PREFIX = spare_
export SPARE_REACH = 30

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# CLOCK TREE
# SLVT buffers keep the insertion under 350 ps. Skew and slew in ps; a slew
# aim of 60 ps at the slow corner leaves the typical one well under its limit.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                      BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 60
export CTS_CLUSTER_SIZE = 32
# The tree's own nets are held to the clock slew target too, and the tree
# builder's slew aim covers the register pins alone. Release 3.0 left nets of
# up to 354 um of wire between two cells of the tree, with 108 ps of slew at
# the typical corner; no cell of the tree now stands farther than this (um)
# from the cell that drives it.
export CTS_BUF_DISTANCE = 80
export CTS_AXI_DELAY_CELL = BUFx2_ASAP7_75t_SL
# Each memory is clocked this far ahead of the registers that drive its
# inputs at the fast corner, through its gate and a branch placed at a tap on
# the tree within the reach (um). The aim is taken on the tree's estimated
# wires, and the routed leads came out 5 to 15 ps longer without repeaters
# (r2 of runs/012) and 9 to 25 ps longer with them (g1i of runs/015), since
# the router lays the branches' long wires above M5. An aim of 20 ps gave
# 35 ps routed on one bank and a skew of 78.8 ps at the slow corner, against
# the limit of 80. With the tree held to 80 um between its cells (r4c of
# runs/018) the leads came out 0 to 5 ps shorter routed than estimated, two
# branches missed an aim of 12 ps by 6 to 8 ps, bank 2 and the
# previous-result memories were clocked with their input registers at the
# fast corner, and 481 hold buffers stood at memory inputs. An aim of 16 ps,
# with each branch still off it trying its twelve next taps in turn, gave 6 to
# 20 ps routed, 142 hold buffers there and a skew of 40.2 ps at the slow
# corner (r4d).
export MEMORY_LEAD_PS = 16
export MEMORY_LEAD_TOLERANCE_PS = 4
export MEMORY_TAP_REACH = 250
export MEMORY_TAP_ROUNDS = 5
export MEMORY_TAP_TRIES = 12
export MEMORY_BRANCH_BUFFER = BUFx12f_ASAP7_75t_SL
# Repeaters on each branch's wire stand at most this far apart (um), and the
# last stands beside the gates. At 50 um the repeaters' own delay left bank 3
# clocked 11 ps after its input registers at the fast corner (run g1b of
# runs/015) and cost 488 hold buffers at its inputs; at 100 um every lead is
# positive and the gates' clock pins see 21 ps of slew at the typical corner,
# but a branch wire routed to 129 um had 63 ps at a repeater's input.
export MEMORY_BRANCH_SPAN = 80
export CTS_AXI_TOLERANCE = 10

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# The first sign-off of the routed design (runs/004) found the scan_mode tree
# 10% over the 320 ps slew limit of the slow corner, where repair had seen it
# under on estimated wires, so repair aims 20% under the slew and capacitance
# limits. It also found four shift-mode hold misses of up to 14 ps at the fast
# corner; those are left to the ECO rounds on the routed database, which
# repair hold to 3 ps over the requirement: their extraction and the one of
# sign-off differed by 0.06 ps on the worst shift hold path (runs/005).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ECO_HOLD_MARGIN = 3

# FINISH
# The memories and the PHY have no layout of their own; the GDS keeps them as
# empty cells.
export GDS_ALLOW_EMPTY = fakeram.*|serdes_rx_phy
