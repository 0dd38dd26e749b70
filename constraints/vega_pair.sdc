# MODE
# Sign-off names the mode (func or shift). The layout flow sets VEGA_SDC_MODE to flow, which
# times func with scan_en and test_mode left free.
set sdc_mode func
if {[info exists ::env(VEGA_SDC_MODE)]} { set sdc_mode $::env(VEGA_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift flow}} { error "vega_pair.sdc: unknown mode $sdc_mode" }

# CLOCKS
# VEGA_PAIR_PERIOD overrides the core period, to see a check fail.
set clk_period [expr {$sdc_mode eq "shift" ? 4000.0 : 709.0}]
if {[info exists ::env(VEGA_PAIR_PERIOD)]} { set clk_period $::env(VEGA_PAIR_PERIOD) }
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# CHAIN PORTS ON CLK
# The pair's own registers are all inside the engines, so with the engines' views the budgets
# count from the clock port, and in flat timing from the mean arrival at the engines' registers.
set chain_budget [expr {0.35 * $clk_period}]
set chain_inputs [get_ports {ray_in_valid ray_in_kind[*] ray_in_data[*] ray_out_ready res_in_valid res_in_index[*] res_in_data[*]}]
set chain_outputs [get_ports {ray_out_valid ray_out_kind[*] ray_out_data[*] ray_in_ready res_out_valid res_out_index[*] res_out_data[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max $chain_budget $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max $chain_budget $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# SCAN PORTS
# Chains 15 and 31 are on ring_clk, the rest on clk.
set scan_budget [expr {0.35 * $clk_period}]
set core_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain % 16 != 15} { lappend core_chains $chain }
}
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# RING PORTS ON RING_CLK
set ring_budget 1600
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15] scan_in[31]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15] scan_out[31]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# Both reset pins reach only the two-flop synchronizers of each engine, so the pins have no
# clock. The bound keeps the release within one period of the domain, and no hold check applies.
set reset_bound [expr {$sdc_mode eq "func" ? $clk_period : 4000.0}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# TEST PINS IN THE FLOW
# The flow leaves scan_en and test_mode free. Both are static within a mode and reach both
# clock domains, so they are bounded without a clock.
if {$sdc_mode eq "flow"} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set_max_delay -ignore_clock_latency 4000 -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}
