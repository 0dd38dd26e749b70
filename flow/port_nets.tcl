# PORT NETS
# The placer's port buffering gives each signal port one buffer, but timing-driven global
# placement, which runs before any hook, rebuffers long nets: on the layout of 833381c it had
# taken the buffer from 17 chain ports, and an INVx1 about 27 um from the pin drove the seam net
# of ray_out_data[78] (30 fF, 333 ps of slew), so the seam net carried both engines' port wires.
# The net between each port and its buffer is kept from repair from sizing on; the buffer may
# still be resized, and repair buffers the far side of it. Giving the lost buffers back here was
# tried and not kept (runs/port-03).
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr kept
}
puts "port_nets: $kept port nets kept between pin and buffer"
if {$kept == 0} { error "port_nets: no port has a buffer of its own" }
