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
