# PORT NETS
# The placer's port buffering gives each signal port one buffer, but timing-driven global
# placement, which runs before any hook, rebuffers long nets: on the layout of 833381c it had
# taken the buffer from 17 chain ports, and an INVx1 about 27 um from the pin drove the seam net
# of ray_out_data[78] (30 fF, 333 ps of slew), so the seam net carried both engines' port wires.
# Before sizing, each signal port without a buffer of its own gets one at its pin again, and the
# net between each port and its buffer is kept from repair from here on. The buffer may still be
# resized; repair buffers the far side of it. Scan ports are stitched straight to their flops,
# and clock ports are the tree's: their nets are not yet marked as clocks here, and a buffer on
# the clk port put a BUFx2 at the root of every trial tree of runs/cts-04.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source $::env(VEGA_ROOT)/flow/port_buffer.tcl

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[llength $clock_ports] != 2} { error "port_nets: clock ports $clock_ports, two expected" }

set added 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set port [$bterm getName]
    if {[string match scan_* $port] || $port in $clock_ports} continue
    if {[port_buffer_of $net] eq ""} {
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
            -buffer_name port_[string map {[ _ ] _} $port]
        set net [$bterm getNet]
        if {[port_buffer_of $net] eq ""} { error "port_nets: $port has no buffer of its own after insert_buffer" }
        incr added
    }
    $net setDoNotTouch 1
    incr kept
}
puts "port_nets: $added port buffers added again, $kept port nets kept between pin and buffer"
if {$kept == 0} { error "port_nets: no port has a buffer of its own" }
