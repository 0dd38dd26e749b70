# PORTS AT THEIR ENGINE PINS
# A north or south port stands on the die edge at the x of the engine pin it feeds, on the same
# layer, so its wire runs straight through the strip. A west port of one engine stands at the
# height of that engine's pin. A port of both engines stands midway between their two pins, so
# the spine from it to both is of one length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
lassign $::env(VEGA_ENGINE_SIZE) width height
set origin_x $::env(VEGA_CHANNEL)
set origin_y [dict create u_south $::env(VEGA_STRIP) u_north [expr {$::env(VEGA_STRIP) + $height}]]

foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [[$iterm getInst] getName]
        if {![dict exists $origin_y $inst]} continue
        set mterm [$iterm getMTerm]
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend pins [list $inst $layer $x $y]
    }
    if {![llength $pins]} { error "pins: port $port meets no engine pin" }

    lassign [lindex $pins 0] inst layer x y
    if {$x < 0.5} {
        set total 0.0
        foreach pin $pins {
            lassign $pin inst - - y
            set total [expr {$total + [dict get $origin_y $inst] + $y}]
        }
        set y [expr {$total / [llength $pins]}]
        place_pin -pin_name $port -layer $layer -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
    } elseif {[llength $pins] > 1} {
        error "pins: $port meets [llength $pins] engine pins away from the west edge"
    } elseif {$y > $height / 2} {
        place_pin -pin_name $port -layer $layer -location [list [expr {$origin_x + $x}] $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
        place_pin -pin_name $port -layer $layer -location [list [expr {$origin_x + $x}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
}
