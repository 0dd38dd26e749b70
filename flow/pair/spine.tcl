# CLOCK SPINE
# Each clock reaches two engine pins, which the tree builder may leave on the port's own net.
# Such a clock gets one buffer in the channel, level with its port, which stands midway between
# the two pins, so both branches are of one length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock {clk ring_clk} {
    set net [$block findNet $clock]
    set cells [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
    if {$cells ne {u_north u_south}} {
        puts "spine: $clock already drives $cells"
        continue
    }
    set port [$block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net $clock -buffer_cell BUFx12f_ASAP7_75t_L -location [list [expr {$::env(VEGA_CHANNEL) / 2}] $y] \
        -buffer_name spine_$clock -net_name spine_$clock
}
detailed_placement

# TIMING AFTER THE SPINE
set ::clock_tree_built 1
read_sdc $::env(VEGA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach scene {slow fast} {
    foreach clock {clk ring_clk} {
        foreach engine {u_north u_south} {
            puts "spine: $scene $engine/$clock"
            report_arrival -scene $scene -digits 1 $engine/$clock
        }
    }
}

