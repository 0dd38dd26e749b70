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
# $(1) job file, run from the folder that holds it
define run_equivalence
	cd $(dir $(1)) && eqcheck --config $(notdir $(1))
endef
