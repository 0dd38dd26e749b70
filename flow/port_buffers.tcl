# PORT BUFFERS AT THE PINS
# Abutted engines hang one engine's output wire and the next engine's input wire on one buffer,
# so long port wires on both sides broke the slew limit at the seam (runs/pair-01). Each port's
# buffer is placed in the row next to its pin, legalized, and then kept there. Its net to the pin
# was kept from repair before sizing (flow/port_nets.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

source $::env(VEGA_ROOT)/flow/port_buffer.tcl
set buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set inst [port_buffer_of $net]
    if {$inst eq ""} continue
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

