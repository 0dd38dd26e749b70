source $::env(VEGA_ROOT)/flow/plan.tcl
set plan [vega_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(VEGA_HALO) * $dbu)}]

# BANKS
# Banks are found by master and by the name of their wrapper instance.
set masters {image fakeram_256x64 resid fakeram_256x64 grad fakeram_256x128 denom fakeram_256x128}
set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram_* $master]} continue
    if {![regexp {(u_(image|grad|denom|resid)[0-9])[./]u_macro$} [$inst getName] -> bank kind]} {
        error "macros: [$inst getName] is no bank of the plan"
    }
    if {[dict get $masters $kind] ne $master} { error "macros: $bank is a $master" }
    lassign [dict get [dict get $plan macros] $bank] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    odb::dbBox_create $inst -$halo -$halo $halo $halo
    lappend placed $bank
}
foreach bank [dict keys [dict get $plan macros]] {
    if {[lsearch -exact $placed $bank] < 0} { error "macros: $bank is missing" }
}

# KEEP-OUTS ABOVE AND BELOW THE COLUMNS
# The rows between a column and the core edge are too short for taps, so no cell goes there.
# The two rows along the core edge stay whole: the port buffers of the pins above a column go
# there (flow/port_buffers.tcl). Pushed to the ends of the keep-out, they stood up to 13 um from
# their pins, and the views, which leave out the wire between buffer and pin, read their
# clock-to-output up to 8.9 ps early (runs/signoff-08).
set core [$block getCoreArea]
set edge_rows [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach column [dict get $plan columns] {
    lassign $column x y0 y1
    set x0 [expr {round($x * $dbu) - $halo}]
    set x1 [expr {round(($x + 16.72) * $dbu) + $halo}]
    odb::dbBlockage_create $block $x0 [expr {[$core yMin] + $edge_rows}] $x1 [expr {round($y0 * $dbu)}]
    odb::dbBlockage_create $block $x0 [expr {round($y1 * $dbu)}] $x1 [expr {[$core yMax] - $edge_rows}]
}
