ifndef VEGA_ROOT
VEGA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export VEGA_ROOT
include $(VEGA_ROOT)/tools/tools.mk
export OPENROAD_EXE = $(PNR_EXE)

# DESIGN
export DESIGN_NAME = vega_pair
export DESIGN_NICKNAME = vega_pair
export PLATFORM = asap7
export SDC_FILE = $(VEGA_ROOT)/constraints/vega_pair.sdc
export VEGA_FLOW_SDC = $(SDC_FILE)
export VEGA_SDC_MODE = flow

# ENGINE VIEWS
# The Makefile names the views and the layout of the engine that the pair is built from.
export VEGA_VIEWS ?= $(VEGA_ROOT)/build/flow/views
export VEGA_ENGINE_GDS ?= $(VEGA_ROOT)/build/flow/finish/vega_sqs.gds
export ADDITIONAL_LEFS = $(VEGA_VIEWS)/vega_sqs.lef
export ADDITIONAL_LIBS = $(VEGA_VIEWS)/vega_sqs_ss.lib
export ADDITIONAL_GDS = $(VEGA_ENGINE_GDS)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VEGA_VIEWS)/vega_sqs_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VEGA_VIEWS)/vega_sqs_ff.lib

# FLOORPLAN
# The engines stand in one column, u_south on a strip for the south port buffers and u_north on
# u_south, with a strip for the north port buffers above. The west channel holds the clock
# spine and the buffers of the west pins. Both sizes are multiples of 0.216 um, so rows, sites
# and the M4 and M5 tracks line up with the engines' edges.
export VEGA_CHANNEL = 21.6
export VEGA_STRIP = 6.48
export VEGA_ENGINE_SIZE = 529.2 105.84
export DIE_AREA = 0 0 550.8 224.64
export CORE_AREA = 0 0 550.8 224.64
export FOOTPRINT_TCL = $(VEGA_ROOT)/flow/pair/pins.tcl
export MACRO_PLACEMENT_TCL = $(VEGA_ROOT)/flow/pair/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(VEGA_ROOT)/flow/pair/pdn.tcl
export POST_PDN_TCL = $(VEGA_ROOT)/flow/pair/pdn_joins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# The spine is built by hand, so the stock tree step only times and legalizes.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VEGA_ROOT)/flow/pair/spine.tcl

# ROUTING
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(VEGA_ROOT)/flow/pair/seam_wires.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(VEGA_ROOT)/flow/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
