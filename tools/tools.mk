# SYNTHESIS
# $(1) output folder, $(2) RTL files, $(3) SDC
define run_synthesis
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEFS="$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1
endef

# PLACE AND ROUTE
# The stock flow runs on this executable, and so does every Tcl script of the layout.
PNR_EXE := /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit -no_init -threads $(THREADS)
# Its extraction keeps no parasitics of a layout with shorts or opens unless told to; the route
# check judges those faults, and timing still wants figures.
PNR_EXTRACT_ARGS := -allow_connection_faults

# Leaves of the clock tree aim at a slew of 50 ps instead of the libraries' 33 ps at SS, which
# takes one level and about 440 buffers out of the tree.
PNR_CTS_ARGS := -max_slew 50

# The ECO stage evens out the routed clock tree first, with the router's own command.
PNR_ECO_CLOCK_TCL := tools/eco_clock.tcl

# It ends with the router's own repair of the routed layout, which reached setup +7.5 ps on the
# release layout where the repair rounds had stopped at +1.6 ps.
PNR_ECO_FINAL_TCL := tools/eco_final.tcl

# SIMULATION
# $(1) file list, $(2) testbench top, $(3) seed
define run_simulation
	poppy sim -f $(1) --top $(2) --seed $(3)
endef

# Four-state checks of a netlist or the RTL. The cell libraries' modules give way to those of
# the sources (the project's clock gate model). Netlists run at zero delay without their
# specify blocks, since the timer covers timing.
# $(1) sources, $(2) cell libraries, $(3) include folder, $(4) bench top, $(5) log
SIM_TIME_LIMIT := 600
define run_check_simulation
	timeout $(SIM_TIME_LIMIT) poppy sim -nospecify --timescale 1ps/1ps --threads $(THREADS) --build-threads $(THREADS) \
		$(addprefix -v ,$(2)) +incdir+$(3) $(1) --top $(4) --seed 1 > $(5) 2>&1
endef

# EQUIVALENCE
# The reference is the RTL as read, without the outputs of EQUIVALENCE_REMOVED, which are taken
# off a copy of the netlist too. The stages of synthesis guide the search and are not believed.
# The checker refuses a path through a symbolic link and inputs in the folder it runs in, so each
# job runs in the real path of its folder with the inputs in in/ below it.
EQUIVALENCE_BUDGET_S := 900
# The second job of each folder starts both designs from a reset held for a few ticks on these
# pins, besides the first job's claim from any power-up. The checker counts reset ticks only
# where one clock drives every register, so the ticks are counted as rounds of both clocks; with
# its default it held the reset without any tick.
EQUIVALENCE_RESETS := rst_n ring_rst_n
EQUIVALENCE_RESET_CYCLES := 4
EQUIVALENCE_MEMORY_GB := 8
list_comma := ,
list_space := $() $()
yaml_list = $(subst $(list_space),$(list_comma)$(list_space),$(strip $(1)))

# $(1) job folder, $(2) netlist, $(3) command that edits the netlist copy in place (optional)
define prepare_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	test -f $(EQUIVALENCE_STAGES)/hints.lec || { echo "no synthesis stages in $(EQUIVALENCE_STAGES)"; exit 1; }
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) \
		--threads $(THREADS) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) \
		> $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	cp -r $(EQUIVALENCE_STAGES) $(1)/in/stages
	python3 scripts/remove_ports.py --top $(TOP) $(2) $(1)/in/net.v $(EQUIVALENCE_REMOVED)
	$(if $(3),$(3) $(1)/in/net.v $(1)/in/net.v)
	sed -e 's|@TOP@|$(TOP)|' -e 's|@LIBERTY@|$(call yaml_list,$(SYNTH_LIBS))|' \
		-e 's|@CLOCKS@|$(call yaml_list,$(EQUIVALENCE_CLOCKS))|' \
		-e 's|@HELD@|$(subst =,:$(list_space),$(call yaml_list,$(addsuffix =0,$(EQUIVALENCE_HELD))))|' \
		-e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' -e 's|@MEMORY_GB@|$(EQUIVALENCE_MEMORY_GB)|' \
		tools/equivalence.yaml > $(1)/job.yaml
	sed -e 's|^report_json: .*|report_json: report_reset.json|' -e 's|^log_file: .*|log_file: eqcheck_reset.log|' $(1)/job.yaml > $(1)/job_reset.yaml
	printf 'reset: {%s}\nreset_cycles: %s\nsettle_on: each_clock\n' "$(subst =,:$(list_space),$(call yaml_list,$(addsuffix =0,$(EQUIVALENCE_RESETS))))" $(EQUIVALENCE_RESET_CYCLES) >> $(1)/job_reset.yaml
endef

# The checker's own budget ends the search first; the time limit only catches a hang. Exit 0 is
# a proof, 1 a difference, 2 no answer.
# $(1) job folder, $(2) job name (job or job_reset)
define eqcheck_job
	(cd $$(readlink -f $(1)) && timeout $$(( $(EQUIVALENCE_BUDGET_S) + 300 )) eqcheck --config $(2).yaml > $(2).out 2>&1)
endef

# Both jobs must prove: from any power-up, and from the reset.
# $(1) job folder
define run_equivalence
	$(call eqcheck_job,$(1),job); status=$$?; grep -h -E "Found difference for|Verdict" $(1)/job.out; \
		grep -o '"wall_s":[0-9.]*' $(1)/report.json | head -1; test $$status -eq 0 || exit $$status; \
	$(call eqcheck_job,$(1),job_reset); status=$$?; grep -h -E "Found difference for|Verdict" $(1)/job_reset.out; \
		grep -o '"wall_s":[0-9.]*' $(1)/report_reset.json | head -1; exit $$status
endef

# Passes only when the checker finds a difference from the reset, which fails run_equivalence.
# From any power-up the checker gave no answer on the test's fault (on the layout of signoff-06).
# A proof fails. No answer fails too, unless signoff/pending lists the key of $(2).
# $(1) job folder, $(2) key of the pending list for no answer (optional)
define expect_difference
	$(call eqcheck_job,$(1),job_reset); status=$$?; grep -h -E "Found difference for|Verdict" $(1)/job_reset.out; \
		grep -o '"wall_s":[0-9.]*' $(1)/report_reset.json | head -1; \
		if [ $$status -eq 2 ] && [ -n "$(2)" ]; then python3 scripts/pending.py $(PENDING) $(2); else test $$status -eq 1; fi
endef
