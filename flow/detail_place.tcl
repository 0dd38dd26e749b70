# BEFORE DETAILED PLACEMENT
source $::env(VEGA_ROOT)/flow/clock_gates.tcl
source $::env(VEGA_ROOT)/flow/port_buffers.tcl
