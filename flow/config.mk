ifndef VEGA_ROOT
VEGA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export VEGA_ROOT
include $(VEGA_ROOT)/tools/tools.mk
export OPENROAD_EXE = $(PNR_EXE)

# DESIGN
export DESIGN_NAME = vega_sqs
export DESIGN_NICKNAME = vega_sqs
export PLATFORM = asap7
export SDC_FILE = $(VEGA_ROOT)/constraints/vega_sqs.sdc
export VEGA_FLOW_SDC = $(SDC_FILE)
export VEGA_SDC_MODE = flow
export VEGA_PIN_ORDER = $(VEGA_ROOT)/flow/pin_order.txt

# LIBRARIES
# LVT comes first, so flops are LVT; SLVT is limited to 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline followed the netlist at 63% until RTL freeze, which fixed the core at the size
# that 63% gave then (die 529.20 x 105.84 um, 56,010.5 um2).
export VEGA_UTILIZATION = 0.63
export VEGA_CORE_SIZE = 524.88 101.52
export VEGA_ASPECT = 5
export VEGA_MARGIN = 2.16
export VEGA_HALO = 2.16
# Width of the channel between the facing pin edges of a bank pair. The channels are wider than
# the gaps between pairs, so that the logic that reads and writes the banks is placed facing
# their pins. With 26 um channels it sat in the gaps, behind the columns, and its words crossed
# the gradient banks on M6.
export VEGA_CHANNEL = 51.84
export PRE_FLOORPLAN_TCL = $(VEGA_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(VEGA_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(VEGA_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VEGA_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = $(VEGA_HALO) $(VEGA_HALO)
export MACRO_ROWS_HALO_X = $(VEGA_HALO)
export MACRO_ROWS_HALO_Y = $(VEGA_HALO)
export TAPCELL_TCL = $(VEGA_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(VEGA_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(VEGA_ROOT)/flow/bank_landings.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.70
# Timing-driven placement keeps the classifier's hit decision and the multipliers of the residual
# unit and the entry transform off long wires: at detailed routing setup went from -60.3 ps to
# +1.8 ps on the same RTL (runs/place-02).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(VEGA_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(VEGA_ROOT)/flow/port_nets.tcl
export PRE_DETAIL_PLACE_TCL = $(VEGA_ROOT)/flow/detail_place.tcl
# Clock gates farther than this (um) from the middle of their registers are moved there.
export VEGA_GATE_REACH = 20
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after the tree and timing is
# repaired there instead of in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VEGA_ROOT)/flow/post_cts.tcl
# The leaves' slew aim sets the depth of the tree here (runs/cts-02). These arguments replace the
# stock ones, which the tree builder applies in any case.
# The tree is built of SLVT buffers, as the clocking plan has it. Left to pick from every library,
# the tree builder took SLVT on most layouts and RVT on one (runs/margin-01), whose tree came out
# 140 ps later at SS (471.6 to 519.9 ps at the tree step against 333.6 to 366.0 ps).
VEGA_CLOCK_BUFFERS := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = $(PNR_CTS_ARGS) -buf_list {$(VEGA_CLOCK_BUFFERS)}

# ROUTING
# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(VEGA_ROOT)/flow/route_rounds.tcl

# REPORTS
# The kit gives M8 and M9 no resistance, which stops the grid analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(VEGA_ROOT)/flow/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
