# LOAD
# Each corner is written by a run of its own, so that its view keeps that corner's
# clock-to-output.
foreach lib $::env(VEGA_LIBS) { read_liberty $lib }
read_db $::env(VEGA_DB)
source $::env(VEGA_RC)

# PARASITICS
if {[info exists ::env(VEGA_SPEF_OUT)]} {
    extract_parasitics -ext_model_file $::env(VEGA_RCX) {*}$::env(VEGA_EXTRACT_ARGS)
    write_spef $::env(VEGA_SPEF_OUT)
    write_verilog $::env(VEGA_NETLIST_OUT)
    write_abstract_lef -bloat_occupied_layers $::env(VEGA_LEF_OUT)
    exit
}
read_spef $::env(VEGA_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VEGA_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MEAN ARRIVAL
# The views count every arc from the clock pins, but the engine's port budgets count from the
# mean clock arrival at its registers. That mean, measured from each clock pin at this corner,
# lets the level above count its own port budgets from the same point.
if {[info exists ::env(VEGA_ARRIVAL_OUT)]} {
    set out [open $::env(VEGA_ARRIVAL_OUT) w]
    foreach clock {clk ring_clk} {
        # With no register on the clock the mean reads 0.0, which would pass for an arrival.
        if {[llength [all_registers -clock $clock -clock_pins]] == 0} { error "views: $clock reaches no register" }
        puts $out [format "%s %.1f" $clock [mean_clock_arrival $clock]]
    }
    close $out
}
write_timing_model -library_name vega_sqs_$::env(VEGA_CORNER) -cell_name vega_sqs $::env(VEGA_LIB_OUT)

# UNCLOCKED INPUTS
# The views' constraints cut every path from the pins of input_share, so that the views carry no
# arc on them. After the model is written, each pin's exceptions give way to the engine's share
# alone, and its figure is the share less the worst slack: the longest path from the pin with the
# setup of the register at its end. A path that ends at an output would be an arc the views lack.
if {[info exists ::env(VEGA_BOUNDS_OUT)]} {
    if {![info exists ::input_share]} { error "views: the constraints set no input_share" }
    set out [open $::env(VEGA_BOUNDS_OUT) w]
    dict for {pin share} $::input_share {
        unset_path_exceptions -from [get_ports $pin]
        set_max_delay -ignore_clock_latency $share -from [get_ports $pin]
        set worst ""
        foreach end [find_timing_paths -from [get_ports $pin] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [$end pin]]
            if {[string first / $endpoint] < 0} { error "views: $pin reaches the output $endpoint" }
            set figure [expr {$share - [$end slack] * 1e12}]
            if {$worst eq "" || $figure > [lindex $worst 0]} { set worst [list $figure [get_name [$end target_clk]] $endpoint] }
        }
        if {$worst eq ""} { error "views: $pin reaches no register" }
        lassign $worst figure clock endpoint
        puts $out [format "%s %.1f %.1f %s %s" $pin $share $figure $clock $endpoint]
    }
    close $out
}
