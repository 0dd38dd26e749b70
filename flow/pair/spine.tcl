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

# RING INPUT HOLD
# The ring ports keep a minimum input delay of 0 from the ring_clk port, since the pair has no
# register of its own to take a mean arrival from. The engines' ring_clk pins sit one spine
# buffer after the port (about 63 ps at SS), and the engine's view holds ring_in_valid for 34 ps
# against its pin, so each ring input passes a short chain of buffers in the channel before it
# reaches u_north (about 10 ps of hold was missing at SS and 32 ps at FF; four buffers left 4.9
# ps at FF with the views, six leave 24.1 ps).
set ring_hold_buffers 6
foreach port [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![string match ring_in_* $port]} continue
    set pin [$block findITerm u_north/$port]
    if {$pin eq "NULL"} { error "spine: $port meets no pin of u_north" }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 2.0}]
    set name [string map {[ _ ] _} $port]
    for {set index 0} {$index < $ring_hold_buffers} {incr index} {
        insert_buffer -net [[$pin getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
            -buffer_name ring_hold_${name}_$index -net_name ring_hold_${name}_$index
    }
}
detailed_placement
puts "spine: $ring_hold_buffers hold buffers on each ring input"

# SCAN INPUT HOLD
# The scan inputs on clk count their budget from the engine's mean clock arrival at its
# registers (321.4 ps after its clk pin at SS, 211.4 ps at FF), and through the views each
# engine's scan_in pin on clk holds its data for 215 to 226 ps at SS and 168 to 177 ps at FF after
# that pin, so the input buffer alone meets hold; the chains of 20 and 24 buffers that
# runs/pair-04 and pair-05 needed while the budgets counted from the clk port are gone. The
# scan inputs of the ring_clk chains (scan_in[15] of each engine) count from the ring_clk port,
# as the ring ports do: their pins hold for less than 0 ps, but the spine puts the engines'
# ring_clk pins about 35 ps after the port, and 13.9 ps of hold was missing at FF, so they take
# the ring inputs' chain of six.
set scan_hold_inputs 0
foreach port [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain] || $chain % 16 != 15} continue
    set engine [expr {$chain < 16 ? "u_north" : "u_south"}]
    set pin [$block findITerm "$engine/scan_in\[15\]"]
    if {$pin eq "NULL"} { error "spine: $port meets no scan_in pin of $engine" }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {[ _ ] _} $port]
    for {set index 0} {$index < $ring_hold_buffers} {incr index} {
        insert_buffer -net [[$pin getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
            -buffer_name scan_hold_${name}_$index -net_name scan_hold_${name}_$index
    }
    incr scan_hold_inputs
}
if {$scan_hold_inputs != 2} { error "spine: $scan_hold_inputs scan inputs on ring_clk found, 2 expected" }
detailed_placement
puts "spine: $ring_hold_buffers hold buffers on each scan input on ring_clk"
