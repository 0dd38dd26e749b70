# JOINS TO THE ENGINES' STRAPS
# The grid stops its M9 straps short of the engines, whose M9 is obstructed in their abstract.
# Each strap that stands on the x of an engine strap is carried on to the engine's edge, and on
# across the engine over its strap, so that the straps run from die edge to die edge. The M9 over
# an engine is drawn on the engine's own pin shape and adds no metal to the merged GDS. It gives
# sign-off's IR check a wire of the pair's own at the engines' pad footprints, where the array's
# bumps feed the straps.
set block [ord::get_db_block]
set m9 [[$block getTech] findLayer M9]
set joins 0
set crossings 0
foreach name {u_north u_south} {
    set inst [$block findInst $name]
    lassign [$inst getOrigin] origin_x origin_y
    set engine [$inst getBBox]
    foreach mterm [[$inst getMaster] getMTerms] {
        set net [$block findNet [$mterm getName]]
        if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
        set pins {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m9} continue
                lappend pins [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]
            }
        }
        set pins [lsort -unique $pins]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $m9 || [lsearch -exact $pins [list [$box xMin] [$box xMax]]] < 0} continue
                if {$name eq "u_south" && [$box yMax] < [$engine yMin] && [$box yMin] == 0} {
                    odb::dbSBox_create $wire $m9 [$box xMin] [$box yMax] [$box xMax] [$engine yMin] STRIPE
                    incr joins
                } elseif {$name eq "u_north" && [$box yMin] > [$engine yMax]} {
                    odb::dbSBox_create $wire $m9 [$box xMin] [$engine yMax] [$box xMax] [$box yMin] STRIPE
                    incr joins
                }
            }
        }
        foreach pin $pins {
            lassign $pin left right
            odb::dbSBox_create $wire $m9 $left [$engine yMin] $right [$engine yMax] STRIPE
            incr crossings
        }
    }
}
puts "pdn: $joins M9 straps joined to the engines, $crossings carried across them"
