# MODE
# Sign-off names the mode (func or shift). The layout flow sets VEGA_SDC_MODE to flow, which
# times func with scan_en and test_mode left free, so that shift paths also get hold repair.
set sdc_mode func
if {[info exists ::env(VEGA_SDC_MODE)]} { set sdc_mode $::env(VEGA_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift flow}} { error "vega_sqs.sdc: unknown mode $sdc_mode" }

# CLOCKS
set clk_period [expr {$sdc_mode eq "shift" ? 4000.0 : 709.0}]
set ring_period 4000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE HOLDS
# Scan enable and test mode are static in each mode, so they are held by case analysis.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
# The timing views are written with VEGA_SDC_VIEWS set, because a view counts the driving cell
# of the clock port into every arc, and the level above has drivers of its own.
if {![info exists ::env(VEGA_SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# CHAIN PORTS ON CLK
# The ECO reads the chain's port names from the same file. The path counts from the project's
# root, because the stock flow reads a copy of these constraints from its results folder.
source constraints/chain_ports.tcl
set chain_budget [expr {0.35 * $clk_period}]
set chain_inputs [get_ports $chain_input_names]
set chain_outputs [get_ports $chain_output_names]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max $chain_budget $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max $chain_budget $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# SCAN PORTS ON CLK
set scan_budget [expr {0.35 * $clk_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# RING PORTS ON RING_CLK
set ring_budget 1600
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# UNCLOCKED INPUTS
# rst_n and ring_rst_n reach only their two-flop synchronizers outside test mode, and scan_en is
# static within each mode, so none of them has a clock. Each is bounded from its source in the
# array without clock latency, and the bound is split between the array (source to pin) and the
# engine (pin to its endpoints). input_share is the engine's share in this mode (ps), as the
# specification derives it in section "Clocks, resets and scan". In shift the reset pins also
# drive the resets and the ready and valid pins directly, with the port budget behind them.
# Synthesis and the layout flow keep the whole bound of each pin, because shares read there
# changed the netlist, the placement or the repair after the tree, although every path lay well
# inside its share. Sign-off holds func and shift to the shares, and make views the layout.
set shares {
    func {rst_n 300 ring_rst_n 400}
    shift {rst_n 2000 ring_rst_n 2400}
    flow {rst_n 300 ring_rst_n 400 scan_en 650}
}
set input_share [dict get $shares $sdc_mode]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set whole_bound [expr {$sdc_mode eq "flow" || !$tree_built}]

# RESETS
# Engines of the array may leave reset at different edges: each pin reaches only its own
# synchronizers, and every ready and valid pin comes from a clocked register lowered by the port
# synchronizer, so a neighbour sees a late engine as a stall at a clock edge (review row E1,
# bench runs resets and resetalone). The bound keeps the release path short and aligns nothing.
set reset_bound $input_share
if {$whole_bound} {
    set reset_bound [list rst_n [expr {$sdc_mode eq "func" ? $clk_period : 4000.0}] ring_rst_n $ring_period]
}
set_max_delay -ignore_clock_latency [dict get $reset_bound rst_n] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [dict get $reset_bound ring_rst_n] -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# TEST PINS IN THE FLOW
# The flow leaves scan_en and test_mode free, so that shift paths get hold repair. Both are
# static within a mode and reach both clock domains, so they are bounded without a clock:
# scan_en within a core period, test_mode within the shift period. Through the test-mode bypass
# the reset pins then reach every register, within the shift period above.
if {$sdc_mode eq "flow"} {
    # The fanout limit makes repair build scan_en, test_mode and the resets into buffer trees
    # rather than chains of buffers.
    set_max_fanout 32 [current_design]
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set_max_delay -ignore_clock_latency 4000 -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}

# RING CROSSING
# Requests cross from ring_clk and acknowledges back through two-flop synchronizers. The held
# request and answer words are stable while the level that qualifies them is up, so each
# crossing path is bounded to one core period and has no hold check.
set ring_launch [get_cells -hierarchical {*req_level* *req_held_*}]
set core_launch [get_cells -hierarchical {*ack_level* *ans_held_*}]
set_max_delay -ignore_clock_latency $clk_period -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
