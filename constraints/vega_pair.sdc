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
# The neighbour outside the pair is another engine, so each chain port is timed against that
# engine's views: an input by the clock-to-output of the neighbour's output that drives it, an
# output by the setup (-max) and hold (-min, negated) of the neighbour's input that it feeds. The
# figures (ps, max and min) are the worst over the bits of each bus at clock-pin slews up to 80
# ps, from scripts/chain_budgets.py on build/flow/views. Loads are the neighbour's own port wire
# and the partner pin, and data slews reach that output's transition at that load. The abutment
# level of the integration notes gives the derivation.
set chain_delays {
    SS {
        ray_in_valid {569.3 482.9}
        ray_in_kind {525.3 473.8}
        ray_in_data {689.8 427.6}
        ray_out_ready {528.0 453.1}
        res_in_valid {533.3 468.4}
        res_in_index {537.9 426.7}
        res_in_data {584.2 432.2}
        ray_out_valid {50.6 -213.6}
        ray_out_kind {2.3 -218.6}
        ray_out_data {7.3 -286.1}
        ray_in_ready {45.0 -242.4}
        res_out_valid {-83.2 -192.2}
        res_out_index {-88.5 -216.7}
        res_out_data {-61.7 -215.7}
    }
    TT {
        ray_in_valid {422.6 358.7}
        ray_in_kind {382.0 351.4}
        ray_in_data {511.2 320.6}
        ray_out_ready {393.7 336.0}
        res_in_valid {397.4 351.7}
        res_in_index {388.9 318.7}
        res_in_data {421.8 325.3}
        ray_out_valid {-0.0 -183.7}
        ray_out_kind {-32.7 -184.4}
        ray_out_data {-28.0 -214.6}
        ray_in_ready {14.1 -194.1}
        res_out_valid {-88.9 -168.5}
        res_out_index {-93.0 -184.9}
        res_out_data {-83.0 -184.1}
    }
    FF {
        ray_in_valid {340.7 287.3}
        ray_in_kind {302.3 282.7}
        ray_in_data {409.8 261.0}
        ray_out_ready {318.0 271.4}
        res_in_valid {321.1 286.8}
        res_in_index {306.8 259.2}
        res_in_data {332.3 266.3}
        ray_out_valid {-25.0 -167.1}
        ray_out_kind {-50.8 -170.4}
        ray_out_data {-43.5 -178.7}
        ray_in_ready {-3.4 -167.9}
        res_out_valid {-92.8 -156.2}
        res_out_index {-93.3 -168.3}
        res_out_data {-88.6 -167.8}
    }
}

# Sign-off times one corner a session and names it, and make pair-flat-timing names it in
# VEGA_PAIR_CORNER. Where no corner is named, each delay takes its worst over the three corners:
# the largest -max and the smallest -min, which are at least as hard as each corner's own figure.
set chain_corner ""
if {[info exists ::env(VEGA_PAIR_CORNER)]} { set chain_corner [string toupper $::env(VEGA_PAIR_CORNER)] }
if {[info exists ::env(SIGNOFF_CORNER)]} { set chain_corner $::env(SIGNOFF_CORNER) }
if {[info exists ::SIGNOFF_CORNER]} { set chain_corner $::SIGNOFF_CORNER }
if {$chain_corner ne "" && ![dict exists $chain_delays $chain_corner]} { error "vega_pair.sdc: no chain delays for corner $chain_corner" }
proc chain_delay {corner group side} {
    set index [expr {$side eq "max" ? 0 : 1}]
    if {$corner ne ""} { return [lindex [dict get $::chain_delays $corner $group] $index] }
    set figures [lmap {name groups} $::chain_delays { lindex [dict get $groups $group] $index }]
    return [tcl::mathfunc::$side {*}$figures]
}

# The neighbour's clk pin is fed with the latency of this pair's engines, so the delays count
# from the clock at the engine's own clk pin, taken at the leaf buffer that drives it. Before the
# tree the clock port drives the pin and the delays count from the clock's edge.
proc engine_clock {engine} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $engine/clk]] -filter "direction == output"]
    if {[llength $drivers] != 1} { return [list -clock clk] }
    return [list -clock clk -reference_pin $drivers]
}

set chain_inputs [get_ports {ray_in_valid ray_in_kind[*] ray_in_data[*] ray_out_ready res_in_valid res_in_index[*] res_in_data[*]}]
set chain_outputs [get_ports {ray_out_valid ray_out_kind[*] ray_out_data[*] ray_in_ready res_out_valid res_out_index[*] res_out_data[*]}]
# In shift the chain ports keep 35% of the shift period from the mean arrival. The layout flow
# keeps the same 35% of the core period: with the views' figures its repair moved the port buffers
# and the tree builder then put 27 ps between the engines' clk pins, which broke the ready path
# across the seam at SS.
if {$sdc_mode in {shift flow}} {
    set chain_budget [expr {0.35 * $clk_period}]
    set core_outside [at_mean_arrival clk]
    set_input_delay {*}$core_outside -max $chain_budget $chain_inputs
    set_input_delay {*}$core_outside -min 0 $chain_inputs
    set_output_delay {*}$core_outside -max $chain_budget $chain_outputs
    set_output_delay {*}$core_outside -min 0 $chain_outputs
} else {
    foreach {group engine kind ports} {
        ray_in_valid u_north input ray_in_valid
        ray_in_kind u_north input ray_in_kind[*]
        ray_in_data u_north input ray_in_data[*]
        ray_out_ready u_south input ray_out_ready
        res_in_valid u_south input res_in_valid
        res_in_index u_south input res_in_index[*]
        res_in_data u_south input res_in_data[*]
        ray_out_valid u_south output ray_out_valid
        ray_out_kind u_south output ray_out_kind[*]
        ray_out_data u_south output ray_out_data[*]
        ray_in_ready u_north output ray_in_ready
        res_out_valid u_north output res_out_valid
        res_out_index u_north output res_out_index[*]
        res_out_data u_north output res_out_data[*]
    } {
        foreach side {max min} {
            set_${kind}_delay {*}[engine_clock $engine] -$side [chain_delay $chain_corner $group $side] [get_ports $ports]
        }
    }
}

# SCAN PORTS
# Chains 15 and 31 are on ring_clk, the rest on clk.
set scan_budget [expr {0.35 * $clk_period}]
set core_outside [at_mean_arrival clk]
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
