# LATE CHANGES ON RELEASE 1.1 AND REVISION 4.1
# Not part of the build. These targets made release 1.1 (RAY_FLAGS as an ECO
# on release 1.0's routed layout) and revision 4.1 (the first-view flag as a
# metal-only fix on release 4.0's layout), and they run at the commits that
# the release notes name for those two, where the Makefile includes them. At
# the head they have no base layout to start from.

# FUNCTIONAL ECO ON A ROUTED RELEASE
# Kept for the next change after a release: the release's RTL, bench, model and
# cases stay as they are, and the change is a set of patches in eco/$(ECO),
# applied in name order to a copy under build/eco/$(ECO), whose cases the
# patched model writes again and whose design.json and design_1g.json name the
# copy at each grade. The copy is synthesized with the release's settings, the
# changed cones are found against the release's routed netlist and inserted
# into its routed database, and each round after that is timed on sign-off's
# extraction. Release 1.1 was made so
# (release notes, Release 1.1), and revision 4.1 takes its copy from eco/first_view.
# Each target below stops unless ECO names a change.
ECO ?=
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error ECO names no change: give ECO=NAME with its patches in eco/NAME)
endif
endif
ECO_DIR = build/eco/$(ECO)
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES = rtl tb model tests scripts views
ECO_CONFIG = signoff/harissa_bde_$(ECO).toml

.PHONY: eco-copy eco-synth

eco-copy: $(ECO_DIR)/design.json

$(ECO_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) design.json design_1g.json $(shell find $(ECO_SOURCES) -type f | sort),$(ECO_PATCHES))

$(ECO_DIR)/design.json: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_DIR)/copy.new && mkdir -p $(ECO_DIR)/copy.new
	cp -r $(ECO_SOURCES) design.json design_1g.json $(ECO_DIR)/copy.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/copy.new < $$patch || exit 1; done
	cd $(ECO_DIR)/copy.new && python3 model/gen_cases.py > /dev/null
	rm -rf $(ECO_DIR)/copy && mv $(ECO_DIR)/copy.new $(ECO_DIR)/copy
	for grade in design design_1g; do python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); c = sys.argv[2] + "/"; \
		d["files"] = [c + f for f in d["files"]]; b = d["bench"]; b["files"] = [c + f for f in b["files"]]; \
		b["data"] = [c + f for f in b["data"]]; d["model"] = c + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $$grade.json $(ECO_DIR)/copy $(ECO_DIR)/$$grade.json || exit 1; done

eco-synth: eco-copy
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DIR)/design.json SYNTH_DIR=$(ECO_DIR)/synth

# The copy's unit benches, in Verilator and in the four-state simulator, and
# the change's own bench (tests/unit/$(ECO) in the copy), whose faults mode
# passes only when every fault that it plants fails it. ECO_PATCHES and
# RELEASE_RTL let that mode plant the fault patches of eco/$(ECO)/faults in the
# change's RTL patch and apply it to the release's RTL.
ECO_UNIT_DIR = $(CURDIR)/$(ECO_DIR)/unit

.PHONY: eco-unit eco-unit-fails

eco-unit: eco-copy
	status=0; for bench in $(ECO_DIR)/copy/tests/unit/*/run.sh; do \
		OUT=$(ECO_UNIT_DIR) SIMULATOR="sh $(CURDIR)/tools/sim/unit.sh" sh $$bench || status=1; done; exit $$status

eco-unit-fails: eco-copy
	OUT=$(ECO_UNIT_DIR) SIMULATOR="sh $(CURDIR)/tools/sim/unit.sh" ECO_PATCHES=$(CURDIR)/eco/$(ECO) RELEASE_RTL=$(CURDIR)/rtl \
		sh $(ECO_DIR)/copy/tests/unit/$(ECO)/run.sh faults

# ECO LAYOUT
# The stages below start from the routed, filled database of the release
# (FLOW_VARIANT base) and write the variant named by ECO. The cones come from the
# routed netlist of the release and the synthesized netlist of the copy. Each ECO round is timed
# on sign-off's extraction of the layout before it, written by the same script
# as the views' parasitics.
ECO_VARIANT ?= $(ECO)
ECO_BASE = $(FLOW_WORK)/results/asap7/harissa_bde/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/harissa_bde/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/harissa_bde/$(ECO_VARIANT)
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_HOLD_TARGET = 5
ECO_SETUP_TARGET ?= 0
ECO_LEAF_SINKS = 4
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(LAYOUT_EXE) OUTLINE_FILE=$(FLOW_OUTLINE)
ECO_STAGE_RUN = ECO_CONES=$(CURDIR)/$(ECO_DIR)/cones.tcl ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	$(ECO_ORFS) ECO_HOLD_MARGIN=$(ECO_HOLD_TARGET) ECO_SETUP_MARGIN=$(ECO_SETUP_TARGET) run RUN_SCRIPT
ECO_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))

.PHONY: eco-cones eco-layout eco-gds
.PRECIOUS: $(ECO_RESULTS)/%.def $(ECO_RESULTS)/%.spef

$(ECO_STAMPS)/cones.sha256: $(ECO_BASE)/6_final.v $(ECO_DIR)/synth/harissa_bde.v $(ECO_BASE)/6_final.def scripts/eco_cones.py
$(ECO_STAMPS)/cones.sha256: STAGE_SETTINGS = scan_out*
$(ECO_DIR)/cones.tcl: $(ECO_STAMPS)/cones.sha256
	python3 scripts/eco_cones.py $(ECO_BASE)/6_final.v $(ECO_DIR)/synth/harissa_bde.v $(ECO_BASE)/6_final.def $@.new \
		--lef $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS)) --lib $(ECO_LIBS) --inserted-output 'scan_out*' > $(ECO_DIR)/cones.log
	head -n 1 $(ECO_DIR)/cones.log
	mv $@.new $@

# Both syntheses first, each of which runs again only when its inputs change.
eco-cones: eco-synth synth
	$(MAKE) --no-print-directory $(ECO_DIR)/cones.tcl

$(ECO_STAMPS)/%.sha256: FORCE
	$(call stamp,$(filter-out FORCE,$^),$(STAGE_SETTINGS) $(LAYOUT_EXE))

# Insertion: the cones, placement beside what they connect to, clock leaves,
# scan chains, repair of the added cells and routing of the changed nets.
$(ECO_STAMPS)/5_eco_insert.sha256: $(ECO_BASE)/6_final.odb $(ECO_DIR)/cones.tcl flow/eco_insert.tcl flow/eco_fill.tcl flow/area.tcl
$(ECO_STAMPS)/5_eco_insert.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(ECO_LEAF_SINKS) $(ECO_SETUP_TARGET)
$(ECO_RESULTS)/5_eco_insert.odb: $(ECO_STAMPS)/5_eco_insert.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(ECO_BASE)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $(ECO_BASE)/4_shift.sdc $(ECO_RESULTS)/4_shift.sdc
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_IN=5_0_start.odb ECO_OUT=5_eco_insert.odb ECO_SDC=5_1_grt.sdc $(ECO_STAGE_RUN)=$(CURDIR)/flow/eco_insert.tcl RUN_LOG_NAME_STEM=5_eco_insert

# Sign-off's extraction of a stage's layout.
$(ECO_RESULTS)/%.def: $(ECO_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$*_def

$(ECO_RESULTS)/%.spef: $(ECO_RESULTS)/%.def flow/views_parasitics.tcl flow/layer_rc.tcl
	VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_DEF=$< VIEWS_LIBS="$(call corner_libs,TT,tt)" VIEWS_LAYER_RC=flow/layer_rc.tcl \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_SPEF=$@.new \
		openroad -no_splash -threads $(FLOW_THREADS) -exit flow/views_parasitics.tcl > $(ECO_REPORTS)/$*_parasitics.log 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/$*_parasitics.log; exit 1; }
	mv $@.new $@

# A round in each mode, hold repaired to ECO_HOLD_TARGET.
$(ECO_STAMPS)/5_eco_func.sha256: $(ECO_RESULTS)/5_eco_insert.odb $(ECO_RESULTS)/5_eco_insert.spef flow/eco_round.tcl flow/eco_fill.tcl
$(ECO_STAMPS)/5_eco_func.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(ECO_HOLD_TARGET) $(ECO_SETUP_TARGET) $(LAYOUT_HOLD_REPAIR_ARGS)
$(ECO_RESULTS)/5_eco_func.odb: $(ECO_STAMPS)/5_eco_func.sha256
	ECO_IN=5_eco_insert.odb ECO_OUT=5_eco_func.odb ECO_SDC=5_1_grt.sdc ECO_SPEF=$(ECO_RESULTS)/5_eco_insert.spef \
		$(ECO_STAGE_RUN)=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_eco_func

$(ECO_STAMPS)/5_route.sha256: $(ECO_RESULTS)/5_eco_func.odb $(ECO_RESULTS)/5_eco_func.spef constraints/shift.sdc flow/eco_round.tcl flow/eco_fill.tcl
$(ECO_STAMPS)/5_route.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|ROUTING|TIMING REPAIR) $(ECO_HOLD_TARGET) $(ECO_SETUP_TARGET) $(LAYOUT_HOLD_REPAIR_ARGS)
# A change with a spare map is a metal-only fix (below), and takes no cones.
ifeq ($(wildcard eco/$(ECO)/spares.tcl),)
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/5_route.sha256
	ECO_IN=5_eco_func.odb ECO_OUT=5_route.odb ECO_SDC=4_shift.sdc ECO_SPEF=$(ECO_RESULTS)/5_eco_func.spef \
		$(ECO_STAGE_RUN)=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_eco_shift
endif

# The final database, DEF, netlist, parasitics and GDS, as for the release.
$(ECO_STAMPS)/6_final.sha256: $(ECO_RESULTS)/5_route.odb flow/layer_rc.tcl
$(ECO_STAMPS)/6_final.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES)
$(ECO_RESULTS)/6_final.def: $(ECO_STAMPS)/6_final.sha256
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_STAMPS)/6_final_gds.sha256: $(ECO_RESULTS)/6_final.def
$(ECO_STAMPS)/6_final_gds.sha256: STAGE_SETTINGS = $(call settings,LIBRARIES|FINISH)
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/6_final_gds.sha256
	$(ECO_ORFS) do-gds

eco-layout: eco-cones
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def

eco-gds: eco-layout
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# METAL-ONLY FIX ON THE RELEASE'S SPARES
# The routed, filled database of the release (FLOW_VARIANT base) must match
# the digest in eco/$(ECO)/start.sha256, or the fix stops. The fix's map
# (eco/$(ECO)/spares.tcl) reconnects spare cells and existing nets, the
# changed nets are routed alone in a scratch session where every other net is
# special wiring, and their wiring is spliced into the fix's DEF, from which
# the final database, netlist and GDS are written as for the release.
FIX_MAP = eco/$(ECO)/spares.tcl
FIX_BOTTOM_LAYER = M2
FIX_TOP_LAYER = M4
FIX_RUN = $(LAYOUT_EXE) -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: fix-start fix-layout fix-gds

fix-start: $(ECO_BASE)/6_final.def
	cd $(ECO_BASE) && sha256sum -c $(CURDIR)/eco/$(ECO)/start.sha256

$(ECO_STAMPS)/5_fix_map.sha256: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def eco/$(ECO)/start.sha256 $(FIX_MAP) flow/fix_spares.tcl
$(ECO_STAMPS)/5_fix_map.sha256: STAGE_SETTINGS = $(SPARE_PREFIX)
$(ECO_RESULTS)/5_fix_map.def: $(ECO_STAMPS)/5_fix_map.sha256
	cd $(ECO_BASE) && sha256sum -c $(CURDIR)/eco/$(ECO)/start.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	FIX_IN=$(ECO_BASE)/6_final.odb SPARE_PREFIX=$(SPARE_PREFIX) FIX_MAP=$(FIX_MAP) FIX_REPORT=$(ECO_REPORTS)/fix_spares.txt \
		FIX_NETS=$(ECO_RESULTS)/fix_nets.txt FIX_OUT=$(ECO_RESULTS)/5_fix_map.odb \
		$(FIX_RUN) flow/fix_spares.tcl > $(ECO_REPORTS)/5_fix_map.log 2>&1 || { tail -5 $(ECO_REPORTS)/5_fix_map.log; exit 1; }
	grep FLW-1016 $(ECO_REPORTS)/5_fix_map.log

$(ECO_STAMPS)/5_fix_route.sha256: $(ECO_RESULTS)/5_fix_map.def flow/fix_route.tcl scripts/fix_splice.py
$(ECO_STAMPS)/5_fix_route.sha256: STAGE_SETTINGS = $(FIX_BOTTOM_LAYER) $(FIX_TOP_LAYER)
$(ECO_RESULTS)/5_fix_route.def: $(ECO_STAMPS)/5_fix_route.sha256
	rm -f $(ECO_REPORTS)/fix_route.drc
	FIX_LEFS="$(LAYOUT_LEFS)" FIX_DEF=$(ECO_RESULTS)/5_fix_map.def FIX_NETS=$(ECO_RESULTS)/fix_nets.txt \
		FIX_BOTTOM_LAYER=$(FIX_BOTTOM_LAYER) FIX_TOP_LAYER=$(FIX_TOP_LAYER) FIX_DRC_REPORT=$(ECO_REPORTS)/fix_route.drc \
		FIX_ROUTED_DEF=$(ECO_RESULTS)/5_fix_scratch.def \
		$(FIX_RUN) flow/fix_route.tcl > $(ECO_REPORTS)/5_fix_route.log 2>&1 || { tail -5 $(ECO_REPORTS)/5_fix_route.log; exit 1; }
	grep -E 'FLW-10(18|20)|Total wire length on LAYER M[1-9] = [1-9]' $(ECO_REPORTS)/5_fix_route.log
	python3 scripts/fix_splice.py $(ECO_RESULTS)/5_fix_map.def $(ECO_RESULTS)/5_fix_scratch.def $(ECO_RESULTS)/fix_nets.txt $@.new
	mv $@.new $@

# The final stages read the spliced DEF; the constraints are the release's.
$(ECO_STAMPS)/5_fix_final.sha256: $(ECO_RESULTS)/5_fix_route.def flow/fix_final.tcl
ifneq ($(wildcard eco/$(ECO)/spares.tcl),)
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/5_fix_final.sha256
	for sdc in 5_1_grt.sdc 4_shift.sdc 5_route.sdc; do cp $(ECO_BASE)/$$sdc $(ECO_RESULTS)/$$sdc; done
	FIX_LEFS="$(LAYOUT_LEFS)" FIX_DEF=$(ECO_RESULTS)/5_fix_route.def FIX_OUT=$@ \
		$(FIX_RUN) flow/fix_final.tcl > $(ECO_REPORTS)/5_fix_final.log 2>&1 || { tail -5 $(ECO_REPORTS)/5_fix_final.log; exit 1; }
endif

fix-layout: eco-copy
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def

fix-gds: fix-layout
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# The fix's own checks. The layout check takes the used spares from the fix's
# report and fails on a used spare that the report leaves out; the clock
# report times the fix's flop on its leaf and fails on the fix's layout when
# no fix names that flop.
FIX_REPORT = $(ECO_REPORTS)/fix_spares.txt
FIX_CHECK_WORK = $(ECO_DIR)/check
FIX_CHECK_RUN = CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_START_DEF=$(FLOW_RESULTS)/2_floorplan.def \
	CHECK_SPARES_DEF=$(FLOW_RESULTS)/3_place.def CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_CONFIG=flow/config.mk \
	CHECK_SOURCES=signoff/first_view.toml CHECK_BUMP_SITES=$(FLOW_REPORTS)/bump_sites.toml
FIX_CLOCK_RUN = CLOCK_REPORT_DEF=$(ECO_RESULTS)/6_final.def CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) $(CLOCK_RUN)

.PHONY: fix-check-layout fix-check-layout-fails fix-clock-report fix-clock-report-fails

fix-check-layout: fix-layout
	$(FIX_CHECK_RUN) CHECK_FIX_REPORT=$(FIX_REPORT) openroad -no_splash -exit scripts/check_layout.tcl

fix-check-layout-fails: fix-layout
	mkdir -p $(FIX_CHECK_WORK)
	grep -v '^used [^ ]* or2 ' $(FIX_REPORT) > $(FIX_CHECK_WORK)/unnamed.txt
	! cmp -s $(FIX_REPORT) $(FIX_CHECK_WORK)/unnamed.txt
	status=0; $(FIX_CHECK_RUN) CHECK_FIX_REPORT=$(FIX_CHECK_WORK)/unnamed.txt openroad -no_splash -exit scripts/check_layout.tcl \
		> $(FIX_CHECK_WORK)/unnamed.log 2>&1 || status=$$?; grep -E '^FAIL' $(FIX_CHECK_WORK)/unnamed.log; test $$status -ne 0
	grep -q '^FAIL spare ties.*inputs on other nets' $(FIX_CHECK_WORK)/unnamed.log

fix-clock-report: fix-layout
	mkdir -p $(FIX_CHECK_WORK)
	CLOCK_REPORT_LOG=$(FIX_CHECK_WORK)/clock_report.log CLOCK_FIX_REPORT=$(FIX_REPORT) $(FIX_CLOCK_RUN) > $(FIX_CHECK_WORK)/clock_report.log 2>&1 \
		|| { grep -E '^(PASS|FAIL|CLOCK|FIX|  )' $(FIX_CHECK_WORK)/clock_report.log; tail -3 $(FIX_CHECK_WORK)/clock_report.log; exit 1; }
	grep -E '^(PASS|FAIL|CLOCK|FIX|  )' $(FIX_CHECK_WORK)/clock_report.log

fix-clock-report-fails: fix-layout
	mkdir -p $(FIX_CHECK_WORK)
	status=0; CLOCK_REPORT_LOG=$(FIX_CHECK_WORK)/clock_unnamed.log $(FIX_CLOCK_RUN) > $(FIX_CHECK_WORK)/clock_unnamed.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL|CLOCK)' $(FIX_CHECK_WORK)/clock_unnamed.log; test $$status -eq 1
	grep -q '^FAIL spare flops .*, 1 on a clock net: spare_g06_dff_0/CLK' $(FIX_CHECK_WORK)/clock_unnamed.log

# The fix's views, as eco-views writes them, from the fix's layout.
.PHONY: fix-views fix-check-views

fix-views: fix-gds
	$(MAKE) --no-print-directory views-block VIEWS_DIR=$(ECO_DIR)/views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_REPORTS=$(FLOW_REPORTS)

fix-check-views: fix-views
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_DIR)/views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_REPORTS=$(FLOW_REPORTS)

# The views of the changed block, written by the release's view rules from the
# ECO's routed design into build/eco/$(ECO)/views; the bump sites are the
# release's, since the ECO leaves the power grid as it was.
ECO_VIEWS = VIEWS_DIR=$(ECO_DIR)/views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_REPORTS=$(FLOW_REPORTS)

.PHONY: eco-views eco-check-views

eco-views: eco-gds
	$(MAKE) --no-print-directory views-block $(ECO_VIEWS)

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

# How the changed block's timing models moved against the release's: each
# port's model slack in the test top of the timing model check, compared port
# by port from the logs of make check-views on both sets of views.
.PHONY: eco-model-moves

eco-model-moves:
	for corner in $(VIEW_CORNERS); do python3 scripts/model_moves.py $(VIEWS_WORK)/model_check_$$corner.log \
		$(ECO_DIR)/views/work/model_check_$$corner.log $$corner || exit 1; done

# The [frozen] except list of the ECO's configuration, written from the
# insertion stage's report (eco-except) or compared with it (eco-except-check).
.PHONY: eco-except eco-except-check

eco-except: eco-layout
	python3 scripts/eco_except.py $(ECO_REPORTS)/eco_insert.txt $(ECO_CONFIG)

eco-except-check: eco-layout
	python3 scripts/eco_except.py $(ECO_REPORTS)/eco_insert.txt $(ECO_CONFIG) --check

