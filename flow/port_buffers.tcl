# PORT BUFFERS AT THE PINS
# Abutted engines hang one engine's output wire and the next engine's input wire on one buffer,
# so long port wires on both sides broke the slew limit at the seam (runs/pair-01). Each port's
# buffer is placed in the row next to its pin, legalized, and then kept there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue

    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    if {[$box yMax] >= [$die yMax]} {
        set y [expr {[$core yMax] - $row_height}]
        set x [expr {$x - $width / 2}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set y [$core yMin]
        set x [expr {$x - $width / 2}]
    } elseif {[$box xMin] <= [$die xMin]} {
        set x [$core xMin]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    } else {
        set x [expr {[$core xMax] - $width}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffers $inst
}

detailed_placement
foreach inst $buffers { $inst setPlacementStatus FIRM }
puts "port_buffers: [llength $buffers] port buffers placed at their pins"

# The timing repairs after placement replaced some of these buffers by rebuffering the port net,
# which left an inverter away from the pin driving the pin's whole wire: the seam net of
# ray_out_data[78] then carried 30 fF through an INVx1 at 333 ps of slew. The net between each
# port and its buffer is kept as it is, so that repair buffers the far side of the buffer only;
# the buffer itself may still be resized.
set kept 0
foreach inst $buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] == 0} continue
        $net setDoNotTouch 1
        incr kept
    }
}
puts "port_buffers: $kept port nets kept between pin and buffer"
