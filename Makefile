include tools/tools.mk
include tools/layout.mk

# LAYOUT
# Each stage keeps a sum of its inputs (the database it starts from, its
# scripts and its part of flow/config.mk) and runs again only when that sum
# changes. The flow writes a database after every stage.
FLOW_VARIANT ?= base
FLOW_THREADS ?= 4
FLOW_NETLIST ?= $(SYNTH_DIR)/harissa_bde.v
FLOW_WORK = $(CURDIR)/build/flow

# The layout closes at the 1 GHz grade, and the 900 MHz grade signs off the
# same layout. Synthesis keeps the 900 MHz constraints: at 1 GHz it took the
# start cells past the outline's bound (plan, Revision 3.0). The flow's copy
# leaves scan_en free, so that the shift paths get hold repair too.
FLOW_CONSTRAINTS ?= constraints/func_1g.sdc
FLOW_SDC ?= $(FLOW_WORK)/constraints/$(notdir $(FLOW_CONSTRAINTS))

$(FLOW_SDC): $(FLOW_CONSTRAINTS)
	mkdir -p $(@D)
	grep -v 'set_case_analysis .* scan_en' $< > $@
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/harissa_bde/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/harissa_bde/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The outline follows each synthesis until RTL freeze. make freeze-outline
# then copies it to flow/outline.mk, which the floorplan takes from there on.
FLOW_OUTLINE = $(if $(wildcard flow/outline.mk),$(CURDIR)/flow/outline.mk,$(FLOW_RESULTS)/outline.mk)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(LAYOUT_EXE) OUTLINE_FILE=$(FLOW_OUTLINE)
ORFS_RUN = $(ORFS) run RUN_SCRIPT

# Lines of flow/config.mk above its first section and in the named sections.
settings = $(shell awk -v want='^\# ($(1))$$' '/^\# [A-Z ]+$$/ { seen = 1; on = ($$0 ~ want) } !seen || on' flow/config.mk)

# The spares' name prefix, by which the checks tell them apart.
SPARE_PREFIX := $(shell awk '$$1 == "export" && $$2 == "SPARE_PREFIX" { print $$4 }' flow/config.mk)

VIEWS = views/serdes_rx_phy.lef views/serdes_rx_phy_ss.lib views/serdes_rx_phy_ff.lib

.PHONY: outline freeze-outline floorplan place cts grt route final gds clock-report clock-report-fails clock-report-slew-fails layout-picture check-layout check-layout-fails
.PHONY: check-flow check-flow-fails hold-report hold-report-fails function test

$(FLOW_STAMPS)/%.sha256: FORCE
	$(call stamp,$(filter-out FORCE,$^),$(STAGE_SETTINGS) $(LAYOUT_EXE))

# SYNTHESIZED NETLIST
$(FLOW_STAMPS)/1_synth.sha256: $(FLOW_NETLIST) $(FLOW_SDC) $(VIEWS)
$(FLOW_STAMPS)/1_synth.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES)
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/1_synth.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# OUTLINE
$(FLOW_STAMPS)/outline.sha256: $(FLOW_RESULTS)/1_synth.odb flow/outline.tcl flow/area.tcl flow/macros.tcl
$(FLOW_STAMPS)/outline.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|OUTLINE|FLOORPLAN)
$(FLOW_RESULTS)/outline.mk: $(FLOW_STAMPS)/outline.sha256
	$(ORFS_RUN)=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline

outline: $(FLOW_RESULTS)/outline.mk
	@cat $(FLOW_REPORTS)/outline.txt

freeze-outline: $(FLOW_RESULTS)/outline.mk
	cp $< flow/outline.mk

# FLOORPLAN
$(FLOW_STAMPS)/2_1_floorplan.sha256: $(FLOW_RESULTS)/1_synth.odb $(FLOW_OUTLINE) flow/layer_rc.tcl
$(FLOW_STAMPS)/2_1_floorplan.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/2_1_floorplan.sha256
	$(ORFS) do-2_1_floorplan

$(FLOW_STAMPS)/2_2_floorplan_macro.sha256: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl
$(FLOW_STAMPS)/2_2_floorplan_macro.sha256: STAGE_SETTINGS = $(call settings,FLOORPLAN)
$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_STAMPS)/2_2_floorplan_macro.sha256
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_STAMPS)/2_3_floorplan_tapcell.sha256: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/taps.tcl
$(FLOW_STAMPS)/2_3_floorplan_tapcell.sha256: STAGE_SETTINGS = $(call settings,FLOORPLAN)
$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_STAMPS)/2_3_floorplan_tapcell.sha256
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_STAMPS)/2_4_floorplan_pdn.sha256: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/pins.tcl flow/supply.tcl
$(FLOW_STAMPS)/2_4_floorplan_pdn.sha256: STAGE_SETTINGS = $(call settings,FLOORPLAN|POWER GRID|SCAN)
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/2_4_floorplan_pdn.sha256
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	ODB_FILE=$@ DEF_FILE=$(@:.odb=.def) $(ORFS_RUN)=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# SCAN AND PLACEMENT
$(FLOW_STAMPS)/2_5_scan_swap.sha256: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_swap.tcl flow/area.tcl
$(FLOW_STAMPS)/2_5_scan_swap.sha256: STAGE_SETTINGS = $(call settings,SCAN|SPARE CELLS)
$(FLOW_RESULTS)/2_5_scan_swap.odb: $(FLOW_STAMPS)/2_5_scan_swap.sha256
	$(ORFS_RUN)=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=2_5_scan_swap
	ODB_FILE=$@ DEF_FILE=$(@:.odb=.def) $(ORFS_RUN)=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_5_scan_swap_def

$(FLOW_STAMPS)/3_1_place_gp_first.sha256: $(FLOW_RESULTS)/2_5_scan_swap.odb flow/place_first.tcl flow/field.tcl flow/memory_gates.tcl flow/port_registers.tcl
$(FLOW_STAMPS)/3_1_place_gp_first.sha256: STAGE_SETTINGS = $(call settings,FLOORPLAN|PLACEMENT)
$(FLOW_RESULTS)/3_1_place_gp_first.odb: $(FLOW_STAMPS)/3_1_place_gp_first.sha256
	$(ORFS_RUN)=$(CURDIR)/flow/place_first.tcl RUN_LOG_NAME_STEM=3_1_place_gp_first

$(FLOW_STAMPS)/3_1_spares.sha256: $(FLOW_RESULTS)/3_1_place_gp_first.odb flow/place_spares.tcl flow/spares.tcl
$(FLOW_STAMPS)/3_1_spares.sha256: STAGE_SETTINGS = $(call settings,FLOORPLAN|SPARE CELLS)
$(FLOW_RESULTS)/3_1_spares.odb: $(FLOW_STAMPS)/3_1_spares.sha256
	$(ORFS_RUN)=$(CURDIR)/flow/place_spares.tcl RUN_LOG_NAME_STEM=3_1_spares

$(FLOW_STAMPS)/3_2_place_stitch.sha256: $(FLOW_RESULTS)/3_1_spares.odb flow/scan_stitch.tcl
$(FLOW_STAMPS)/3_2_place_stitch.sha256: STAGE_SETTINGS = $(call settings,SCAN|SPARE CELLS)
$(FLOW_RESULTS)/3_2_place_stitch.odb: $(FLOW_STAMPS)/3_2_place_stitch.sha256
	$(ORFS_RUN)=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_2_place_stitch
	cp $@ $(FLOW_RESULTS)/3_2_place_iop.odb

$(FLOW_STAMPS)/3_place.sha256: $(FLOW_RESULTS)/3_2_place_stitch.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/layer_rc.tcl flow/supply.tcl flow/place_release.tcl
$(FLOW_STAMPS)/3_place.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|PLACEMENT|ROUTING)
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/3_place.sha256
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB_FILE=$@ DEF_FILE=$(@:.odb=.def) $(ORFS_RUN)=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def

place: $(FLOW_RESULTS)/3_place.odb

# CLOCK TREE
# The tree, then the constraints read again behind it (port budgets from the
# mean clock arrival) and setup and hold repair at both corners.
$(FLOW_STAMPS)/4_1_cts.sha256: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc flow/cts.tcl flow/memory_lead.tcl flow/scan_order.tcl flow/layer_rc.tcl
$(FLOW_STAMPS)/4_1_cts.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|CLOCK TREE)
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_STAMPS)/4_1_cts.sha256
	$(ORFS_RUN)=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	ODB_FILE=$@ DEF_FILE=$(@:.odb=.def) $(ORFS_RUN)=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=4_1_cts_def

$(FLOW_STAMPS)/4_cts.sha256: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/1_2_yosys.sdc constraints/shift.sdc \
	flow/cts_repair.tcl flow/shift_hold.tcl flow/layer_rc.tcl
$(FLOW_STAMPS)/4_cts.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(LAYOUT_HOLD_REPAIR_ARGS)
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/4_cts.sha256
	printf 'set ::clock_tree_built 1\nsource %s\n' $(FLOW_RESULTS)/1_2_yosys.sdc > $(FLOW_RESULTS)/4_cts.sdc
	printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/shift.sdc > $(FLOW_RESULTS)/4_shift.sdc
	$(ORFS_RUN)=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	$(ORFS_RUN)=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold
	ODB_FILE=$@ DEF_FILE=$(@:.odb=.def) $(ORFS_RUN)=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=4_cts_def

cts: $(FLOW_RESULTS)/4_cts.odb

# ROUTING
# Global route repairs design and timing again on the routes' parasitics.
# Detailed route, then filler cells in every row, then the ECO rounds.
$(FLOW_STAMPS)/5_1_grt.sha256: $(FLOW_RESULTS)/4_cts.odb flow/layer_rc.tcl flow/grt_repair.tcl
$(FLOW_STAMPS)/5_1_grt.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(LAYOUT_HOLD_REPAIR_ARGS)
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/5_1_grt.sha256
	$(ORFS) do-5_1_grt

$(FLOW_STAMPS)/5_2_route.sha256: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_STAMPS)/5_2_route.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING)
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/5_2_route.sha256
	$(ORFS) do-5_2_route

$(FLOW_STAMPS)/5_3_fillcell.sha256: $(FLOW_RESULTS)/5_2_route.odb
$(FLOW_STAMPS)/5_3_fillcell.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES)
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/5_3_fillcell.sha256
	$(ORFS) do-5_3_fillcell

# ECO on the routed database, one round in each mode (flow/eco.tcl): timed on
# extracted wires, and repaired and routed again only where a limit is missed.
ECO_RUN = $(ORFS_RUN)=$(CURDIR)/flow/eco.tcl
$(FLOW_STAMPS)/5_4_eco_func.sha256: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/eco.tcl flow/layer_rc.tcl
$(FLOW_STAMPS)/5_4_eco_func.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(LAYOUT_HOLD_REPAIR_ARGS)
$(FLOW_RESULTS)/5_4_eco_func.odb: $(FLOW_STAMPS)/5_4_eco_func.sha256
	ECO_IN=5_3_fillcell.odb ECO_OUT=5_4_eco_func.odb ECO_SDC=5_1_grt.sdc $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_func

$(FLOW_STAMPS)/5_5_eco_shift.sha256: $(FLOW_RESULTS)/5_4_eco_func.odb constraints/shift.sdc flow/eco.tcl flow/layer_rc.tcl
$(FLOW_STAMPS)/5_5_eco_shift.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(LAYOUT_HOLD_REPAIR_ARGS)
$(FLOW_RESULTS)/5_5_eco_shift.odb: $(FLOW_STAMPS)/5_5_eco_shift.sha256
	ECO_IN=5_4_eco_func.odb ECO_OUT=5_5_eco_shift.odb ECO_SDC=4_shift.sdc $(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_shift

# Then a round in each mode timed on the parasitics that sign-off's extractor
# gives for the layout before it (flow/eco_round.tcl, as for release 1.1's
# ECO), with hold repaired to SIGNOFF_HOLD_TARGET: the flow's own extraction
# left hold 2 to 3 ps short of sign-off's (runs/005, runs/010). The target is
# 1 ps over the specification's 5 ps, since the round's own rerouting moved a
# memory input from 5 to 4.7 ps (runs/012).
SIGNOFF_HOLD_TARGET = 6
ROUND_RUN = ECO_START_ALL=1 $(ORFS) ECO_HOLD_MARGIN=$(SIGNOFF_HOLD_TARGET) ECO_SETUP_MARGIN=0 run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl
.PRECIOUS: $(FLOW_RESULTS)/5_5_eco_shift.def $(FLOW_RESULTS)/5_5_eco_shift.spef $(FLOW_RESULTS)/5_6_round_func.def $(FLOW_RESULTS)/5_6_round_func.spef

$(FLOW_RESULTS)/5_5_eco_shift.def $(FLOW_RESULTS)/5_6_round_func.def: $(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(ORFS_RUN)=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$*_def

$(FLOW_RESULTS)/5_5_eco_shift.spef $(FLOW_RESULTS)/5_6_round_func.spef: $(FLOW_RESULTS)/%.spef: $(FLOW_RESULTS)/%.def flow/views_parasitics.tcl flow/layer_rc.tcl
	VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_DEF=$< VIEWS_LIBS="$(call corner_libs,TT,tt)" VIEWS_LAYER_RC=flow/layer_rc.tcl \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_SPEF=$@.new \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/views_parasitics.tcl > $(FLOW_REPORTS)/$*_parasitics.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/$*_parasitics.log; exit 1; }
	mv $@.new $@

$(FLOW_STAMPS)/5_6_round_func.sha256: $(FLOW_RESULTS)/5_5_eco_shift.odb $(FLOW_RESULTS)/5_5_eco_shift.spef flow/eco_round.tcl flow/eco_fill.tcl
$(FLOW_STAMPS)/5_6_round_func.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(SIGNOFF_HOLD_TARGET) $(LAYOUT_HOLD_REPAIR_ARGS)
$(FLOW_RESULTS)/5_6_round_func.odb: $(FLOW_STAMPS)/5_6_round_func.sha256
	ECO_IN=5_5_eco_shift.odb ECO_OUT=5_6_round_func.odb ECO_SDC=5_1_grt.sdc ECO_SPEF=$(FLOW_RESULTS)/5_5_eco_shift.spef \
		$(ROUND_RUN) RUN_LOG_NAME_STEM=5_6_round_func

$(FLOW_STAMPS)/5_route.sha256: $(FLOW_RESULTS)/5_6_round_func.odb $(FLOW_RESULTS)/5_6_round_func.spef flow/eco_round.tcl flow/eco_fill.tcl
$(FLOW_STAMPS)/5_route.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(SIGNOFF_HOLD_TARGET) $(LAYOUT_HOLD_REPAIR_ARGS)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/5_route.sha256
	ECO_IN=5_6_round_func.odb ECO_OUT=5_route.odb ECO_SDC=4_shift.sdc ECO_SPEF=$(FLOW_RESULTS)/5_6_round_func.spef \
		$(ROUND_RUN) RUN_LOG_NAME_STEM=5_7_round_shift
	$(ORFS) do-5_route.sdc

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

# FINISH
# The final database, DEF, netlist and parasitics, and the GDS merged by
# KLayout from the DEF and the cells' and macros' layouts.
$(FLOW_STAMPS)/6_final.sha256: $(FLOW_RESULTS)/5_route.odb flow/layer_rc.tcl
$(FLOW_STAMPS)/6_final.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES)
$(FLOW_RESULTS)/6_final.def: $(FLOW_STAMPS)/6_final.sha256
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_STAMPS)/6_final_gds.sha256: $(FLOW_RESULTS)/6_final.def
$(FLOW_STAMPS)/6_final_gds.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|FINISH)
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/6_final_gds.sha256
	$(ORFS) do-gds

final: $(FLOW_RESULTS)/6_final.def

gds: $(FLOW_RESULTS)/6_final.gds

# CLOCK REPORT
# Insertion and skew over every core-clock sink at each corner, and slew over
# the whole clock network, on the tree's DEF by default. clock-report-fails
# gives a skew limit of 10 ps and takes the result port registers for spares,
# and passes only if the report then fails on both.
# clock-report-slew-fails puts the weakest buffer of the kit in place of the
# tree's root buffer in a copy of the DEF, and passes only if the report then
# fails on the tree nets' slew with the root's net as the worst clock net.
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(ASAP7_LIB)/asap7sc7p5t_$(group))) \
	$(ASAP7_LIB)/fakeram7_256x256.lib $(ASAP7_LIB)/fakeram_256x64.lib views/serdes_rx_phy_$(2).lib
CLOCK_DEF ?= $(FLOW_RESULTS)/4_cts.def
CLOCK_INSERTION_PS ?= 350
CLOCK_SKEW_PS ?= 80
CLOCK_SLEW_PS ?= 60
CLOCK_WORK ?= $(FLOW_WORK)/check
CLOCK_WEAK_CELL = HB1xp67_ASAP7_75t_SL
CLOCK_RUN = SPARE_PREFIX=$(SPARE_PREFIX) CLOCK_REPORT_LEFS="$(LAYOUT_LEFS)" CLOCK_REPORT_SDC=$(FLOW_CONSTRAINTS) \
	CLOCK_REPORT_RC=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	CLOCK_REPORT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	CLOCK_REPORT_SLOW_LIBS="$(call corner_libs,SS,ss)" CLOCK_REPORT_FAST_LIBS="$(call corner_libs,FF,ff)" \
	CLOCK_REPORT_TYPICAL_LIBS="$(call corner_libs,TT,tt)" CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) \
	CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl

clock-report:
	mkdir -p $(CLOCK_WORK)
	CLOCK_REPORT_DEF=$(CLOCK_DEF) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_REPORT_LOG=$(CLOCK_WORK)/clock_report.log \
		$(CLOCK_RUN) > $(CLOCK_WORK)/clock_report.log 2>&1 \
		|| { grep -E '^(PASS|FAIL|CLOCK|  )' $(CLOCK_WORK)/clock_report.log; tail -3 $(CLOCK_WORK)/clock_report.log; exit 1; }
	grep -E '^(PASS|FAIL|CLOCK|  )' $(CLOCK_WORK)/clock_report.log

clock-report-fails: SPARE_PREFIX = u_out.port_
clock-report-fails:
	mkdir -p $(CLOCK_WORK)
	status=0; CLOCK_REPORT_DEF=$(CLOCK_DEF) CLOCK_SKEW_PS=10 CLOCK_REPORT_LOG=$(CLOCK_WORK)/clock_tight.log \
		$(CLOCK_RUN) > $(CLOCK_WORK)/clock_tight.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL|CLOCK)' $(CLOCK_WORK)/clock_tight.log; test $$status -eq 1
	grep -q '^FAIL corner slow .*(limit 10)' $(CLOCK_WORK)/clock_tight.log
	grep -q '^FAIL spare flops .* with the prefix u_out.port_, [1-9][0-9]* on a clock net' $(CLOCK_WORK)/clock_tight.log

clock-report-slew-fails:
	mkdir -p $(CLOCK_WORK)
	set -e; buffer=$$(awk '/^NETS/ { on = 1 } on && $$1 == "-" && $$2 == "core_clk" { net = 1 } \
		net { for (i = 1; i < NF; i++) if ($$i == "(" && $$(i + 1) ~ /^clkbuf_/) { print $$(i + 1); exit } } /;/ { net = 0 }' $(CLOCK_DEF)); \
	test -n "$$buffer" || { echo "no tree buffer on core_clk in $(CLOCK_DEF)"; exit 1; }; \
	awk -v buffer="$$buffer" '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$2 == buffer { $$3 = "$(CLOCK_WEAK_CELL)" } { print }' \
		$(CLOCK_DEF) > $(CLOCK_WORK)/clock_weak.def; \
	test $$(grep -c -- "- $$buffer $(CLOCK_WEAK_CELL) " $(CLOCK_WORK)/clock_weak.def) -eq 1; \
	echo "$$buffer is $(CLOCK_WEAK_CELL)"; \
	status=0; CLOCK_REPORT_DEF=$(CLOCK_WORK)/clock_weak.def CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_REPORT_LOG=$(CLOCK_WORK)/clock_weak.log \
		$(CLOCK_RUN) > $(CLOCK_WORK)/clock_weak.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL|CLOCK)|^  net ' $(CLOCK_WORK)/clock_weak.log; test $$status -eq 1; \
	grep -q '^FAIL slew at clock tree nets .* typical corner' $(CLOCK_WORK)/clock_weak.log; \
	grep -m 1 '^  net ' $(CLOCK_WORK)/clock_weak.log | grep -q " driven by $$buffer ($(CLOCK_WEAK_CELL))"

# HOLD BUFFERS
# Each hold buffer of HOLD_DEF by the pins it feeds and what launches them,
# with the stage that added it, found from each stage's DEF. Then the slack
# that repair met at each group's endpoints: the tree's database before any
# repair, timed as the flow times it (scan_en free) and in shift mode at each
# corner. The database keeps the clock nets' layers, which a DEF loses, so only
# the router reads it. hold-report-fails names a clock buffer as a hold buffer
# and passes only if the report then fails on it.
HOLD_RESULTS ?= $(FLOW_RESULTS)
HOLD_DEF ?= $(HOLD_RESULTS)/6_final.def
HOLD_BEFORE ?= $(HOLD_RESULTS)/4_1_cts.odb
HOLD_WORK ?= $(FLOW_WORK)/check/hold
HOLD_STAGES = 4_2_cts_repair=4_2_cts_repair 4_3_shift_hold=4_cts 5_1_grt=5_1_grt 5_4_eco_func=5_4_eco_func 5_5_eco_shift=5_5_eco_shift \
	5_6_round_func=5_6_round_func 5_7_round_shift=5_route
HOLD_STAGE_DEFS = $(foreach stage,$(HOLD_STAGES),$(HOLD_WORK)/$(lastword $(subst =, ,$(stage))).def)
HOLD_ENV = HOLD_LEFS="$(LAYOUT_LEFS)" HOLD_RC=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(HOLD_WORK)/%.def: $(HOLD_RESULTS)/%.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(ORFS_RUN)=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=hold_$*_def

HOLD_CLASSIFY = HOLD_SDC=$(FLOW_CONSTRAINTS) HOLD_LIBS="$(call corner_libs,FF,ff)" $(HOLD_ENV) \
	HOLD_STAGES="$(foreach stage,$(HOLD_STAGES),$(firstword $(subst =, ,$(stage)))=$(HOLD_WORK)/$(lastword $(subst =, ,$(stage))).def)" \
	openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/hold_buffers.tcl

define hold_slack
	HOLD_DEF=$(HOLD_BEFORE) HOLD_SDC=$(3) HOLD_LIBS="$(call corner_libs,$(1),$(2))" HOLD_TABLE=$(HOLD_WORK)/buffers.tsv \
		$(HOLD_ENV) $(LAYOUT_EXE) -no_splash -threads $(FLOW_THREADS) -exit scripts/hold_buffers.tcl > $(HOLD_WORK)/slack_$(2)_$(4).log 2>&1 \
		|| { grep -E '^(FAIL|SLACK)' $(HOLD_WORK)/slack_$(2)_$(4).log; tail -3 $(HOLD_WORK)/slack_$(2)_$(4).log; exit 1; }
	sed -n '/^SLACK def/,/^SLACK PASS/p' $(HOLD_WORK)/slack_$(2)_$(4).log
endef

hold-report: $(HOLD_DEF) $(HOLD_STAGE_DEFS)
	HOLD_DEF=$(HOLD_DEF) HOLD_OUT=$(HOLD_WORK)/buffers.tsv $(HOLD_CLASSIFY) > $(HOLD_WORK)/buffers.log 2>&1 \
		|| { grep -E '^(FAIL|HOLD)' $(HOLD_WORK)/buffers.log; tail -3 $(HOLD_WORK)/buffers.log; exit 1; }
	sed -n '/^HOLD def/,/^HOLD PASS/p' $(HOLD_WORK)/buffers.log
	$(call hold_slack,FF,ff,$(HOLD_RESULTS)/1_2_yosys.sdc,func)
	$(call hold_slack,FF,ff,constraints/shift.sdc,shift)
	$(call hold_slack,SS,ss,$(HOLD_RESULTS)/1_2_yosys.sdc,func)
	$(call hold_slack,SS,ss,constraints/shift.sdc,shift)

hold-report-fails: $(HOLD_DEF) $(HOLD_STAGE_DEFS)
	sed -E -e '/^COMPONENTS/,/^END COMPONENTS/s/^( *- )clkbuf_leaf_3_core_clk /\1hold0 /' \
		-e 's/\( clkbuf_leaf_3_core_clk /( hold0 /' $(HOLD_DEF) > $(HOLD_WORK)/planted.def
	! cmp -s $(HOLD_DEF) $(HOLD_WORK)/planted.def
	status=0; HOLD_DEF=$(HOLD_WORK)/planted.def $(HOLD_CLASSIFY) > $(HOLD_WORK)/planted.log 2>&1 || status=$$?; \
		grep -E '^(FAIL|HOLD)' $(HOLD_WORK)/planted.log | cut -c 1-160; test $$status -eq 1
	grep -q '^FAIL hold0 cannot be classified' $(HOLD_WORK)/planted.log

# LAYOUT CHECK
# The placed design and the flow's settings against the floorplan and scan
# targets. check-layout-fails plants one fault for each judge in a copy of the
# placed design and of the settings, and passes only if the check then fails
# on every one.
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram7_256x256.lef $(PLATFORM_LEF)/fakeram_256x64.lef views/serdes_rx_phy.lef
CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def
CHECK_START_DEF ?= $(FLOW_RESULTS)/2_floorplan.def
CHECK_SPARES_DEF ?= $(FLOW_RESULTS)/3_place.def
CHECK_SOURCES ?= signoff/block.toml
CHECK_RUN = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_START_DEF=$(CHECK_START_DEF) CHECK_SPARES_DEF=$(CHECK_SPARES_DEF) CHECK_CONFIG=flow/config.mk \
	CHECK_SOURCES=$(CHECK_SOURCES) CHECK_BUMP_SITES=$(FLOW_REPORTS)/bump_sites.toml openroad -no_splash -exit scripts/check_layout.tcl

check-layout: place
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN)

# The planted faults, one a judge: a field macro turned, the RVT cells made
# SLVT, a cell moved into the PHY keep-out, supply shapes drawn there on M2
# and M9 and on M8 clear of the PHY's pins, a result port moved off the east
# edge, phy_rxp moved from below its PHY pin, one scan input cut from its
# chain, the PHY's digital supply pin put on VDDA, on a routed design one
# signal wire moved to M9 and the phy_rxn wire moved out of its column,
# settings with M8 for signals, a utilization target of 45% and a spare reach
# of 10 um, and a VSS feed point of the sign-off configuration moved into the
# keep-out.
PLANTS = -e '/u_cal_bank2.u_sram_hi_h1.u_macro fakeram7_256x256/s/\) FS \+/) N +/' \
	-e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' \
	-e '0,/_ASAP7_75t_[A-Z]+ \+ PLACED/s/_ASAP7_75t_([A-Z]+) \+ PLACED \( -?[0-9]+ -?[0-9]+ \)/_ASAP7_75t_\1 + PLACED ( 44000 2000 )/' \
	-e '/- VDD \( PIN VDD \) \( \* VDD \)/{n;s/\+ ROUTED /+ ROUTED M2 18 + SHAPE STRIPE ( 44000 3000 ) ( 46000 3000 )\n      NEW M9 1800 + SHAPE STRIPE ( 44000 20000 ) ( 44000 40000 )\n      NEW /}' \
	-e '/- VSS \( PIN VSS \) \( \* VSS \)/{n;s/\+ ROUTED /+ ROUTED M8 1800 + SHAPE STRIPE ( 0 64000 ) ( 46000 64000 )\n      NEW /}' \
	-e '/- m_axis_res_tvalid \+ NET/,/PLACED/s/PLACED \( [0-9]+ [0-9]+ \)/PLACED ( 150000 4044 )/' \
	-e '/- phy_rxp \+ NET/,/PLACED/s/PLACED \( [0-9]+ /PLACED ( 21000 /' \
	-e '0,/\( [^ ]+ SI \)/s/ \( [^ ]+ SI \)//' \
	-e 's/\( \* VDDA \) \+ USE POWER/( * VDDA ) ( u_phy VDD ) + USE POWER/' \
	-e '0,/^ +NEW M7 \( /s/^( +)NEW M7 \( /\1NEW M9 ( /' \
	-e '/- phy_rxn \( PIN phy_rxn \)/{n;s/ROUTED M5 \( [0-9]+ /ROUTED M5 ( 28000 /}'
PLANTED_FAILS = 'macro orientation .*u_cal_bank2.u_sram_hi_h1.u_macro R0 for MX' 'SLVT share' 'keep-out cells' \
	'keep-out grid .*VDD M2 1[,;]' 'keep-out grid .*VDD M9 1[,;]' 'keep-out grid .*VSS M8 1[,;]' 'pin sides .*m_axis_res_tvalid' 'pin sides .*phy_rxp' \
	'scan chains' 'PHY isolation .*VDDA joins' 'routing layers .*MAX_ROUTING_LAYER M8' 'utilization ' 'utilization margin' 'spare reach' \
	'bump sites .*VSS M9 44.000 20.000 not in the pin stage.s list' 'bump sites .*VSS M9 44.000 20.000 on no M9 strap of VSS' \
	'bump sites .*VSS M9 44.000 20.000 in the PHY or its keep-out'

# The spare faults go into a second copy, which is judged against the placed
# design: one spare removed, and one spare flop's data input taken from its
# tie net onto the net of scan_in[3].
SPARE_PLANTS = -e '/^ +- $(SPARE_PREFIX)g00_xor2_0 /d' \
	-e 's/ \( $(SPARE_PREFIX)g00_xor2_0 [A-Z0-9]+ \)//g' \
	-e 's/ \( $(SPARE_PREFIX)g00_dff_0 D \)//' \
	-e 's/^( +- scan_in\[3\] \( PIN scan_in\[3\] \))/\1 ( $(SPARE_PREFIX)g00_dff_0 D )/'
SPARE_PLANTED_FAILS = 'spares +$(SPARE_PREFIX)g00 lacks xor2' 'spares as placed .*$(SPARE_PREFIX)g00_xor2_0 removed' 'spare ties .*$(SPARE_PREFIX)g00_dff_0/D on scan_in\[3\]' \
	'scan chains .*chain 3 reaches spare $(SPARE_PREFIX)g00_dff_0/D'

check-layout-fails: place
	mkdir -p $(FLOW_WORK)/check
	sed -E $(PLANTS) $(CHECK_DEF) > $(FLOW_WORK)/check/planted.def
	sed -E -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' \
		-e 's/^export FP_UTILIZATION = .*/export FP_UTILIZATION = 0.45/' -e 's/^export SPARE_REACH = .*/export SPARE_REACH = 10/' \
		flow/config.mk > $(FLOW_WORK)/check/planted.mk
	sed -E '/^sources\.VSS = /s/\["M9", [0-9.]+, 20\.0\]/["M9", 44.000, 20.0]/' $(CHECK_SOURCES) > $(FLOW_WORK)/check/planted_sources.toml
	! cmp -s $(CHECK_DEF) $(FLOW_WORK)/check/planted.def
	! cmp -s $(CHECK_SOURCES) $(FLOW_WORK)/check/planted_sources.toml
	status=0; CHECK_DEF=$(FLOW_WORK)/check/planted.def \
		$(subst CHECK_SOURCES=$(CHECK_SOURCES),CHECK_SOURCES=$(FLOW_WORK)/check/planted_sources.toml,$(subst CHECK_CONFIG=flow/config.mk,CHECK_CONFIG=$(FLOW_WORK)/check/planted.mk,$(CHECK_RUN))) \
		> $(FLOW_WORK)/check/planted.log || status=$$?; \
		grep -E '^(PASS|FAIL|LAYOUT)' $(FLOW_WORK)/check/planted.log; test $$status -eq 1
	for judge in $(PLANTED_FAILS); do grep -Eq "^FAIL $$judge" $(FLOW_WORK)/check/planted.log || { echo "planted fault not seen: $$judge"; exit 1; }; done
	! grep -Eq '^ +NEW M7 \( ' $(CHECK_DEF) || grep -Eq '^FAIL routing layers .* on M9' $(FLOW_WORK)/check/planted.log
	! { grep -A1 -E '^ +- phy_rxn \( PIN phy_rxn \)' $(CHECK_DEF) | grep -q ROUTED; } \
		|| grep -Eq '^FAIL PHY isolation .*phy_rxn wire at' $(FLOW_WORK)/check/planted.log
	sed -E $(SPARE_PLANTS) $(CHECK_DEF) > $(FLOW_WORK)/check/planted_spares.def
	test $$(grep -c '$(SPARE_PREFIX)g00_xor2_0\|$(SPARE_PREFIX)g00_dff_0 D )' $(FLOW_WORK)/check/planted_spares.def) -eq 1
	status=0; CHECK_DEF=$(FLOW_WORK)/check/planted_spares.def $(CHECK_RUN) > $(FLOW_WORK)/check/planted_spares.log || status=$$?; \
		grep -E '^(PASS|FAIL|LAYOUT)' $(FLOW_WORK)/check/planted_spares.log; test $$status -eq 1
	for judge in $(SPARE_PLANTED_FAILS); do grep -Eq "^FAIL $$judge" $(FLOW_WORK)/check/planted_spares.log || { echo "planted fault not seen: $$judge"; exit 1; }; done

# PICTURE
PICTURE_DEF ?= $(FLOW_RESULTS)/3_place.def
PICTURE_PNG ?= build/flow/harissa_bde.png
PICTURE_WIDTH ?= 640
PICTURE_ROUTING ?= 0
PICTURE_MARK_PATTERN ?=

layout-picture: place
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(CURDIR)/$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		PICTURE_ROUTING=$(PICTURE_ROUTING) PICTURE_MARK_PATTERN='$(PICTURE_MARK_PATTERN)' \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl
	test -s $(PICTURE_PNG)

# SETUP CAUSES
# The endpoints that miss setup at SS in the 1 GHz grade's functional mode, on
# sign-off's extraction of a routed variant, each with its worst path, sorted
# by unit and by cause (logic depth, a wire across the field, memory access,
# clock lead or skew, port budget).
SETUP_DIR ?= build/setup-1g/$(FLOW_VARIANT)

.PHONY: setup-causes

setup-causes:
	signoff run $(SIGNOFF_CONFIG_1G) -D variant=$(FLOW_VARIANT) --only parasitics --out $(SETUP_DIR)/signoff -j 4
	PATHS_LIBS="$(SLOW_LIBS)" PATHS_DB=$(SETUP_DIR)/signoff/layout/final.odb PATHS_SPEF=$(SETUP_DIR)/signoff/parasitics/SS.spef \
		PATHS_SDC=$(FLOW_CONSTRAINTS) PATHS_OUT=$(SETUP_DIR)/setup_func_ss.tsv \
		openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/setup_paths.tcl > $(SETUP_DIR)/setup_paths.log 2>&1 \
		|| { grep '^FAIL' $(SETUP_DIR)/setup_paths.log; tail -5 $(SETUP_DIR)/setup_paths.log; exit 1; }
	python3 scripts/setup_causes.py $(SETUP_DIR)/setup_func_ss.tsv.json --table $(SETUP_DIR)/causes.tsv

# SETUP BY GROUP
# The worst setup path of each group of endpoints (register to register, the
# memories, each port group, the raw resets) at SS in functional mode, for each
# grade on the extraction of its sign-off run.
.PHONY: setup-groups

setup_groups = GROUPS_LIBS="$(SLOW_LIBS)" GROUPS_DB=$(1)/layout/final.odb GROUPS_SPEF=$(1)/parasitics/SS.spef GROUPS_SDC=$(2) \
	GROUPS_LABEL="$(3)" openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/setup_groups.tcl > $(1)/setup_groups.log 2>&1 \
	|| { grep '^FAIL' $(1)/setup_groups.log; tail -5 $(1)/setup_groups.log; exit 1; }; \
	sed -n '/^SETUP/,$$p' $(1)/setup_groups.log

setup-groups:
	$(call setup_groups,$(SIGNOFF_DIR),constraints/func.sdc,900 MHz grade func SS)
	$(call setup_groups,$(SIGNOFF_DIR)-1g,constraints/func_1g.sdc,1 GHz grade func SS)

# FLOW CHECKS
# The placed design stops the flow on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply, in each mode.
# check-flow-fails adds a constraint on a pin that does not exist and passes
# only if the check then fails on it.
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	views/serdes_rx_phy_ss.lib
FLOW_CHECK_RUN = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_DEF=$(FLOW_RESULTS)/3_place.def \
	openroad -no_splash -exit flow/checks.tcl

ASYNC_PINS_func = u_phy/rx_lock u_phy/status* u_phy/link_rst_n u_phy/cfg*
ASYNC_PINS_shift = u_phy/*

define flow_check
	CHECK_SDC=constraints/$(1).sdc CHECK_ASYNC_PINS="$(ASYNC_PINS_$(1))" $(FLOW_CHECK_RUN) > $(FLOW_WORK)/check/flow_$(1).log 2>&1 \
		|| { grep -E '^(FAIL|FLOW)' $(FLOW_WORK)/check/flow_$(1).log; tail -3 $(FLOW_WORK)/check/flow_$(1).log; exit 1; }
	grep '^FLOW' $(FLOW_WORK)/check/flow_$(1).log
endef

check-flow: place
	mkdir -p $(FLOW_WORK)/check
	$(call flow_check,func)
	$(call flow_check,shift)

check-flow-fails: place
	mkdir -p $(FLOW_WORK)/check
	{ cat constraints/func.sdc; echo 'set_false_path -to [get_pins u_missing/D]'; } > $(FLOW_WORK)/check/unmatched.sdc
	status=0; CHECK_SDC=$(FLOW_WORK)/check/unmatched.sdc CHECK_ASYNC_PINS="$(ASYNC_PINS_func)" $(FLOW_CHECK_RUN) > $(FLOW_WORK)/check/unmatched.log 2>&1 || status=$$?; \
		grep -E '^(FAIL|FLOW)' $(FLOW_WORK)/check/unmatched.log; test $$status -eq 1
	grep -q '^FAIL constraint .*u_missing' $(FLOW_WORK)/check/unmatched.log

# VIEWS
# The hand-off views of the routed block, in build/views: the GDS as the flow
# merged it (memories and PHY as empty cells), the abstract, a timing model at
# each corner, the netlist with and without fill, tap and decap cells,
# parasitics for each corner and the SDC of each mode at each corner. The
# abstract and the models are committed under views/, where sign-off compares
# them with these.
VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_REPORTS ?= $(FLOW_REPORTS)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
# The SDCs of the 1 GHz grade carry _1g after the mode, as in constraints/.
VIEW_GRADES = 900 1g
grade_suffix = $(if $(filter 1g,$(1)),_1g)
VIEW_SDC_STEMS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)$(call grade_suffix,$(grade))_$(corner))))
kit_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/harissa_bde,.gds .lef .v _physical.v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach stem,$(VIEW_SDC_STEMS),_$(stem).sdc))

.PHONY: views views-block check-views check-views-fails $(addprefix check-model-,$(VIEW_CORNERS))
.PRECIOUS: $(VIEWS_DIR)/harissa_bde_%.spef $(VIEWS_DIR)/harissa_bde_%.lib $(VIEWS_WORK)/flat_%.tsv

views: views-block

views-block: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS_DIR)/harissa_bde.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The SDC of each grade and mode is the file that sign-off read, with each
# port delay that counts from the registers' mean clock arrival written as a
# number from the clock port, so that it sources nothing. The arrival differs
# by corner, and so does the file. Its stem is MODE_CORNER or MODE_1g_CORNER,
# and view_sdc names the constraints that it comes from.
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
view_sdc = constraints/$(patsubst %_$(call view_corner,$(1)),%,$(1)).sdc
HANDOFF_TIMING = $(VIEWS_RESULTS)/6_final.def $(VIEWS_WORK)/harissa_bde.spef $(wildcard constraints/*.sdc)

$(VIEWS_DIR)/harissa_bde_%.sdc: $(HANDOFF_TIMING) scripts/handoff_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_LIBS="$(call corner_libs,$(call kit_corner,$(call view_corner,$*)),$(call view_corner,$*))" \
		HANDOFF_DEF=$(VIEWS_RESULTS)/6_final.def HANDOFF_SPEF=$(VIEWS_WORK)/harissa_bde.spef \
		HANDOFF_SDC=$(call view_sdc,$*) HANDOFF_CORNER=$(call view_corner,$*) HANDOFF_OUT=$@.new \
		openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff_sdc.tcl > $(VIEWS_WORK)/handoff_$*.log 2>&1 \
		|| { grep '^FAIL' $(VIEWS_WORK)/handoff_$*.log; tail -5 $(VIEWS_WORK)/handoff_$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/harissa_bde.lef $(VIEWS_DIR)/harissa_bde.v $(VIEWS_DIR)/harissa_bde_physical.v &: $(VIEWS_RESULTS)/6_final.def flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_BUMP_SITES=$(VIEWS_REPORTS)/bump_sites.toml VIEWS_DIR=$(VIEWS_DIR) \
		$(LAYOUT_EXE) -no_splash -threads $(FLOW_THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/views.log; exit 1; }

# The kit's rules file holds a single model, so the slow corner's maximum RC,
# the fast corner's minimum and the typical one are the same extraction, as
# at sign-off. It is sign-off's extractor on the DEF, with the platform's via
# resistances: the router's own extraction read 7.5% more capacitance on
# this design (12% on the median net), so its SPEF would not be the one that
# the block was signed off with.
$(VIEWS_WORK)/harissa_bde.spef: $(VIEWS_RESULTS)/6_final.def flow/views_parasitics.tcl flow/layer_rc.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_DEF=$< VIEWS_LIBS="$(call corner_libs,TT,tt)" VIEWS_LAYER_RC=flow/layer_rc.tcl \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_SPEF=$@.new \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/views_parasitics.tcl > $(VIEWS_WORK)/parasitics.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/parasitics.log; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/harissa_bde_%.spef: $(VIEWS_WORK)/harissa_bde.spef
	cp $< $@

# The models stand for functional mode, where scan_en is held at 0 and no
# flop samples its scan input, so the scan inputs carry nothing there. Their
# paths are cut for the models and for the flat timing they are checked
# against: two chains start on receiver flops, whose only paths from the
# port lie under the core-to-receiver exception, which a model leaves out.
$(VIEWS_WORK)/func_model.sdc $(VIEWS_WORK)/func_1g_model.sdc: $(VIEWS_WORK)/%_model.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	echo 'set_false_path -from [get_ports scan_in*]' >> $@

$(VIEWS_DIR)/harissa_bde_%.lib: $(VIEWS_RESULTS)/6_final.def $(VIEWS_WORK)/harissa_bde.spef $(VIEWS_WORK)/func_model.sdc \
	flow/views_corner.tcl $(LAYOUT_SIGNOFF_TIMING)
	VIEWS_LIBS="$(call corner_libs,$(call kit_corner,$*),$*)" VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
		VIEWS_SPEF=$(VIEWS_WORK)/harissa_bde.spef VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_TIMING_TCL=$(LAYOUT_SIGNOFF_TIMING) \
		VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) \
		$(LAYOUT_EXE) -no_splash -threads $(FLOW_THREADS) -exit flow/views_corner.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }

# MODEL CHECK
# At each corner, every port's worst setup and hold slack with the block as
# its model in a test top, against the flat routed block's on the same
# constraints and parasitics. check-views-fails makes every arc of
# m_axis_res_tvalid 3 ps slower in a copy of the slow model, since its worst
# path may come from the clock or through the reset gate, and passes only if
# the check then fails on that port, and on core_rst_n alone beside it, whose
# worst path ends there.
# The one set of models serves both grades, and is checked against each
# grade's functional constraints: a case is CORNER or 1g_CORNER.
MODEL_TOLERANCE_PS ?= 2
MODEL_CASES = $(VIEW_CORNERS) $(addprefix 1g_,$(VIEW_CORNERS))
model_corner = $(lastword $(subst _, ,$(1)))
model_sdc = $(VIEWS_WORK)/func$(if $(findstring 1g_,$(1)),_1g)_model.sdc
cell_libs = $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
model_check = CHECK_MODEL=$(2) CHECK_FLAT=$(VIEWS_WORK)/flat_$(1).tsv CHECK_SDC=$(call model_sdc,$(1)) \
	CHECK_CELL_LIBS="$(call cell_libs,$(call kit_corner,$(call model_corner,$(1))))" CHECK_WORK=$(VIEWS_WORK)/model_$(1) \
	CHECK_CORNER=$(call kit_corner,$(call model_corner,$(1))) \
	CHECK_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) sta -no_splash -exit scripts/check_model.tcl

.SECONDEXPANSION:
$(addprefix $(VIEWS_WORK)/flat_,$(addsuffix .tsv,$(MODEL_CASES))): $(VIEWS_WORK)/flat_%.tsv: $(VIEWS_RESULTS)/6_final.def \
	$$(VIEWS_DIR)/harissa_bde_$$(call model_corner,$$*).spef $$(call model_sdc,$$*) scripts/check_model_flat.tcl
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(call corner_libs,$(call kit_corner,$(call model_corner,$*)),$(call model_corner,$*))" \
		CHECK_DEF=$(VIEWS_RESULTS)/6_final.def CHECK_SPEF=$(VIEWS_DIR)/harissa_bde_$(call model_corner,$*).spef \
		CHECK_SDC=$(call model_sdc,$*) CHECK_FLAT=$@.new \
		openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/check_model_flat.tcl > $(VIEWS_WORK)/flat_$*.log 2>&1 \
		|| { grep '^FAIL' $(VIEWS_WORK)/flat_$*.log; tail -5 $(VIEWS_WORK)/flat_$*.log; exit 1; }
	grep -qx end $@.new
	mv $@.new $@

check-views: $(addprefix check-model-,$(MODEL_CASES))

$(addprefix check-model-,$(MODEL_CASES)): check-model-%: $(VIEWS_WORK)/flat_%.tsv $$(VIEWS_DIR)/harissa_bde_$$(call model_corner,$$*).lib
	mkdir -p $(VIEWS_WORK)/model_$*
	status=0; $(call model_check,$*,$(VIEWS_DIR)/harissa_bde_$(call model_corner,$*).lib) > $(VIEWS_WORK)/model_check_$*.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL)|FAIL$$' $(VIEWS_WORK)/model_check_$*.log | sed 's/^/$(if $(findstring 1g_,$*),1 GHz,900 MHz): /'; exit $$status

check-views-fails: $(VIEWS_WORK)/flat_ss.tsv $(VIEWS_DIR)/harissa_bde_ss.lib
	mkdir -p $(VIEWS_WORK)/model_ss
	tclsh scripts/plant_arc.tcl $(VIEWS_DIR)/harissa_bde_ss.lib $(VIEWS_WORK)/planted_ss.lib m_axis_res_tvalid all 3
	status=0; $(call model_check,ss,$(VIEWS_WORK)/planted_ss.lib) > $(VIEWS_WORK)/planted.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL)|FAIL$$' $(VIEWS_WORK)/planted.log; test $$status -eq 1
	grep -Eq '^m_axis_res_tvalid .*FAIL$$' $(VIEWS_WORK)/planted.log
	! grep -E 'FAIL$$' $(VIEWS_WORK)/planted.log | grep -Ev '^(m_axis_res_tvalid|core_rst_n) '

# HAND-OFF SDC CHECK
# In both modes at each corner, every port's worst setup and hold slack on the
# routed block under the hand-off SDC against that under the signed-off SDC,
# each timed in a session of its own. check-handoff-sdc-fails makes the setup
# output delay of s_axil_rdata[3] 0.5 ps larger in a copy of the slow
# functional SDC and passes only if the check then fails on that port alone,
# and fails again when a copy sources the helper.
HANDOFF_TOLERANCE_PS ?= 0.1
HANDOFF_WORK = $(VIEWS_WORK)/handoff
HANDOFF_CASES = $(VIEW_SDC_STEMS)
port_slacks = mkdir -p $(HANDOFF_WORK); \
	SLACK_LEFS="$(LAYOUT_LEFS)" SLACK_LIBS="$(call corner_libs,$(call kit_corner,$(call view_corner,$(1))),$(call view_corner,$(1)))" \
	SLACK_DEF=$(VIEWS_RESULTS)/6_final.def SLACK_SPEF=$(VIEWS_WORK)/harissa_bde.spef SLACK_SDC=$(2) SLACK_OUT=$(3).new \
	openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/port_slacks.tcl > $(3:.tsv=.log) 2>&1 \
	|| { grep '^FAIL' $(3:.tsv=.log); tail -5 $(3:.tsv=.log); exit 1; }; \
	grep -qx end $(3).new && mv $(3).new $(3)
handoff_check = CHECK_SIGNED=$(HANDOFF_WORK)/signed_$(1).tsv CHECK_HANDOFF=$(2) CHECK_HANDOFF_SDC=$(3) \
	CHECK_LABEL="$(patsubst %_$(call view_corner,$(1)),%,$(1)) $(call kit_corner,$(call view_corner,$(1)))" CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	tclsh scripts/check_handoff_sdc.tcl

.PHONY: check-handoff-sdc check-handoff-sdc-fails $(addprefix check-handoff-sdc-,$(HANDOFF_CASES))
.PRECIOUS: $(HANDOFF_WORK)/signed_%.tsv $(HANDOFF_WORK)/handoff_%.tsv

$(HANDOFF_WORK)/signed_%.tsv: $(HANDOFF_TIMING) scripts/port_slacks.tcl
	$(call port_slacks,$*,$(call view_sdc,$*),$@)

$(HANDOFF_WORK)/handoff_%.tsv: $(VIEWS_DIR)/harissa_bde_%.sdc $(HANDOFF_TIMING) scripts/port_slacks.tcl
	$(call port_slacks,$*,$<,$@)

check-handoff-sdc: $(addprefix check-handoff-sdc-,$(HANDOFF_CASES))

$(addprefix check-handoff-sdc-,$(HANDOFF_CASES)): check-handoff-sdc-%: $(HANDOFF_WORK)/signed_%.tsv $(HANDOFF_WORK)/handoff_%.tsv
	status=0; $(call handoff_check,$*,$(HANDOFF_WORK)/handoff_$*.tsv,$(VIEWS_DIR)/harissa_bde_$*.sdc) \
		> $(HANDOFF_WORK)/check_$*.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL)|FAIL$$' $(HANDOFF_WORK)/check_$*.log; exit $$status

check-handoff-sdc-fails: $(HANDOFF_WORK)/signed_func_ss.tsv $(HANDOFF_WORK)/handoff_func_ss.tsv
	awk '{ print } /^set_output_delay -clock axi_clk -max [-0-9.]+ \$$axi_outputs$$/ \
		{ printf "set_output_delay -clock axi_clk -max %.3f [get_ports {s_axil_rdata[3]}]\n", $$5 + 0.5 }' \
		$(VIEWS_DIR)/harissa_bde_func_ss.sdc > $(HANDOFF_WORK)/planted_func_ss.sdc
	test $$(grep -c 's_axil_rdata\[3\]' $(HANDOFF_WORK)/planted_func_ss.sdc) -eq 1
	$(call port_slacks,func_ss,$(HANDOFF_WORK)/planted_func_ss.sdc,$(HANDOFF_WORK)/planted_func_ss.tsv)
	status=0; $(call handoff_check,func_ss,$(HANDOFF_WORK)/planted_func_ss.tsv,$(HANDOFF_WORK)/planted_func_ss.sdc) \
		> $(HANDOFF_WORK)/planted.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL)|FAIL$$' $(HANDOFF_WORK)/planted.log; test $$status -eq 1
	grep -Eq '^s_axil_rdata\[3\] .*FAIL$$' $(HANDOFF_WORK)/planted.log
	! grep -E 'FAIL$$' $(HANDOFF_WORK)/planted.log | grep -Ev '^s_axil_rdata\[3\] '
	{ cat $(VIEWS_DIR)/harissa_bde_func_ss.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_WORK)/sourcing_func_ss.sdc
	status=0; $(call handoff_check,func_ss,$(HANDOFF_WORK)/handoff_func_ss.tsv,$(HANDOFF_WORK)/sourcing_func_ss.sdc) \
		> $(HANDOFF_WORK)/sourcing.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL)|FAIL$$' $(HANDOFF_WORK)/sourcing.log; test $$status -eq 1
	grep -q 'needs a file outside the views' $(HANDOFF_WORK)/sourcing.log

# CONTINUOUS INTEGRATION
# The README's test command: the model's numerics with their planted faults,
# the bench, coverage, mutants and planted faults at sign-off, the proof of
# surviving mutant 19, the bench that kills mutant 29, the exponential's unit
# bench with its planted table fault, the flow through placement with its
# checks, equivalence of the placed netlist with the RTL, and the early
# sign-off run on the placed design.
SIGNOFF_JOBS ?= 8

# FUNCTION
# The bench, coverage, mutants and faults of each grade's configuration; the
# grades differ in the periods that the bench runs at.
SIGNOFF_CONFIG_1G ?= signoff/harissa_bde_1g.toml

.PHONY: function function-1g

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff-function -j $(SIGNOFF_JOBS)

function-1g:
	signoff run $(SIGNOFF_CONFIG_1G) --only lock,design,bench --out build/signoff-function-1g -j $(SIGNOFF_JOBS)

test: numerics numerics-fails function function-1g
	$(MAKE) --no-print-directory mutant-proofs buffer-release exp-unit exp-unit-fails
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-flow check-flow-fails
	$(MAKE) --no-print-directory check-layout check-layout-fails
	$(MAKE) --no-print-directory equivalence PLACED_DEF=$(FLOW_RESULTS)/3_place.def
	$(MAKE) --no-print-directory early EARLY_INPUT=$(FLOW_RESULTS)/3_place.def

# NUMERICS
# The model's three-basis fits against a double-precision reference: every
# variance within its bound, no failed ray whose Fisher matrix is positive
# definite, and the single pixels converged (tests/numerics).
.PHONY: numerics numerics-fails

numerics:
	python3 tests/numerics/variance.py

# Each planted fault patches a copy of the model (tests/numerics/fault_*.patch),
# and the test must fail on it.
NUMERICS_FAULTS = release_4_0 residual_scale variance_constant half_step fisher_raise
NUMERICS_FAULT_DIR ?= build/numerics-fails

numerics-fails:
	for fault in $(NUMERICS_FAULTS); do \
		copy=$(NUMERICS_FAULT_DIR)/$$fault; rm -rf $$copy; mkdir -p $$copy/model; cp model/bde_model.py $$copy/model/; \
		patch -s -p1 -d $$copy < tests/numerics/fault_$$fault.patch || { echo "FAIL numerics-fails: $$fault does not apply"; exit 1; }; \
		status=0; NUMERICS_MODEL=$$copy/model python3 tests/numerics/variance.py > $$copy.log 2>&1 || status=$$?; \
		if [ $$status -eq 1 ] && grep -q '^NUMERICS FAIL: ' $$copy.log; then \
			echo "PASS numerics-fails: $$fault caught ($$(tail -n 1 $$copy.log))"; \
		else \
			echo "FAIL numerics-fails: $$fault not caught (see $$copy.log)"; exit 1; \
		fi; \
	done

# MUTANT PROOFS
# Sign-off's surviving mutant 19 proved equivalent at the block's ports, and
# the planted faults that those proofs must not pass (tests/formal/mutants).
.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs:
	sh tests/formal/mutants/run.sh

mutant-proofs-fails:
	sh tests/formal/mutants/run.sh fails

# SIGN-OFF
# The routed, filled GDS with its ECO rounds and hand-off views; the whole
# sign-off of the 900 MHz configuration in both modes, the own checks on the
# routed layout (clock report, layout check, scan shift, four-state reset
# simulation, and the timing model and hand-off SDC checks of both grades),
# then the whole sign-off of the 1 GHz configuration on the same layout. Every
# step runs even when one before it fails; the target fails unless sign-off
# says SIGNOFF PASS in both and every own check passes. SIGNOFF_ARGS passes
# --record or --release on.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_ARGS ?=
SIGNOFF_FULL_JOBS ?= 10
# The views, their models and the hand-off SDCs of both grades are written in
# sessions of their own, several at a time.
VIEW_JOBS ?= 6
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def
ROUTED_NETLIST = $(FLOW_RESULTS)/6_final.v

# One layout: $(1) name, $(2) configuration, $(3) sign-off folder, $(4) DEF,
# $(5) netlist, $(6) settings of its gate simulations and views.
define signoff_layout
	echo "== $(1): sign-off of $(2)"; \
	signoff run $(2) --out $(3) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_ARGS) > $(FLOW_WORK)/check/signoff_$(1).log 2>&1; \
	tail -n 40 $(FLOW_WORK)/check/signoff_$(1).log; \
	grep '^SIGNOFF ' $(FLOW_WORK)/check/signoff_$(1).log | tail -n 1 | grep -q '^SIGNOFF PASS' || failed="$$failed $(1):sign-off"; \
	echo "== $(1): own checks on $(4)"; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(4) || failed="$$failed $(1):clock-report"; \
	$(MAKE) --no-print-directory check-layout CHECK_DEF=$(4) || failed="$$failed $(1):check-layout"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(5) $(6) || failed="$$failed $(1):scan-shift"; \
	$(MAKE) --no-print-directory xprop NETLIST=$(5) $(6) || failed="$$failed $(1):xprop"; \
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) check-views $(6) || failed="$$failed $(1):check-views"; \
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) check-handoff-sdc $(6) || failed="$$failed $(1):check-handoff-sdc"
endef

.PHONY: signoff

signoff: gds
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views
	mkdir -p $(FLOW_WORK)/check
	failed=""; \
	$(call signoff_layout,release,$(SIGNOFF_CONFIG),$(SIGNOFF_DIR),$(ROUTED_DEF),$(ROUTED_NETLIST),); \
	echo "== 1g: sign-off of $(SIGNOFF_CONFIG_1G)"; \
	signoff run $(SIGNOFF_CONFIG_1G) --out $(SIGNOFF_DIR)-1g -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_ARGS) > $(FLOW_WORK)/check/signoff_1g.log 2>&1; \
	tail -n 40 $(FLOW_WORK)/check/signoff_1g.log; \
	grep '^SIGNOFF ' $(FLOW_WORK)/check/signoff_1g.log | tail -n 1 | grep -q '^SIGNOFF PASS' || failed="$$failed 1g:sign-off"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF RUN FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF RUN PASSED: SIGNOFF PASS in both grades and every own check on $(ROUTED_DEF)"
