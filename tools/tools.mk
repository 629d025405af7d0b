# SYNTHESIS, EQUIVALENCE AND EARLY SIGN-OFF
# A stage runs again when the content of its inputs changes, not their dates: each keeps a sum of its inputs,
# rewritten only when it differs, and the stage depends on that file. Of design.json only the top, the files
# and the clocks count, so a change of the bench alone remakes nothing here.

DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/harissa_bde.toml
TOOL_THREADS ?= 4

PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT, \
	$(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(PLATFORM_LIB)/fakeram7_256x256.lib $(PLATFORM_LIB)/fakeram_256x64.lib views/serdes_rx_phy_ss.lib

design_top = $(shell tclsh tools/design.tcl top $(DESIGN_JSON))
design_files = $(shell tclsh tools/design.tcl files $(DESIGN_JSON))
design_clocks = $(shell tclsh tools/design.tcl clocks $(DESIGN_JSON))

empty :=
space := $(empty) $(empty)
comma := ,

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(subst ','\'',$(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth synth-p4 eqcheck equivalence early tools-present unit unit-faults cal-access cal-access-fails exp-unit exp-unit-fails FORCE
.PHONY: buffer-release buffer-release-fails

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_INPUTS = $(design_files) $(SYNTH_SDC) tools/synth.tcl $(MACRO_LIBS) views/serdes_rx_phy.lef

synth: $(SYNTH_DIR)/$(design_top).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(shell gatesyn --version) $(design_top) $(design_files) $(SYNTH_PARAMETERS))

# The flow's copy of the constraints leaves scan_en free, so that the shift paths get hold repair too.
$(SYNTH_DIR)/$(design_top).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl -top $(design_top) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -threads $(TOOL_THREADS) \
		$(addprefix -lib ,$(SS_LIBS) $(MACRO_LIBS)) $(addprefix -parameter ,$(SYNTH_PARAMETERS)) \
		-- $(design_files) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -v 'set_case_analysis .* scan_en' $(SYNTH_SDC) > $(SYNTH_DIR)/$(design_top).sdc
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log | sed 's/^/estimate: /' >> $(SYNTH_DIR)/summary.txt
	@cat $(SYNTH_DIR)/summary.txt

# A count at four products a cycle, for the record; the RTL is left as it is.
SYNTH_P4_DIR ?= build/synth-p4

synth-p4:
	$(MAKE) synth SYNTH_DIR=$(SYNTH_P4_DIR) SYNTH_PARAMETERS=PRODUCTS_PER_CYCLE=4

# EQUIVALENCE
# Where the reference holds x (its findings say so), an x may match any value (golden_x: dont_care).
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs below it.
EQCHECK_NETLIST ?= $(SYNTH_DIR)/$(design_top).v
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_DIR ?= build/eqcheck
EQCHECK_WALL_S ?= 3600
EQCHECK_INPUTS = $(EQCHECK_NETLIST) $(design_files) tools/eqcheck.yaml tools/drop_ports.tcl $(MACRO_LIBS)

eqcheck: $(EQCHECK_DIR)/passed

$(EQCHECK_DIR)/inputs.sha256: $(EQCHECK_NETLIST) FORCE
	$(call stamp,$(EQCHECK_INPUTS),$(shell eqcheck --version) $(design_top) $(design_files) $(design_clocks) $(EQCHECK_WALL_S))

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.sha256
	rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/passed
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(design_top) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --blackbox serdes_rx_phy --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(design_files) > $(EQCHECK_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	tclsh tools/drop_ports.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v scan_out
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(design_top)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(design_clocks))|' \
		-e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(abspath $(MACRO_LIBS))))|' \
		-e 's|@WALL@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(realpath $(EQCHECK_DIR)) && status=0 && { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; } \
		&& tail -15 eqcheck.log && test $$status -eq 0
	touch $@

# The placed design is read from its DEF by OpenROAD and written out as a netlist for the same check.
PLACED_DEF ?= build/flow/results/asap7/harissa_bde/base/3_place.def
PLACED_DIR ?= build/equivalence
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

equivalence: $(PLACED_DIR)/$(design_top).v
	$(MAKE) eqcheck EQCHECK_NETLIST=$(PLACED_DIR)/$(design_top).v EQCHECK_DIR=$(PLACED_DIR)

$(PLACED_DIR)/$(design_top).v: $(PLACED_DEF)
	mkdir -p $(@D)
	printf 'read_lef %s\n' $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_LEF)/fakeram7_256x256.lef $(PLATFORM_LEF)/fakeram_256x64.lef views/serdes_rx_phy.lef > $(@D)/write_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $< $@ >> $(@D)/write_netlist.tcl
	openroad -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# EARLY SIGN-OFF
EARLY_INPUT ?= $(SYNTH_DIR)/$(design_top).v
EARLY_DIR ?= build/signoff-early

early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_DIR)

# TOOLS
# The four tools that the flow names; CI stops here when one is missing.
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# UNIT BENCHES
# Each unit bench runs in Verilator and in the four-state simulator, whose command it takes from SIMULATOR.
unit:
	for bench in periph loop lane seq ray_flags memgate link_wait resets; do SIMULATOR="sh tools/sim/unit.sh" sh tests/unit/$$bench/run.sh || exit 1; done

# The planted faults of the benches at both speed grades, each of which must fail its own check.
unit-faults:
	for bench in link_wait resets; do SIMULATOR="sh tools/sim/unit.sh" sh tests/unit/$$bench/run.sh faults || exit 1; done

# The calibration access bench on the whole block at both grades, and its planted faults at both grades.
cal-access:
	SIMULATOR="sh tools/sim/unit.sh" OUT=build/top-cal sh tests/top/cal_access/run.sh

cal-access-fails:
	SIMULATOR="sh tools/sim/unit.sh" OUT=build/top-cal sh tests/top/cal_access/run.sh faults

# The count buffer released at a view's end while the next frame fills the other buffer, on the whole block at
# both grades; buffer-release-fails plants sign-off's mutant 29, which the bench must catch.
RELEASE_DIR ?= build/top-release

buffer-release:
	SIMULATOR="sh tools/sim/unit.sh" OUT=$(RELEASE_DIR) sh tests/top/buffer_release/run.sh

buffer-release-fails:
	SIMULATOR="sh tools/sim/unit.sh" OUT=$(RELEASE_DIR) sh tests/top/buffer_release/run.sh faults

# The exponential's unit bench (every table index and fraction, each under two shifts) in both simulators;
# exp-unit-fails plants EXP_UNIT_FAULT (by default tests/faults/exp_slope.patch, entry 5's slope one unit
# steeper) in a copy of the RTL and passes only when the bench reports the mismatch in both.
EXP_UNIT_DIR ?= build/unit-exp
EXP_UNIT_FAULT ?= tests/faults/exp_slope.patch

exp-unit:
	SIMULATOR="sh tools/sim/unit.sh" OUT=$(EXP_UNIT_DIR) sh tests/unit/lane/run.sh tb_exp

exp-unit-fails:
	rm -rf $(EXP_UNIT_DIR)/fault; mkdir -p $(EXP_UNIT_DIR)/fault/copy/tests/unit
	cp -r rtl model $(EXP_UNIT_DIR)/fault/copy/; cp -r tests/unit/lane $(EXP_UNIT_DIR)/fault/copy/tests/unit/
	patch -s -p1 -d $(EXP_UNIT_DIR)/fault/copy < $(EXP_UNIT_FAULT)
	status=0; SIMULATOR="sh $(CURDIR)/tools/sim/unit.sh" OUT=$(CURDIR)/$(EXP_UNIT_DIR)/fault/out \
		sh $(EXP_UNIT_DIR)/fault/copy/tests/unit/lane/run.sh tb_exp > $(EXP_UNIT_DIR)/fault/run.log 2>&1 || status=$$?; \
	for sim in verilator simulator; do \
		if grep -q "^FAIL $$sim tb_exp" $(EXP_UNIT_DIR)/fault/run.log && grep -q "exp mismatch" $(EXP_UNIT_DIR)/fault/out/tb_exp.$$sim.log; then \
			echo "PASS exp-unit-fails: $$sim caught $(basename $(notdir $(EXP_UNIT_FAULT))) ($$(grep -m 1 'exp mismatch' $(EXP_UNIT_DIR)/fault/out/tb_exp.$$sim.log))"; \
		else echo "FAIL exp-unit-fails: $$sim did not catch $(basename $(notdir $(EXP_UNIT_FAULT))) (see $(EXP_UNIT_DIR)/fault)"; exit 1; fi; \
	done; test $$status -eq 1

# GATE-LEVEL SIMULATION
# scan-shift traces the chains of a stitched netlist and shifts a pattern through each; xprop starts a netlist
# from unknown flops, releases the resets and checks the control outputs and the memory clock pins. Each -fails
# target plants a fault in a copy or in the bench and passes only when the check reports it.
GATE_DIR ?= build/gate
SCAN_NETLIST ?= $(or $(NETLIST),build/flow/results/asap7/harissa_bde/base/6_final.v)
XPROP_NETLIST ?= $(or $(NETLIST),$(SYNTH_DIR)/$(design_top).v)
BROKEN_CHAIN ?= 7

.PHONY: scan-shift scan-shift-fails xprop xprop-fails

scan-shift:
	mkdir -p $(GATE_DIR)/scan-shift
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --spare-prefix "$(SPARE_PREFIX)" --header $(GATE_DIR)/scan-shift/chains.svh \
		--report $(GATE_DIR)/scan-shift/chains.txt $(if $(SCAN_FIX_REPORT),--fix-report $(SCAN_FIX_REPORT))
	sh tools/sim/gate.sh scan_shift_tb $(SCAN_NETLIST) $(GATE_DIR)/scan-shift "SCAN SHIFT"

# The scan input of the middle flop of one chain is tied low in a copy. The check must fail on that chain
# alone, and the bench must see it without shifting (measured none), whatever the trace says. In a second
# copy a spare flop's data input is put on the scan input net of a flop of the same chain, which the trace
# must report.
scan-shift-fails:
	mkdir -p $(GATE_DIR)/scan-broken
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --spare-prefix "$(SPARE_PREFIX)" --header $(GATE_DIR)/scan-broken/intact.svh \
		--report $(GATE_DIR)/scan-broken/intact.txt --tie $(BROKEN_CHAIN) 380 $(GATE_DIR)/scan-broken/broken.v \
		--spare-on-chain $(BROKEN_CHAIN) 380 $(GATE_DIR)/scan-broken/spare.v > /dev/null
	status=0; python3 scripts/scan_chains.py $(GATE_DIR)/scan-broken/spare.v --spare-prefix "$(SPARE_PREFIX)" \
		--header $(GATE_DIR)/scan-broken/spare.svh --report $(GATE_DIR)/scan-broken/spare.txt || status=$$?; test $$status -eq 1
	grep -qE '^chain $(BROKEN_CHAIN) reaches spare $(SPARE_PREFIX)[a-z0-9_]+/D$$' $(GATE_DIR)/scan-broken/spare.txt
	python3 scripts/scan_chains.py $(GATE_DIR)/scan-broken/broken.v --spare-prefix "$(SPARE_PREFIX)" --header $(GATE_DIR)/scan-broken/chains.svh \
		--report $(GATE_DIR)/scan-broken/chains.txt
	status=0; sh tools/sim/gate.sh scan_shift_tb $(GATE_DIR)/scan-broken/broken.v $(GATE_DIR)/scan-broken "SCAN SHIFT" || status=$$?; test $$status -eq 1
	grep -qE '^chain +$(BROKEN_CHAIN) .* measured none +FAIL' $(GATE_DIR)/scan-broken/scan_shift_tb.log
	test $$(grep -cE '^chain .* PASS$$' $(GATE_DIR)/scan-broken/scan_shift_tb.log) -eq 15
	@echo "PASS scan-shift-fails: chain $(BROKEN_CHAIN) alone reported as failing, and a spare on it reported"

xprop:
	sh tools/sim/gate.sh xprop_tb $(XPROP_NETLIST) $(GATE_DIR)/xprop XPROP

# PLANT_X holds the D input of the result valid register at x. PLANT_MEMORY_X makes the request of the macro
# u_cal_bank1.u_sram_hi_h0 unknown after reset.
xprop-fails:
	status=0; sh tools/sim/gate.sh xprop_tb $(XPROP_NETLIST) $(GATE_DIR)/xprop-planted XPROP +define+PLANT_X || status=$$?; test $$status -eq 1
	grep -q 'unknown m_axis_res_tvalid' $(GATE_DIR)/xprop-planted/xprop_tb.log
	@echo "PASS xprop-fails: the planted unknown reaches m_axis_res_tvalid"
	status=0; sh tools/sim/gate.sh xprop_tb $(XPROP_NETLIST) $(GATE_DIR)/xprop-planted-memory XPROP +define+PLANT_MEMORY_X || status=$$?; test $$status -eq 1
	grep -qE '^memory u_cal_bank1.u_sram_hi_h0: clock pin unknown [1-9][0-9]* times, [1-9][0-9]* rising edges with unknown ce_in' \
		$(GATE_DIR)/xprop-planted-memory/xprop_tb.log
	@echo "PASS xprop-fails: the planted unknown request clocks u_cal_bank1.u_sram_hi_h0 unknown"

# RANDOM START
# The testbench of BENCH_DESIGN from random register and memory values: in the simulator with the design in two
# states, and in Verilator with its random reset, once for each seed.
BENCH_DESIGN ?= design.json
BENCH_RANDOM_DIR ?= build/bench-random
SIMULATOR_SEEDS ?= 2 11
VERILATOR_SEEDS ?= 1 2 3 4

.PHONY: bench-random

bench-random:
	status=0; \
	for seed in $(SIMULATOR_SEEDS); do sh tools/sim/bench.sh simulator $(BENCH_DESIGN) $(BENCH_RANDOM_DIR)/simulator-$$seed $$seed || status=1; done; \
	for seed in $(VERILATOR_SEEDS); do sh tools/sim/bench.sh verilator $(BENCH_DESIGN) $(BENCH_RANDOM_DIR)/verilator-$$seed $$seed || status=1; done; \
	exit $$status
