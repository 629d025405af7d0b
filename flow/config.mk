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
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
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
export FP_KEEPOUT = 8
export FP_BAND_CHANNEL = 8
export FP_COUNT_WEST = 64
export FP_PREV_EAST = 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_M7_PITCH = 20
export PDN_M8_PITCH = 10
export PDN_M9_PITCH = 40
export PDN_M9_OFFSET = 44
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# SCAN
export SCAN_CHAINS = 16

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
