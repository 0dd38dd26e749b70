# LOAD
# VEGA_PAIR_MODEL views: the engines by their Liberty views. flat: by their final netlists and
# parasitics, each copy under its own instance. One corner a run.
if {$::env(VEGA_PAIR_MODEL) eq "flat"} {
    foreach lef $::env(VEGA_LEFS) { read_lef $lef }
    foreach lib $::env(VEGA_LIBS) { read_liberty $lib }
    read_verilog $::env(VEGA_ENGINE_NETLIST)
    read_verilog $::env(VEGA_PAIR_NETLIST)
    link_design -hier vega_pair
    foreach engine {u_north u_south} {
        read_spef -path $engine $::env(VEGA_ENGINE_SPEF)
    }
} else {
    foreach lib $::env(VEGA_LIBS) { read_liberty $lib }
    read_db $::env(VEGA_PAIR_DB)
}
read_spef $::env(VEGA_PAIR_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VEGA_SDC)
set_propagated_clock [all_clocks]
# The engine's own constraints give its SRAMs, which have a typical view only, a 10% derate.
if {$::env(VEGA_PAIR_MODEL) eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
}

# SEAM AND OUTPUTS
# One line a check: the worst path through the chain pins where the engines meet, from each
# group of the pair's inputs and into each group of its outputs. Arrival at an output is its
# clock-to-output.
proc report_worst {label side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set word [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
        puts "seam: $label $word none"
        return
    }
    puts [format "seam: %s %s %.1f %.1f %s %s" $label $word [get_property $worst slack] [get_property $worst arrival] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set clk [get_clocks clk]
set ring_clk [get_clocks ring_clk]
# The scan chains on clk: 0 to 14 at u_north, 16 to 30 at u_south.
set scan_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain % 16 != 15} { lappend scan_chains $chain }
}
set seam_pins [get_pins {u_south/ray_in_* u_south/ring_in_* u_north/ray_out_ready u_north/res_in_*}]
set groups [dict create \
    ray_north_to_south [list -from $clk -through [get_pins {u_south/ray_in_valid u_south/ray_in_kind* u_south/ray_in_data*}]] \
    ready_south_to_north [list -from $clk -through [get_pins u_north/ray_out_ready]] \
    res_south_to_north [list -from $clk -through [get_pins {u_north/res_in_valid u_north/res_in_index* u_north/res_in_data*}]] \
    ring_north_to_south [list -from $ring_clk -through [get_pins {u_south/ring_in_valid u_south/ring_in_data*}]] \
    reset_across [list -from [get_ports {rst_n ring_rst_n}] -through $seam_pins] \
    in_ray_north [list -from [get_ports {ray_in_valid ray_in_kind* ray_in_data*}]] \
    in_south [list -from [get_ports {ray_out_ready res_in_valid res_in_index* res_in_data*}]] \
    in_ring_north [list -from [get_ports {ring_in_valid ring_in_data*}]] \
    out_ray_south [list -from $clk -to [get_ports {ray_out_valid ray_out_kind* ray_out_data*}]] \
    out_res_north [list -from $clk -to [get_ports {ray_in_ready res_out_valid res_out_index* res_out_data*}]] \
    out_ring_south [list -from $ring_clk -to [get_ports {ring_out_valid ring_out_data*}]] \
    in_scan [list -from [get_ports [lmap chain $scan_chains { string cat "scan_in\[" $chain "\]" }]]] \
    out_scan [list -from $clk -to [get_ports [lmap chain $scan_chains { string cat "scan_out\[" $chain "\]" }]]]]
dict for {label options} $groups {
    foreach side {max min} { report_worst $label $side {*}$options }
}

# SPINE
# Insertion delay from each clock port to both engines' clock pins, early and late.
foreach clock {clk ring_clk} {
    foreach engine {u_north u_south} {
        with_output_to_variable text { report_arrival -digits 1 $engine/$clock }
        if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            puts "spine: $clock $engine $early $late"
        }
    }
}

# MEAN ARRIVAL
# Every port counts from the mean clock arrival at the engines' registers. With the views the
# constraints take it as the engines' clock pins plus the views' mean arrival from each pin; flat,
# the registers themselves give it.
foreach clock {clk ring_clk} {
    if {$::env(VEGA_PAIR_MODEL) eq "flat"} {
        puts [format "mean: %s %.1f" $clock [mean_clock_arrival $clock]]
        continue
    }
    set corner [string toupper $::env(VEGA_PAIR_CORNER)]
    set pins {}
    foreach engine {u_north u_south} {
        with_output_to_variable text { report_arrival -digits 3 $engine/$clock }
        if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { error "seam: no clock arrival at $engine/$clock" }
        lappend pins [expr {($early + $late) / 2}]
    }
    puts [format "mean: %s %.1f" $clock [expr {[tcl::mathop::+ {*}$pins] / 2 + [dict get $::engine_arrival $corner $clock]}]]
}
