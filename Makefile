SHELL := /bin/bash
TOP := vega_sqs
THREADS ?= 8
BUILD := build/flow
RTL_FILES ?= $(filter-out rtl/vega_pair.v,$(sort $(wildcard rtl/*.v)))
SDC := constraints/vega_sqs.sdc
CHAIN_PORTS := constraints/chain_ports.tcl

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef
KIT_MODELS := $(KIT)/verilog/fakeram_256x64.v $(KIT)/verilog/fakeram_256x128.v $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# $(1) corner of the kit's Liberty names (SS, FF)
kit_libs = $(foreach vt,L R SL,\
	$(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram_256x128.lib
SYNTH_LIBS := $(call kit_libs,SS)

include tools/tools.mk

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds a
# hash of the inputs and settings, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage inputs changed: $(1)"; fi
endef

.PHONY: FORCE all rtl synth floorplan place cts grt route eco check-route check-route-test finish bench early check-floorplan check-floorplan-test timing clock-tree clock-tree-test check-cells check-cells-test picture pair-early signoff clean
FORCE:

all: place

# RTL
rtl: $(BUILD)/rtl/lint.log

$(BUILD)/rtl/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES),$(TOP))

$(BUILD)/rtl/lint.log: $(BUILD)/rtl/inputs.sha
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module $(TOP) $(RTL_FILES) \
		$(addprefix -v ,$(KIT_MODELS)) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -h "^%Warning" $@.tmp | grep -v "$(KIT)" || true
	mv $@.tmp $@

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: FORCE | $(BUILD)/rtl/lint.log
	$(call stamp,$@,$(RTL_FILES) $(SDC) $(CHAIN_PORTS) tools/synth.tcl tools/tools.mk,$(TOP))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call run_synthesis,$(BUILD)/synth,$(RTL_FILES),$(SDC)) || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(BUILD)/synth/synth.log

# LAYOUT
# The stock flow runs in $(BUILD)/orfs. Each stage copies its database, DEF and SDC into a folder
# of its own; the stock flow's own make rules are bypassed by its do- targets.
ORFS_DIR := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/$(TOP)/base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_DIR)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"
FLOW_SCRIPTS := flow/config.mk $(wildcard flow/*.tcl) flow/pin_order.txt $(SDC) $(CHAIN_PORTS) tools/tools.mk $(PNR_ECO_CLOCK_TCL) $(PNR_ECO_FINAL_TCL)

# $(1) stage, $(2) stock flow's result name
define save_stage
	mkdir -p $(BUILD)/$(1)
	cp $(ORFS_RESULTS)/$(2).odb $(BUILD)/$(1)/$(TOP).odb
	cp $(ORFS_RESULTS)/$(2).sdc $(BUILD)/$(1)/$(TOP).sdc
	VEGA_DB=$(BUILD)/$(1)/$(TOP).odb VEGA_DEF=$(BUILD)/$(1)/$(TOP).def $(PNR) flow/write_def.tcl > $(BUILD)/$(1)/write_def.log 2>&1
endef

floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/synth/$(TOP).v
	$(call stamp,$@,$(BUILD)/synth/$(TOP).v $(FLOW_SCRIPTS),$(TOP))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	rm -rf $(ORFS_DIR) && mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call save_stage,floorplan,2_floorplan)

place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/floorplan/$(TOP).odb
	$(call stamp,$@,$(BUILD)/floorplan/$(TOP).odb $(FLOW_SCRIPTS),$(TOP))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(ORFS) do-place
	$(call save_stage,place,3_place)
	$(MAKE) --no-print-directory timing picture STAGE=place

cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/place/$(TOP).odb
	$(call stamp,$@,$(BUILD)/place/$(TOP).odb $(FLOW_SCRIPTS),$(TOP))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(ORFS) do-cts
	$(call save_stage,cts,4_cts)
	$(MAKE) --no-print-directory timing STAGE=cts

# ROUTING
# Floorplans are judged at global routing, which keeps its congestion report; detailed routing
# keeps the router's violation report.
ORFS_REPORTS := $(ORFS_DIR)/reports/asap7/$(TOP)/base
ORFS_LOGS := $(ORFS_DIR)/logs/asap7/$(TOP)/base

grt: $(BUILD)/grt/$(TOP).odb

$(BUILD)/grt/inputs.sha: FORCE | $(BUILD)/cts/$(TOP).odb
	$(call stamp,$@,$(BUILD)/cts/$(TOP).odb $(FLOW_SCRIPTS),$(TOP))

$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/inputs.sha
	$(ORFS) do-5_1_grt
	$(call save_stage,grt,5_1_grt)
	cp $(ORFS_REPORTS)/congestion.rpt $(ORFS_LOGS)/5_1_grt.log $(BUILD)/grt/
	$(MAKE) --no-print-directory timing STAGE=grt

route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/grt/$(TOP).odb
	$(call stamp,$@,$(BUILD)/grt/$(TOP).odb $(FLOW_SCRIPTS),$(TOP))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,route,5_route)
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_LOGS)/5_2_route.log $(BUILD)/route/
	$(MAKE) --no-print-directory timing STAGE=route

# ECO
# Hold and setup are repaired on the routed layout with extracted wires, and only the nets of
# new, resized or moved cells are routed again.
FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_HOLD_MARGIN := 5
# The setup aim is the specification's sign-off figure: this stage's extraction has read setup from
# 4 ps below sign-off's (runs/signoff-05) to 5 ps above it (runs/margin-01).
ECO_SETUP_MARGIN := 15
ECO_ROUNDS := 4
# The rounds repair the chain outputs against this output delay (ps), for the neighbour's inputs.
ECO_CHAIN_OUTPUT := 360
# Clock pins of clk later than this (ps at SS) get their buffers sized up in every round.
ECO_CLOCK_CAP := 374
# Register clock pins of clk with a slew over this (ps at SS) move to the nearest sibling leaf.
ECO_CLOCK_SLEW := 65

eco: $(BUILD)/eco/$(TOP).odb

$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/route/$(TOP).odb
	$(call stamp,$@,$(BUILD)/route/$(TOP).odb $(FLOW_SCRIPTS),$(TOP) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS) $(ECO_CHAIN_OUTPUT) $(ECO_CLOCK_CAP) $(ECO_CLOCK_SLEW))

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	VEGA_SLOW_LIBS="$(call kit_libs,SS)" VEGA_FAST_LIBS="$(call kit_libs,FF)" VEGA_RC=$(KIT)/setRC.tcl \
		VEGA_RCX=$(KIT)/rcx_patterns.rules VEGA_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" VEGA_DONT_USE="$(DONT_USE)" \
		VEGA_DB=$(BUILD)/route/$(TOP).odb VEGA_SDC=$(BUILD)/route/$(TOP).sdc VEGA_HOLD_MARGIN=$(ECO_HOLD_MARGIN) VEGA_SETUP_MARGIN=$(ECO_SETUP_MARGIN) VEGA_ECO_ROUNDS=$(ECO_ROUNDS) VEGA_CHAIN_OUTPUT=$(ECO_CHAIN_OUTPUT) VEGA_CLOCK_CAP=$(ECO_CLOCK_CAP) VEGA_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
		VEGA_FILL_CELLS="$(FILL_CELLS)" VEGA_DRC_REPORT=$(BUILD)/eco/$(TOP)_drc.rpt VEGA_SPEF=$(BUILD)/eco/route.spef \
		VEGA_ECO_DB=$(BUILD)/eco/$(TOP).tmp.odb VEGA_CHAIN_PORTS=$(CHAIN_PORTS) VEGA_ECO_CLOCK_TCL=$(PNR_ECO_CLOCK_TCL) VEGA_ECO_FINAL_TCL=$(PNR_ECO_FINAL_TCL) \
		$(PNR) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	cp $(BUILD)/route/$(TOP).sdc $(BUILD)/eco/$(TOP).sdc
	cp $(BUILD)/eco/$(TOP)_drc.rpt $(BUILD)/eco/5_route_drc.rpt
	mv $(BUILD)/eco/$(TOP).tmp.odb $@
	VEGA_DB=$@ VEGA_DEF=$(BUILD)/eco/$(TOP).def $(PNR) flow/write_def.tcl > $(BUILD)/eco/write_def.log 2>&1
	grep -E "^eco:|RSZ-00(32|46|60|64)" $(BUILD)/eco/eco.log || true
	$(MAKE) --no-print-directory timing STAGE=eco

finish: $(BUILD)/finish/$(TOP).odb

# The stock final report and GDS merge run on the ECO's database. The kit's SRAMs have no
# layout, so they stay empty cells in the GDS.
$(BUILD)/finish/inputs.sha: FORCE | $(BUILD)/eco/$(TOP).odb
	$(call stamp,$@,$(BUILD)/eco/$(TOP).odb $(FLOW_SCRIPTS),$(TOP))

$(BUILD)/finish/$(TOP).odb: $(BUILD)/finish/inputs.sha
	cp $(BUILD)/eco/$(TOP).odb $(ORFS_RESULTS)/5_route.odb
	cp $(BUILD)/eco/$(TOP).sdc $(ORFS_RESULTS)/5_route.sdc
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_RESULTS)/*.gds
	$(ORFS) GDS_ALLOW_EMPTY="fakeram_.*" do-finish do-gds
	$(call save_stage,finish,6_final)
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/finish/$(TOP).gds
	$(MAKE) --no-print-directory timing picture STAGE=finish

# CHECKS
STAGE ?= place
PENDING ?= signoff/pending
LAYOUT_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# Wires are estimated from placement up to the clock tree, from the global routes at global
# routing, and extracted once detailed routing is done.
parasitics = $(if $(filter route eco finish,$(1)),extraction,$(if $(filter grt,$(1)),global_routing,placement))

timing:
	VEGA_PARASITICS=$(call parasitics,$(STAGE)) VEGA_RCX=$(KIT)/rcx_patterns.rules VEGA_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
		VEGA_SLOW_LIBS="$(call kit_libs,SS)" VEGA_FAST_LIBS="$(call kit_libs,FF)" VEGA_RC=$(KIT)/setRC.tcl \
		VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_SDC=$(BUILD)/$(STAGE)/$(TOP).sdc \
		$(PNR) flow/timing_report.tcl > $(BUILD)/$(STAGE)/timing.log 2>&1
	grep -E "^(worst slack|tns|Design area)" $(BUILD)/$(STAGE)/timing.log

# Insertion delay and skew of clk from the west pin, at every corner and in both modes, from the
# stage's layout. Each corner and mode is a session of its own. A miss fails unless signoff/pending
# lists it as clock_insertion or clock_skew.
CLOCK_LIMITS := insertion 380 skew 60
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift

# $(1) corner, $(2) mode, $(3) limits, $(4) log
clock_tree_run = VEGA_PARASITICS=$(call parasitics,$(STAGE)) VEGA_RCX=$(KIT)/rcx_patterns.rules \
	VEGA_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" VEGA_LIBS="$(call kit_libs,$(1))" VEGA_RC=$(KIT)/setRC.tcl \
	VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_SDC=$(SDC) VEGA_CORNER=$(1) VEGA_MODE=$(2) \
	VEGA_CLOCK_LIMITS="$(3)" $(PNR_EXE) -exit -no_init -threads 2 scripts/clock_tree.tcl > $(4) 2>&1

clock-tree:
	@test -f $(BUILD)/$(STAGE)/$(TOP).odb || { echo "FAIL no database for stage $(STAGE)"; exit 1; }
	@status=0; for corner in $(CLOCK_CORNERS); do \
		for mode in $(CLOCK_MODES); do \
			log=$(BUILD)/$(STAGE)/clock_tree_$${corner}_$${mode}.log; \
			( $(call clock_tree_run,$${corner},$${mode},$(CLOCK_LIMITS),$$log) ) & \
		done; wait; \
	done; \
	misses=""; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		log=$(BUILD)/$(STAGE)/clock_tree_$${corner}_$${mode}.log; \
		grep -E "^(corner|clk |FAIL)" $$log || { echo "FAIL no result in $$log"; status=1; }; \
		grep -q "^clk  *registers" $$log || { echo "FAIL $$log has no register line for clk"; status=1; }; \
		misses="$$misses $$(awk '/^FAIL/ { print "clock_" $$3 }' $$log)"; \
	done; done; \
	python3 scripts/pending.py $(PENDING) --family 'clock_*' $$misses || status=1; exit $$status

# The check must fail on limits that the layout misses.
clock-tree-test:
	mkdir -p $(BUILD)/tests
	$(call clock_tree_run,SS,func,insertion 300 skew 60,$(BUILD)/tests/clock_tree_tight.log); \
		status=$$?; grep "^FAIL" $(BUILD)/tests/clock_tree_tight.log; \
		test $$status -ne 0 && grep -q "^FAIL clk insertion at SS in func .* ps is over 300 ps" $(BUILD)/tests/clock_tree_tight.log

picture:
	QT_QPA_PLATFORM=offscreen VEGA_LEFS="$(LAYOUT_LEFS)" VEGA_DEF=$(BUILD)/$(STAGE)/$(TOP).def \
		VEGA_IMAGE=$(BUILD)/$(STAGE)/$(TOP).png openroad -exit -no_init flow/picture.tcl > $(BUILD)/$(STAGE)/picture.log 2>&1

check-floorplan:
	VEGA_LEFS="$(LAYOUT_LEFS)" VEGA_DEF=$(BUILD)/$(STAGE)/$(TOP).def VEGA_PIN_ORDER=flow/pin_order.txt \
		VEGA_CONFIG=flow/config.mk openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Threshold voltage mix and utilization of a stage's layout, and its core against the frozen outline.
check-cells:
	VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_CORE_SIZE="$(shell sed -n 's/^export VEGA_CORE_SIZE *= *//p' flow/config.mk)" \
		$(PNR) scripts/check_cells.tcl > $(BUILD)/$(STAGE)/check_cells.log 2>&1; \
		status=$$?; grep -E "^(SLVT|LVT|RVT|die|FAIL)" $(BUILD)/$(STAGE)/check_cells.log; exit $$status

# The check must fail when the SLVT share is over its limit.
check-cells-test:
	mkdir -p $(BUILD)/tests
	VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_SLVT_LIMIT=0.05 $(PNR) scripts/check_cells.tcl > $(BUILD)/tests/check_cells_tight.log 2>&1; \
		status=$$?; grep "^FAIL" $(BUILD)/tests/check_cells_tight.log; \
		test $$status -ne 0 && grep -q "^FAIL: SLVT share .* is over 5%" $(BUILD)/tests/check_cells_tight.log

# The check must fail on a layout whose south pin has left its north partner.
check-floorplan-test:
	mkdir -p $(BUILD)/tests
	VEGA_LEFS="$(LAYOUT_LEFS)" VEGA_DEF=$(BUILD)/place/$(TOP).def VEGA_BAD_DEF=$(BUILD)/tests/moved_pin.def \
		openroad -exit -no_init tests/cases/moved_pin.tcl > $(BUILD)/tests/moved_pin.log 2>&1
	VEGA_LEFS="$(LAYOUT_LEFS)" VEGA_DEF=$(BUILD)/tests/moved_pin.def VEGA_PIN_ORDER=flow/pin_order.txt \
		VEGA_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/tests/moved_pin.check.log 2>&1; \
		status=$$?; grep "FAIL" $(BUILD)/tests/moved_pin.check.log; \
		test $$status -ne 0 && grep -q 'ray_out_data\[5\] at x .* is not at its north partner' $(BUILD)/tests/moved_pin.check.log

# Router violations, unrouted nets and negative slack of the ECO's layout fail unless
# signoff/pending lists them.
check-route:
	python3 scripts/check_route.py $(BUILD)/eco $(PENDING)

# The check must fail on the ECO's layout with a setup miss that no row lists.
check-route-test:
	rm -rf $(BUILD)/tests/route_miss && mkdir -p $(BUILD)/tests/route_miss
	ln -s $(abspath $(BUILD)/eco/5_route_drc.rpt $(BUILD)/eco/$(TOP).def) $(BUILD)/tests/route_miss/
	sed 's/^worst slack max .*/worst slack max -12.0/' $(BUILD)/eco/timing.log > $(BUILD)/tests/route_miss/timing.log
	python3 scripts/check_route.py $(BUILD)/tests/route_miss $(PENDING) > $(BUILD)/tests/route_miss/check.log; \
		status=$$?; cat $(BUILD)/tests/route_miss/check.log; \
		test $$status -eq 1 && grep -q "^FAIL: slack:setup/func/SS -12 ps" $(BUILD)/tests/route_miss/check.log

# PENDING LIST
# The lookup of clock-tree, pair-flat-timing and check-route. It must fail on a miss that no row
# lists, pass one that a row lists, report a row that names no miss, and fail on a missing list.
.PHONY: pending-test
pending-test:
	mkdir -p $(BUILD)/tests
	printf 'clock_skew  reason\npair_flat:ss/reset_across/setup  reason\nvega_sqs:routing:rules/*  reason\n' > $(BUILD)/tests/pending_rows
	python3 scripts/pending.py $(BUILD)/tests/pending_rows --family 'clock_*' clock_insertion > $(BUILD)/tests/pending_miss.log; \
		status=$$?; cat $(BUILD)/tests/pending_miss.log; test $$status -eq 1 && grep -q "^FAIL: clock_insertion has no row" $(BUILD)/tests/pending_miss.log
	python3 scripts/pending.py $(BUILD)/tests/pending_rows --family 'clock_*' clock_insertion clock_skew > $(BUILD)/tests/pending_miss.log; \
		status=$$?; test $$status -eq 1 && grep -q "^pending: clock_skew is listed" $(BUILD)/tests/pending_miss.log
	python3 scripts/pending.py $(BUILD)/tests/pending_rows --family 'pair_flat:*' pair_flat:ss/reset_across/setup vega_sqs:routing:rules/x/M2 \
		> $(BUILD)/tests/pending_pass.log; status=$$?; cat $(BUILD)/tests/pending_pass.log; test $$status -eq 0
	python3 scripts/pending.py $(BUILD)/tests/pending_rows --family 'clock_*' > $(BUILD)/tests/pending_unused.log; \
		test $$? -eq 0 && grep -q "^note: nothing under the pending row clock_skew fails here" $(BUILD)/tests/pending_unused.log
	python3 scripts/pending.py $(BUILD)/tests/no_such_list clock_skew > $(BUILD)/tests/pending_missing.log; test $$? -eq 2

early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(BUILD)/place/$(TOP).def

# Early sign-off of the abutment level on its placed layout
pair-early: $(BUILD)/pair/place/vega_pair.odb
	signoff run signoff/vega_pair.toml -j $(THREADS) --early $(BUILD)/pair/place/vega_pair.def --out build/signoff/vega_pair.early

# Whole sign-off runs of both levels, one at a time; the engine's run must exist for the pair's.
# The pair's own drop check follows its run, on that run's power. The views are compared with the
# engine's own timing at the end, so that a difference does not keep the pair from its run.
signoff: finish
	signoff run signoff/$(TOP).toml -j $(THREADS) --out build/signoff/$(TOP)
	$(MAKE) --no-print-directory views-build STAGE=finish pair
	signoff run signoff/vega_pair.toml -j $(THREADS) --out build/signoff/vega_pair
	$(MAKE) --no-print-directory pair-ir pair-ir-test PAIR_IR_LOADS="$(PAIR_IR_RUN)"
	$(MAKE) --no-print-directory views STAGE=finish

bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# GATE-LEVEL CHECKS
# The checks simulate the stage's netlist without its tap, fill and decap cells. The kit's cell
# models cover RVT only, so the simulation copy names the RVT twin of every LVT and SLVT cell,
# which has the same function. GATE_NETLIST and GATE_DIR may name another netlist, as the tests
# below do.
.PHONY: netlist scan-shift scan-shift-run scan-shift-test reset-check reset-check-run reset-check-test powerup-check
NETLIST = $(BUILD)/$(STAGE)/$(TOP).final.v
GATE_NETLIST = $(NETLIST)
GATE_DIR = $(BUILD)/$(STAGE)/gate
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
	$(KIT)/verilog/stdcell/asap7sc7p5t_$(group).v)
SIM_MODELS := tests/models/icg_model.v tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v

netlist:
	VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_NETLIST=$(NETLIST) $(PNR) scripts/write_netlist.tcl \
		> $(BUILD)/$(STAGE)/write_netlist.log 2>&1 || { tail -5 $(BUILD)/$(STAGE)/write_netlist.log; exit 1; }

# Every chain is traced from scan_in to scan_out, and a pattern of twice its length is shifted
# through it.
scan-shift: netlist
	$(MAKE) --no-print-directory scan-shift-run

scan-shift-run:
	rm -rf $(GATE_DIR)/scan && mkdir -p $(GATE_DIR)/scan
	python3 tests/scan/scan_chains.py $(GATE_NETLIST) $(GATE_DIR)/scan/chains.svh > $(GATE_DIR)/scan/chains.log 2>&1; \
		status=$$?; grep -E "^FAIL|scan flops on" $(GATE_DIR)/scan/chains.log; exit $$status
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(GATE_NETLIST) > $(GATE_DIR)/scan/netlist.v
	$(call run_check_simulation,$(SIM_MODELS) $(GATE_DIR)/scan/netlist.v tests/scan/scan_shift_tb.sv,$(CELL_MODELS),$(GATE_DIR)/scan,scan_shift_tb,$(GATE_DIR)/scan/sim.log); \
		status=$$?; grep -E "FAIL|PASS" $(GATE_DIR)/scan/sim.log | head -20; test $$status -eq 0 && grep -q "^PASS" $(GATE_DIR)/scan/sim.log

# Both resets are held for 4 cycles of their clocks from an unknown start, on the RTL and on
# the netlist.
reset-check: netlist
	mkdir -p $(GATE_DIR)/reset_rtl
	$(call run_check_simulation,$(RTL_FILES) $(SIM_MODELS) tests/reset/reset_check_tb.sv,,tests/reset,reset_check_tb,$(GATE_DIR)/reset_rtl/sim.log); \
		status=$$?; grep -E "FAIL|PASS" $(GATE_DIR)/reset_rtl/sim.log | head -20; test $$status -eq 0 && grep -q "^PASS" $(GATE_DIR)/reset_rtl/sim.log
	$(MAKE) --no-print-directory reset-check-run

reset-check-run:
	rm -rf $(GATE_DIR)/reset && mkdir -p $(GATE_DIR)/reset
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(GATE_NETLIST) > $(GATE_DIR)/reset/netlist.v
	$(call run_check_simulation,$(SIM_MODELS) $(GATE_DIR)/reset/netlist.v tests/reset/reset_check_tb.sv,$(CELL_MODELS),tests/reset,reset_check_tb,$(GATE_DIR)/reset/sim.log); \
		status=$$?; grep -E "FAIL|PASS" $(GATE_DIR)/reset/sim.log | head -20; test $$status -eq 0 && grep -q "^PASS" $(GATE_DIR)/reset/sim.log

# The engine bench's run powerup with a request left in the ring crossing at power-up, which
# tests/powerup/powerup_tb.sv deposits, since the bench itself does not reach inside the design.
powerup-check:
	mkdir -p $(BUILD)/powerup
	$(call run_check_simulation,$(RTL_FILES) $(SIM_MODELS) model/vega_model_pkg.sv tb/vega_sqs_tb.sv tests/powerup/powerup_tb.sv +test=powerup,,tb,powerup_tb,$(BUILD)/powerup/sim.log); \
		status=$$?; grep -E "ERROR|BENCH" $(BUILD)/powerup/sim.log | head -20; test $$status -eq 0 && grep -q "^BENCH PASS" $(BUILD)/powerup/sim.log

# $(1) case of tests/cases/break_netlist.py, $(2) check, $(3) message expected in its output
define expect_failure
	mkdir -p $(GATE_DIR)/cases
	python3 tests/cases/break_netlist.py $(1) $(NETLIST) $(GATE_DIR)/cases/$(1).v
	$(MAKE) --no-print-directory $(2) GATE_NETLIST=$(GATE_DIR)/cases/$(1).v GATE_DIR=$(GATE_DIR)/cases/$(1) \
		> $(GATE_DIR)/cases/$(1).log 2>&1; status=$$?; grep -m 3 "FAIL" $(GATE_DIR)/cases/$(1).log; \
		test $$status -ne 0 && grep -q '$(3)' $(GATE_DIR)/cases/$(1).log
endef

# The scan check must fail on two neighbouring flops with swapped scan inputs, and on a flop
# whose scan enable is tied low.
scan-shift-test: netlist
	$(call expect_failure,swap-scan-inputs,scan-shift-run,FAIL 1 of [0-9]* scan flops are on no chain)
	$(call expect_failure,tie-scan-enable,scan-shift-run,FAIL chain [0-9]*: )

# The reset check must fail on a netlist whose ready register has lost its reset.
reset-check-test: netlist
	$(call expect_failure,open-ready-input,reset-check-run,FAIL ray_in_ready is x)

clean:
	rm -rf $(BUILD)/rtl $(BUILD)/synth $(BUILD)/orfs $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/finish

# VIEWS
# Liberty views at SS, TT and FF and a LEF abstract of the routed layout of STAGE (eco or
# finish). Each corner is written by a run with that corner alone, from the layout's constraints
# with scan_en free, test_mode held at 0 and without the input driver (constraints/vega_sqs_views.sdc).
# Beside each view, vega_sqs_CORNER.arrival gives the mean clock arrival at the registers of clk
# and ring_clk from their pins (ps), from which the engine's port budgets count, and
# vega_sqs_CORNER.bounds the engine's share and figure (ps) of each unclocked input, which the
# views carry no arc for.
.PHONY: views views-build views-test
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_SDC := constraints/vega_sqs_views.sdc
VIEW_SDC_VARS := VEGA_SDC=$(VIEW_SDC) VEGA_SDC_MODE=flow VEGA_SDC_VIEWS=1
view_libs = $(call kit_libs,$(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF)))

views: views-build $(VIEWS)/compare.log

views-build: $(VIEWS)/check.log

$(VIEWS)/inputs.sha: FORCE
	@case "$(STAGE)" in eco|finish) ;; *) echo "views: STAGE must be eco or finish, not $(STAGE)"; exit 1 ;; esac
	$(call stamp,$@,$(BUILD)/$(STAGE)/$(TOP).odb $(SDC) $(CHAIN_PORTS) $(VIEW_SDC) flow/views.tcl tools/tools.mk,$(STAGE))

$(VIEWS)/$(TOP).spef: $(VIEWS)/inputs.sha
	cp $(BUILD)/$(STAGE)/$(TOP).def $(VIEWS)/$(TOP).def
	VEGA_LIBS="$(call view_libs,ss)" VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_RC=$(KIT)/setRC.tcl \
		VEGA_RCX=$(KIT)/rcx_patterns.rules VEGA_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
		VEGA_SPEF_OUT=$@.tmp VEGA_NETLIST_OUT=$(VIEWS)/$(TOP).v VEGA_LEF_OUT=$(VIEWS)/$(TOP).lef \
		$(PNR) flow/views.tcl > $(VIEWS)/extract.log 2>&1 || { tail -20 $(VIEWS)/extract.log; exit 1; }
	mv $@.tmp $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP).spef
	VEGA_LIBS="$(call view_libs,$*)" VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_RC=$(KIT)/setRC.tcl \
		VEGA_SPEF=$< $(VIEW_SDC_VARS) VEGA_CORNER=$* VEGA_LIB_OUT=$@.tmp VEGA_ARRIVAL_OUT=$(VIEWS)/$(TOP)_$*.arrival.tmp \
		VEGA_BOUNDS_OUT=$(VIEWS)/$(TOP)_$*.bounds.tmp $(PNR) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }
	mv $(VIEWS)/$(TOP)_$*.arrival.tmp $(VIEWS)/$(TOP)_$*.arrival
	mv $(VIEWS)/$(TOP)_$*.bounds.tmp $(VIEWS)/$(TOP)_$*.bounds
	mv $@.tmp $@

$(VIEWS)/check.log: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
	python3 scripts/check_views.py $(VIEWS) $(VIEWS)/$(TOP).def rtl/$(TOP).v $(TOP) > $@.tmp; \
		status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# VIEWS AGAINST THE LAYOUT
# Every setup, hold and clock-to-output arc of each view is compared with the router's timer on
# the same layout and SPEF, at the same corner, one corner a run. Both sides are read at
# VIEW_SLEW (ps) on every input and VIEW_LOAD (fF) on every output, which are the constraints'
# own: no input driver and 4 fF. An arc that differs by more than VIEW_TOLERANCE (ps), or that
# one side lacks, fails. So does an unclocked input whose figure beside the view differs from
# the timer's by more than VIEW_TOLERANCE or lies over the engine's share, or on which the view
# carries any arc.
VIEW_SLEW := 0
VIEW_LOAD := 4
VIEW_TOLERANCE := 5

$(VIEWS)/compare/timing.sha: FORCE
	$(call stamp,$@,scripts/view_timing.tcl,$(VIEW_SLEW) $(VIEW_LOAD))

$(VIEWS)/compare/compare.sha: FORCE
	$(call stamp,$@,scripts/compare_views.py scripts/pending.py $(PENDING),$(VIEW_TOLERANCE))

# $(1) corner, $(2) output
view_timing_run = VEGA_LIBS="$(call view_libs,$(1))" VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_RC=$(KIT)/setRC.tcl \
	VEGA_SPEF=$(VIEWS)/$(TOP).spef $(VIEW_SDC_VARS) VEGA_CORNER=$(1) VEGA_VIEW_SLEW=$(VIEW_SLEW) \
	VEGA_VIEW_LOAD=$(VIEW_LOAD) VEGA_VIEW_TIMING_OUT=$(2) $(PNR) scripts/view_timing.tcl

$(VIEWS)/compare/timing_%.txt: $(VIEWS)/$(TOP).spef $(VIEWS)/compare/timing.sha
	$(call view_timing_run,$*,$@.tmp) > $(VIEWS)/compare/timing_$*.log 2>&1 || { tail -20 $(VIEWS)/compare/timing_$*.log; exit 1; }
	mv $@.tmp $@

$(VIEWS)/compare.log: $(VIEWS)/compare/compare.sha $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/compare/timing_$(corner).txt)
	python3 scripts/compare_views.py --tolerance $(VIEW_TOLERANCE) --tables $(VIEWS)/compare --pending $(PENDING) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/compare/timing_$(corner).txt) > $@.tmp; \
		status=$$?; grep -v "^FAIL" $@.tmp; grep "^FAIL" $@.tmp | head -20; \
		echo "every arc: $(VIEWS)/compare/compare_$(TOP)_*.txt, every failure: $@.tmp"; test $$status -eq 0 && mv $@.tmp $@

# The comparison must fail on an SS view written by a run that read the FF libraries after the
# SS ones, which then time every cell, on a view whose table has lost a row, on a view written
# without the cut of the unclocked inputs, which then carries arcs on them, and on a share of
# rst_n set below its figure.
VIEWS_TEST := $(BUILD)/tests/views
# $(1) SDC, $(2) libraries, $(3) name of the view in VIEWS_TEST
views_test_run = VEGA_LIBS="$(2)" VEGA_DB=$(BUILD)/$(STAGE)/$(TOP).odb VEGA_RC=$(KIT)/setRC.tcl \
	VEGA_SPEF=$(VIEWS)/$(TOP).spef $(VIEW_SDC_VARS) VEGA_SDC=$(1) VEGA_CORNER=ss VEGA_LIB_OUT=$(VIEWS_TEST)/$(3)_ss.lib \
	VEGA_BOUNDS_OUT=$(VIEWS_TEST)/$(3)_ss.bounds $(PNR) flow/views.tcl > $(VIEWS_TEST)/$(3)_ss.log 2>&1

views-test: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/compare/timing_ss.txt
	mkdir -p $(VIEWS_TEST)
	$(call views_test_run,$(VIEW_SDC),$(call view_libs,ss) $(call view_libs,ff),two_corners)
	python3 scripts/compare_views.py $(VIEWS_TEST)/two_corners_ss.lib $(VIEWS)/compare/timing_ss.txt > $(VIEWS_TEST)/two_corners.txt; \
		status=$$?; grep -m 1 "^FAIL ss at output_max rise ray_out_valid " $(VIEWS_TEST)/two_corners.txt; \
		grep -m 1 "^FAIL ss at bound rst_n: " $(VIEWS_TEST)/two_corners.txt; tail -1 $(VIEWS_TEST)/two_corners.txt; \
		test $$status -ne 0 && grep -q "^FAIL ss at output_max rise ray_out_valid from clk: .* differs by" $(VIEWS_TEST)/two_corners.txt \
		&& grep -q "^FAIL ss at bound rst_n: .* differs by" $(VIEWS_TEST)/two_corners.txt
	awk '/^ values\(.*\\$$/ && !cut { cut = 1; print; getline; next } { print }' $(VIEWS)/$(TOP)_ss.lib > $(VIEWS_TEST)/cut_ss.lib
	cp $(VIEWS)/$(TOP)_ss.bounds $(VIEWS_TEST)/cut_ss.bounds
	python3 scripts/compare_views.py $(VIEWS_TEST)/cut_ss.lib $(VIEWS)/compare/timing_ss.txt > $(VIEWS_TEST)/cut.txt; \
		status=$$?; grep "^FAIL" $(VIEWS_TEST)/cut.txt | head -1; \
		test $$status -ne 0 && grep -q "^FAIL .*values are not" $(VIEWS_TEST)/cut.txt
	sed -e 's|\[file join \[file dirname \[info script\]\] vega_sqs.sdc\]|$(SDC)|' -e '/^set_false_path -from /d' $(VIEW_SDC) > $(VIEWS_TEST)/uncut.sdc
	grep -q "^read_sdc $(SDC)$$" $(VIEWS_TEST)/uncut.sdc && ! grep -q "set_false_path" $(VIEWS_TEST)/uncut.sdc
	$(call views_test_run,$(VIEWS_TEST)/uncut.sdc,$(call view_libs,ss),uncut)
	python3 scripts/compare_views.py $(VIEWS_TEST)/uncut_ss.lib $(VIEWS)/compare/timing_ss.txt > $(VIEWS_TEST)/uncut.txt; \
		status=$$?; grep -m 1 "^FAIL ss: the view has an arc on rst_n " $(VIEWS_TEST)/uncut.txt; tail -1 $(VIEWS_TEST)/uncut.txt; \
		test $$status -ne 0 && grep -q "^FAIL ss: the view has an arc on rst_n related to clk" $(VIEWS_TEST)/uncut.txt
	cp $(VIEWS)/$(TOP)_ss.lib $(VIEWS_TEST)/low_share_ss.lib
	sed 's/^rst_n [0-9.]* /rst_n 100.0 /' $(VIEWS)/$(TOP)_ss.bounds > $(VIEWS_TEST)/low_share_ss.bounds
	! cmp -s $(VIEWS)/$(TOP)_ss.bounds $(VIEWS_TEST)/low_share_ss.bounds
	python3 scripts/compare_views.py $(VIEWS_TEST)/low_share_ss.lib $(VIEWS)/compare/timing_ss.txt > $(VIEWS_TEST)/low_share.txt; \
		status=$$?; grep -m 1 "^FAIL ss at bound rst_n: .* over the engine's share" $(VIEWS_TEST)/low_share.txt; tail -1 $(VIEWS_TEST)/low_share.txt; \
		test $$status -ne 0 && grep -q "^FAIL ss at bound rst_n: .* in the view, over the engine's share of 100.0 ps" $(VIEWS_TEST)/low_share.txt

# HAND-OFF
# build/handoff holds what the array's owner places the engine from, taken from committed files
# and the finished layout alone: GDS, LEF abstract, final netlist, Liberty views, mean clock
# arrivals, bounds of the unclocked inputs and SPEF at SS, TT and FF, the resolved constraints of
# func and shift, the pin order and the layout note. The work folder keeps the runs behind them,
# and the folder is replaced as a whole when the content of its inputs changes. LAYOUT_NAME names
# the layout in the note.
.PHONY: handoff layout-note
HANDOFF := build/handoff
HANDOFF_WORK := $(BUILD)/handoff
HANDOFF_MODES := func shift
LAYOUT_NAME ?=
FINISH := $(BUILD)/finish/$(TOP)
HANDOFF_VIEWS := $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).arrival $(VIEWS)/$(TOP)_$(corner).bounds)
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).arrival $(TOP)_$(corner).bounds $(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) pin_order.txt layout_note.rst

handoff layout-note: STAGE := finish

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF_WORK)/inputs.sha: FORCE | $(VIEWS)/check.log
	@test "$(STAGE)" = finish || { echo "handoff: STAGE must be finish, not $(STAGE)"; exit 1; }
	$(call stamp,$@,$(FINISH).odb $(FINISH).gds $(HANDOFF_VIEWS) $(SDC) $(CHAIN_PORTS) flow/pin_order.txt flow/views.tcl \
		scripts/write_netlist.tcl scripts/write_mode_sdc.tcl scripts/clock_tree.tcl scripts/check_cells.tcl scripts/layout_note.py tools/tools.mk,$(LAYOUT_NAME))

# The kit has one set of RC rules, but the extractor splits a few dozen nets differently with
# each corner's libraries loaded, so each corner is extracted in a run of its own.
$(HANDOFF_WORK)/$(TOP)_%.spef: $(HANDOFF_WORK)/inputs.sha
	VEGA_LIBS="$(call view_libs,$*)" VEGA_DB=$(FINISH).odb VEGA_RC=$(KIT)/setRC.tcl \
		VEGA_RCX=$(KIT)/rcx_patterns.rules VEGA_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
		VEGA_SPEF_OUT=$@.tmp VEGA_NETLIST_OUT=$(HANDOFF_WORK)/extract_$*.v VEGA_LEF_OUT=$(HANDOFF_WORK)/extract_$*.lef \
		$(PNR) flow/views.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1; }
	rm $(HANDOFF_WORK)/extract_$*.v $(HANDOFF_WORK)/extract_$*.lef
	mv $@.tmp $@

# Port budgets are tied to the reference registers chosen on the SS extraction.
$(HANDOFF_WORK)/$(TOP)_%.sdc: $(HANDOFF_WORK)/$(TOP)_ss.spef
	VEGA_LIBS="$(call view_libs,ss)" VEGA_DB=$(FINISH).odb VEGA_RC=$(KIT)/setRC.tcl VEGA_SPEF=$< \
		VEGA_SDC=$(SDC) VEGA_MODE=$* VEGA_SDC_OUT=$@.tmp \
		$(PNR) scripts/write_mode_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_WORK)/$(TOP).v: $(HANDOFF_WORK)/inputs.sha
	VEGA_DB=$(FINISH).odb VEGA_NETLIST=$@.tmp $(PNR) scripts/write_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/netlist.log; exit 1; }
	mv $@.tmp $@

# LAYOUT NOTE
# The cell check and the clock tree check measure the finished layout, the latter in func at each
# corner without limits; their logs become the note.
$(HANDOFF_WORK)/check_cells.log: $(HANDOFF_WORK)/inputs.sha
	VEGA_DB=$(FINISH).odb $(PNR) scripts/check_cells.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

$(HANDOFF_WORK)/clock_tree_%.log: $(HANDOFF_WORK)/inputs.sha
	$(call clock_tree_run,$*,func,,$@.tmp) || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

$(HANDOFF_WORK)/layout_note.rst: $(HANDOFF_WORK)/check_cells.log $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_WORK)/clock_tree_$(corner).log)
	python3 scripts/layout_note.py --database $(FINISH).odb --layout "$(LAYOUT_NAME)" --cells $(HANDOFF_WORK)/check_cells.log \
		--clock-tree $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(HANDOFF_WORK)/clock_tree_$(corner).log) > $@.tmp
	mv $@.tmp $@

$(HANDOFF)/SHA256SUMS: $(HANDOFF_WORK)/$(TOP).v $(HANDOFF_WORK)/layout_note.rst \
		$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/$(TOP)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(TOP)_$(mode).sdc)
	rm -rf $(HANDOFF).tmp && mkdir -p $(HANDOFF).tmp
	cp $(FINISH).gds $(HANDOFF_VIEWS) flow/pin_order.txt $^ $(HANDOFF).tmp/
	cd $(HANDOFF).tmp && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	rm -rf $(HANDOFF) && mv $(HANDOFF).tmp $(HANDOFF)
	ls -l $(HANDOFF)

layout-note: $(HANDOFF)/SHA256SUMS
	cp $(HANDOFF)/layout_note.rst doc/layout_note.rst

# ABUTMENT LEVEL
# vega_pair holds two engines as black boxes, by their LEF abstract and Liberty views. Its
# stages follow the engine's, in a stock flow of their own under $(BUILD)/pair. The floorplan
# starts that flow afresh and clears its later results, even where it gives the same database
# again, so each later stage first puts back the saved database of the stage before it under the
# stock flow's name.
.PHONY: pair pair-synth pair-floorplan pair-place pair-cts pair-grt pair-route pair-picture pair-flat-timing
PAIR := vega_pair
ENGINE := $(TOP)
PAIR_BUILD := $(BUILD)/pair
PAIR_SDC := constraints/vega_pair.sdc
PAIR_VIEWS := $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
PAIR_ENGINE_GDS := $(BUILD)/finish/$(TOP).gds
PAIR_ORFS_DIR := $(PAIR_BUILD)/orfs
PAIR_RESULTS := $(PAIR_ORFS_DIR)/results/asap7/$(PAIR)/base
PAIR_REPORTS := $(PAIR_ORFS_DIR)/reports/asap7/$(PAIR)/base
PAIR_LOGS := $(PAIR_ORFS_DIR)/logs/asap7/$(PAIR)/base
# The stock flow's do- targets must run in order, whatever -j the call was given.
PAIR_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/pair/config.mk) WORK_HOME=$(abspath $(PAIR_ORFS_DIR)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" VEGA_VIEWS=$(abspath $(VIEWS)) VEGA_ENGINE_GDS=$(abspath $(PAIR_ENGINE_GDS))
PAIR_SCRIPTS := flow/pair/config.mk $(filter-out flow/pair/seam_timing.tcl,$(wildcard flow/pair/*.tcl)) flow/layer_rc.tcl \
	$(PAIR_SDC) tools/tools.mk

# $(1) stage, $(2) stock flow's result name
define restore_pair_stage
	mkdir -p $(PAIR_RESULTS)
	cp $(PAIR_BUILD)/$(1)/$(PAIR).odb $(PAIR_RESULTS)/$(2).odb
	cp $(PAIR_BUILD)/$(1)/$(PAIR).sdc $(PAIR_RESULTS)/$(2).sdc
endef

# $(1) stage, $(2) stock flow's result name
define save_pair_stage
	mkdir -p $(PAIR_BUILD)/$(1)
	cp $(PAIR_RESULTS)/$(2).odb $(PAIR_BUILD)/$(1)/$(PAIR).odb
	cp $(PAIR_RESULTS)/$(2).sdc $(PAIR_BUILD)/$(1)/$(PAIR).sdc
	VEGA_DB=$(PAIR_BUILD)/$(1)/$(PAIR).odb VEGA_DEF=$(PAIR_BUILD)/$(1)/$(PAIR).def $(PNR) flow/write_def.tcl > $(PAIR_BUILD)/$(1)/write_def.log 2>&1
endef

pair-synth: $(PAIR_BUILD)/synth/$(PAIR).v

$(PAIR_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$@,rtl/$(PAIR).v $(PAIR_SDC) $(PAIR_VIEWS) tools/synth.tcl tools/tools.mk,$(PAIR))

$(PAIR_BUILD)/synth/$(PAIR).v: TOP := $(PAIR)
$(PAIR_BUILD)/synth/$(PAIR).v: SYNTH_LIBS := $(call kit_libs,SS) $(VIEWS)/$(ENGINE)_ss.lib
$(PAIR_BUILD)/synth/$(PAIR).v: KIT_MACRO_LEFS := $(VIEWS)/$(ENGINE).lef
$(PAIR_BUILD)/synth/$(PAIR).v: $(PAIR_BUILD)/synth/inputs.sha
	$(call run_synthesis,$(PAIR_BUILD)/synth,rtl/$(PAIR).v,$(PAIR_SDC)) || { tail -20 $(PAIR_BUILD)/synth/synth.log; exit 1; }
	grep -E "^(cells|registers|area) " $(PAIR_BUILD)/synth/synth.log

pair-floorplan: $(PAIR_BUILD)/floorplan/$(PAIR).odb

$(PAIR_BUILD)/floorplan/inputs.sha: FORCE | $(PAIR_BUILD)/synth/$(PAIR).v
	$(call stamp,$@,$(PAIR_BUILD)/synth/$(PAIR).v $(PAIR_VIEWS) $(PAIR_SCRIPTS),$(PAIR))

$(PAIR_BUILD)/floorplan/$(PAIR).odb: $(PAIR_BUILD)/floorplan/inputs.sha
	rm -rf $(PAIR_ORFS_DIR) && mkdir -p $(PAIR_RESULTS)
	cp $(PAIR_BUILD)/synth/$(PAIR).v $(PAIR_RESULTS)/1_2_yosys.v
	cp $(PAIR_SDC) $(PAIR_RESULTS)/1_2_yosys.sdc
	$(PAIR_ORFS) do-1_synth do-floorplan
	$(call save_pair_stage,floorplan,2_floorplan)

pair-place: $(PAIR_BUILD)/place/$(PAIR).odb

$(PAIR_BUILD)/place/inputs.sha: FORCE | $(PAIR_BUILD)/floorplan/$(PAIR).odb
	$(call stamp,$@,$(PAIR_BUILD)/floorplan/$(PAIR).odb $(PAIR_SCRIPTS),$(PAIR))

$(PAIR_BUILD)/place/$(PAIR).odb: $(PAIR_BUILD)/place/inputs.sha
	$(call restore_pair_stage,floorplan,2_floorplan)
	$(PAIR_ORFS) do-place
	$(call save_pair_stage,place,3_place)

pair-cts: $(PAIR_BUILD)/cts/$(PAIR).odb

$(PAIR_BUILD)/cts/inputs.sha: FORCE | $(PAIR_BUILD)/place/$(PAIR).odb
	$(call stamp,$@,$(PAIR_BUILD)/place/$(PAIR).odb $(PAIR_SCRIPTS),$(PAIR))

$(PAIR_BUILD)/cts/$(PAIR).odb: $(PAIR_BUILD)/cts/inputs.sha
	$(call restore_pair_stage,place,3_place)
	$(PAIR_ORFS) do-cts
	$(call save_pair_stage,cts,4_cts)
	grep -A2 "^spine: \(slow\|fast\)" $(PAIR_LOGS)/4_1_cts.log > $(PAIR_BUILD)/cts/spine.log

pair-grt: $(PAIR_BUILD)/grt/$(PAIR).odb

$(PAIR_BUILD)/grt/inputs.sha: FORCE | $(PAIR_BUILD)/cts/$(PAIR).odb
	$(call stamp,$@,$(PAIR_BUILD)/cts/$(PAIR).odb $(PAIR_SCRIPTS),$(PAIR))

$(PAIR_BUILD)/grt/$(PAIR).odb: $(PAIR_BUILD)/grt/inputs.sha
	$(call restore_pair_stage,cts,4_cts)
	$(PAIR_ORFS) do-5_1_grt
	$(call save_pair_stage,grt,5_1_grt)

pair-route: $(PAIR_BUILD)/route/$(PAIR).odb

$(PAIR_BUILD)/route/inputs.sha: FORCE | $(PAIR_BUILD)/grt/$(PAIR).odb
	$(call stamp,$@,$(PAIR_BUILD)/grt/$(PAIR).odb $(PAIR_SCRIPTS),$(PAIR))

$(PAIR_BUILD)/route/$(PAIR).odb: $(PAIR_BUILD)/route/inputs.sha
	$(call restore_pair_stage,grt,5_1_grt)
	$(PAIR_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_pair_stage,route,5_route)
	cp $(PAIR_REPORTS)/5_route_drc.rpt $(PAIR_LOGS)/5_2_route.log $(PAIR_BUILD)/route/

pair: $(PAIR_BUILD)/finish/$(PAIR).odb

$(PAIR_BUILD)/finish/inputs.sha: FORCE | $(PAIR_BUILD)/route/$(PAIR).odb
	$(call stamp,$@,$(PAIR_BUILD)/route/$(PAIR).odb $(PAIR_ENGINE_GDS) $(PAIR_SCRIPTS),$(PAIR))

$(PAIR_BUILD)/finish/$(PAIR).odb: $(PAIR_BUILD)/finish/inputs.sha
	rm -f $(PAIR_RESULTS)/6_* $(PAIR_RESULTS)/*.gds
	$(call restore_pair_stage,route,5_route)
	$(PAIR_ORFS) GDS_ALLOW_EMPTY="fakeram_.*" do-finish do-gds
	$(call save_pair_stage,finish,6_final)
	cp $(PAIR_RESULTS)/6_final.gds $(PAIR_BUILD)/finish/$(PAIR).gds
	$(MAKE) --no-print-directory pair-picture

# The picture is drawn from the GDS, since the engines' abstracts show only their outlines.
pair-picture:
	VEGA_GDS=$(PAIR_BUILD)/finish/$(PAIR).gds VEGA_LYP=$(KIT)/KLayout/asap7.lyp VEGA_IMAGE=$(PAIR_BUILD)/finish/$(PAIR).png \
		klayout -zz -r flow/pair/picture.py > $(PAIR_BUILD)/finish/picture.log 2>&1

# FLAT TIMING
# The seam and the outputs of the finished pair, timed with the engines' views and flat, with
# both engines' final netlists and parasitics under the pair's, at SS and FF, one corner a
# run. The check fails where a flat check misses. VEGA_PAIR_PERIOD cuts the core period.
PAIR_FLAT := $(PAIR_BUILD)/flat
FLAT_CORNERS := ss ff
PAIR_TIMING_VARS = VEGA_PAIR_SPEF=$(PAIR_FLAT)/$(PAIR).spef VEGA_SDC=$(PAIR_SDC) VEGA_SDC_MODE=func \
	$(if $(VEGA_PAIR_PERIOD),VEGA_PAIR_PERIOD=$(VEGA_PAIR_PERIOD))

$(PAIR_FLAT)/inputs.sha: FORCE | $(PAIR_BUILD)/finish/$(PAIR).odb
	$(call stamp,$@,$(PAIR_BUILD)/finish/$(PAIR).odb $(PAIR_VIEWS) flow/views.tcl,$(PAIR))

$(PAIR_FLAT)/$(PAIR).spef: $(PAIR_FLAT)/inputs.sha
	VEGA_LIBS="$(call view_libs,ss) $(VIEWS)/$(ENGINE)_ss.lib" VEGA_DB=$(PAIR_BUILD)/finish/$(PAIR).odb \
		VEGA_RC=$(KIT)/setRC.tcl VEGA_RCX=$(KIT)/rcx_patterns.rules VEGA_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
		VEGA_SPEF_OUT=$@.tmp VEGA_NETLIST_OUT=$(PAIR_FLAT)/$(PAIR).v VEGA_LEF_OUT=$(PAIR_FLAT)/$(PAIR).lef \
		$(PNR) flow/views.tcl > $(PAIR_FLAT)/extract.log 2>&1 || { tail -20 $(PAIR_FLAT)/extract.log; exit 1; }
	mv $@.tmp $@

$(PAIR_FLAT)/views_%.log: $(PAIR_FLAT)/$(PAIR).spef FORCE
	VEGA_PAIR_MODEL=views VEGA_PAIR_CORNER=$* VEGA_LIBS="$(call view_libs,$*) $(VIEWS)/$(ENGINE)_$*.lib" \
		VEGA_PAIR_DB=$(PAIR_BUILD)/finish/$(PAIR).odb $(PAIR_TIMING_VARS) \
		$(PNR) flow/pair/seam_timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(PAIR_FLAT)/flat_%.log: $(PAIR_FLAT)/$(PAIR).spef FORCE
	VEGA_PAIR_MODEL=flat VEGA_PAIR_CORNER=$* VEGA_LEFS="$(LAYOUT_LEFS)" VEGA_LIBS="$(call view_libs,$*)" \
		VEGA_ENGINE_NETLIST=$(VIEWS)/$(ENGINE).v VEGA_ENGINE_SPEF=$(VIEWS)/$(ENGINE).spef \
		VEGA_PAIR_NETLIST=$(PAIR_FLAT)/$(PAIR).v $(PAIR_TIMING_VARS) \
		$(PNR) flow/pair/seam_timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# The pair's chain port delays and engine arrivals in its constraints, and the port windows of its
# sign-off configuration, must be the figures of the current views. pair-chain-delays-write
# refreshes both blocks.
.PHONY: pair-chain-delays pair-chain-delays-write pair-chain-delays-test
PAIR_CONFIG := signoff/$(PAIR).toml

pair-chain-delays:
	python3 scripts/chain_budgets.py $(VIEWS) --check $(PAIR_SDC) $(PAIR_CONFIG)

pair-chain-delays-write:
	python3 scripts/chain_budgets.py $(VIEWS) --write $(PAIR_SDC) $(PAIR_CONFIG)

# The check must fail where one chain delay or the engine's mean arrival at SS is moved in the
# constraints, or the first window of the configuration.
pair-chain-delays-test:
	mkdir -p $(BUILD)/tests
	sed -E '0,/ray_in_data\[0\] \{[0-9.]+ /s/ray_in_data\[0\] \{[0-9.]+ /ray_in_data[0] {1.0 /' $(PAIR_SDC) > $(BUILD)/tests/vega_pair_moved.sdc
	! cmp -s $(PAIR_SDC) $(BUILD)/tests/vega_pair_moved.sdc
	python3 scripts/chain_budgets.py $(VIEWS) --check $(BUILD)/tests/vega_pair_moved.sdc $(PAIR_CONFIG) > $(BUILD)/tests/chain_delays.log; \
		status=$$?; tail -1 $(BUILD)/tests/chain_delays.log; \
		test $$status -eq 1 && grep -q "^FAIL: .* does not hold these figures" $(BUILD)/tests/chain_delays.log
	sed -E 's/^    SS \{clk [0-9.]+ /    SS {clk 1.0 /' $(PAIR_SDC) > $(BUILD)/tests/vega_pair_arrival.sdc
	! cmp -s $(PAIR_SDC) $(BUILD)/tests/vega_pair_arrival.sdc
	python3 scripts/chain_budgets.py $(VIEWS) --check $(BUILD)/tests/vega_pair_arrival.sdc $(PAIR_CONFIG) > $(BUILD)/tests/chain_arrival.log; \
		status=$$?; tail -1 $(BUILD)/tests/chain_arrival.log; \
		test $$status -eq 1 && grep -q "^FAIL: .* does not hold these figures" $(BUILD)/tests/chain_arrival.log
	sed -E '0,/^input_ns = \[[-0-9.]+,/s/^input_ns = \[[-0-9.]+,/input_ns = [0,/' $(PAIR_CONFIG) > $(BUILD)/tests/vega_pair_window.toml
	! cmp -s $(PAIR_CONFIG) $(BUILD)/tests/vega_pair_window.toml
	python3 scripts/chain_budgets.py $(VIEWS) --check $(PAIR_SDC) $(BUILD)/tests/vega_pair_window.toml > $(BUILD)/tests/chain_window.log; \
		status=$$?; tail -1 $(BUILD)/tests/chain_window.log; \
		test $$status -eq 1 && grep -q "^FAIL: .*vega_pair_window.toml does not hold these figures" $(BUILD)/tests/chain_window.log

# A flat miss fails unless signoff/pending lists it as pair_flat:CORNER/CHECK/SIDE. A modelled
# mean clock arrival more than 5 ps from the flat registers' mean always fails.
# $(1) folder of the views_CORNER.log and flat_CORNER.log files
define compare_flat
	python3 scripts/compare_seam.py $(1) $(FLAT_CORNERS) > $(1)/compare.txt; \
		status=$$?; cat $(1)/compare.txt; \
		if grep -q "^FAIL mean " $(1)/compare.txt; then exit 1; fi; \
		if [ $$status -ne 0 ] && ! grep -q "^flat timing: FAIL" $(1)/compare.txt; then exit 1; fi; \
		python3 scripts/pending.py $(PENDING) --family 'pair_flat:*' \
			$$(awk '/^FAIL flat / { print "pair_flat:" $$3 "/" $$4 "/" $$5 }' $(1)/compare.txt)
endef

.PHONY: pair-flat-timing-test
pair-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(PAIR_FLAT)/views_$(corner).log $(PAIR_FLAT)/flat_$(corner).log)
	$(call compare_flat,$(PAIR_FLAT))

# The comparison must fail on the logs of the last pair-flat-timing where the modelled mean
# arrival of clk at SS is put 6 ps before the flat one.
PAIR_FLAT_MOVED := $(BUILD)/tests/flat_mean
pair-flat-timing-test:
	for log in $(foreach corner,$(FLAT_CORNERS),views_$(corner).log flat_$(corner).log); do \
		test -f $(PAIR_FLAT)/$$log || { echo "$(PAIR_FLAT)/$$log is missing: run make pair-flat-timing first"; exit 1; }; done
	rm -rf $(PAIR_FLAT_MOVED) && mkdir -p $(PAIR_FLAT_MOVED)
	cp $(PAIR_FLAT)/views_*.log $(PAIR_FLAT)/flat_*.log $(PAIR_FLAT_MOVED)/
	awk 'FNR == NR { if (/^mean: clk /) flat = $$3; next } /^mean: clk / { $$3 = sprintf("%.1f", flat - 6) } 1' \
		$(PAIR_FLAT)/flat_ss.log $(PAIR_FLAT)/views_ss.log > $(PAIR_FLAT_MOVED)/views_ss.log
	! cmp -s $(PAIR_FLAT)/views_ss.log $(PAIR_FLAT_MOVED)/views_ss.log
	( $(call compare_flat,$(PAIR_FLAT_MOVED)) ) > $(PAIR_FLAT_MOVED).log 2>&1; \
		status=$$?; grep "^FAIL mean \|^mean arrival: " $(PAIR_FLAT_MOVED).log; \
		test $$status -ne 0 && grep -q "^FAIL mean ss clk " $(PAIR_FLAT_MOVED).log

# SUPPLY DROP OF THE PAIR
# The pair's own check of its VDD and VSS grid, solved from the finished DEF at the array's pads
# (signoff/vega_pair.power.toml). The watts of each instance come from PAIR_IR_LOADS, written by
# make pair-ir-loads RECORD=pair-NN after a whole run of the pair; make signoff reads its fresh runs.
.PHONY: pair-ir pair-ir-test pair-ir-loads
PAIR_IR_LOADS ?= --loads runs/pair-10-loads.tsv
PAIR_IR_RUN := --run build/signoff/vega_pair --engine-report build/signoff/$(TOP)/report.json

# $(1) DEF, $(2) source of the watts
pair_ir = python3 scripts/pair_ir.py $(1) --engine-lef $(VIEWS)/$(ENGINE).lef --engine $(ENGINE) --cell-lefs $(KIT_CELL_LEFS) \
	--tech-lef $(KIT_TECH_LEF) --rc $(KIT)/setRC.tcl --sources signoff/vega_pair.power.toml --limits signoff/vega_pair.limits.toml $(2)

pair-ir:
	mkdir -p $(PAIR_BUILD)/ir
	$(call pair_ir,$(PAIR_BUILD)/finish/$(PAIR).def,$(PAIR_IR_LOADS)) > $(PAIR_BUILD)/ir/pair_ir.log; \
		status=$$?; cat $(PAIR_BUILD)/ir/pair_ir.log; exit $$status

# The check must fail on two copies of the DEF. Without the pair's M9 over the westmost VDD strap
# of u_south, two of the array's pads land on no metal and feed nothing. Without the channel's VDD
# M5 strap nearest the leaf buffers of clk, their rails run 5.4 um further to the next strap, and
# the pair's grid drops more than 0.5% at one of those leaf buffers.
PAIR_IR_CUT := NEW M9 2000 + SHAPE STRIPE ( 58760 6480 ) ( 58760 112320 )
PAIR_IR_WEAK := NEW M5 120 + SHAPE STRIPE ( 16944 247 ) ( 16944 224393 )

pair-ir-test:
	mkdir -p $(BUILD)/tests
	sed 's/$(PAIR_IR_CUT)//' $(PAIR_BUILD)/finish/$(PAIR).def > $(BUILD)/tests/vega_pair_cut.def
	! cmp -s $(PAIR_BUILD)/finish/$(PAIR).def $(BUILD)/tests/vega_pair_cut.def
	$(call pair_ir,$(BUILD)/tests/vega_pair_cut.def,$(PAIR_IR_LOADS)) > $(BUILD)/tests/pair_ir_cut.log; \
		status=$$?; grep "^FAIL" $(BUILD)/tests/pair_ir_cut.log; \
		test $$status -ne 0 && grep -q "^FAIL pair_ir: VDD: the feed point M9 (58.76, 26.4) lies on no wire of VDD" $(BUILD)/tests/pair_ir_cut.log
	sed 's/$(PAIR_IR_WEAK)//' $(PAIR_BUILD)/finish/$(PAIR).def > $(BUILD)/tests/vega_pair_weak.def
	! cmp -s $(PAIR_BUILD)/finish/$(PAIR).def $(BUILD)/tests/vega_pair_weak.def
	$(call pair_ir,$(BUILD)/tests/vega_pair_weak.def,$(PAIR_IR_LOADS)) > $(BUILD)/tests/pair_ir_weak.log; \
		status=$$?; grep "^FAIL" $(BUILD)/tests/pair_ir_weak.log; \
		test $$status -ne 0 && ! grep -q "^FAIL pair_ir:" $(BUILD)/tests/pair_ir_weak.log && \
		grep -q "^FAIL VDD pair's grid .* at clkbuf_leaf_[0-9]*_clk .*, limit 0\.5%" $(BUILD)/tests/pair_ir_weak.log

pair-ir-loads:
	@test -n "$(RECORD)" || { echo "pair-ir-loads: name the run record of the pair's whole run, RECORD=pair-NN"; exit 1; }
	$(call pair_ir,$(PAIR_BUILD)/finish/$(PAIR).def,$(PAIR_IR_RUN) --record $(RECORD) --write-loads runs/$(RECORD)-loads.tsv)

# EQUIVALENCE
# The stage's netlist is proved against the RTL in functional mode, with scan_en and test_mode
# held at 0. The RTL ties scan_out low while the netlist drives it from the chains, so scan_out
# is taken off both sides.
.PHONY: equivalence equivalence-test equivalence-test-port
EQUIVALENCE_STAGES = $(BUILD)/synth/stages
EQUIVALENCE_CLOCKS := clk ring_clk
EQUIVALENCE_HELD := scan_en test_mode
EQUIVALENCE_REMOVED := scan_out

equivalence: netlist
	$(call prepare_equivalence,$(BUILD)/$(STAGE)/equivalence,$(NETLIST))
	$(call run_equivalence,$(BUILD)/$(STAGE)/equivalence)

# The check must find the difference in a copy of the netlist where the first AND2 or OR2 of the
# update unit that steers an SRAM pin has become the other. The release 1.2 netlist has no such
# AND2, so the OR2 serves. Where the search ends without an answer, the miss passes only as the row
# equivalence_test:update_unit of signoff/pending.
equivalence-test: netlist
	$(call prepare_equivalence,$(BUILD)/$(STAGE)/equivalence_test,$(NETLIST),python3 tests/cases/swap_gate.py --unit u_update)
	$(call expect_difference,$(BUILD)/$(STAGE)/equivalence_test,equivalence_test:update_unit)

# The check must find the difference in a copy of the netlist where the buffer that drives
# ray_in_ready has become an inverter; no pending row excuses this one.
equivalence-test-port: netlist
	$(call prepare_equivalence,$(BUILD)/$(STAGE)/equivalence_test_port,$(NETLIST),python3 tests/cases/invert_port.py --port ray_in_ready)
	$(call expect_difference,$(BUILD)/$(STAGE)/equivalence_test_port)
