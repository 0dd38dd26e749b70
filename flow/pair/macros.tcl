# ENGINES
# Both engines stand upright (R0), so the south pins of u_north lie on the north pins of u_south.
set block [ord::get_db_block]
lassign $::env(VEGA_ENGINE_SIZE) width height
set x $::env(VEGA_CHANNEL)
set south_y $::env(VEGA_STRIP)
set north_y [expr {$south_y + $height}]
place_macro -macro_name u_south -location [list $x $south_y] -orientation R0 -exact
place_macro -macro_name u_north -location [list $x $north_y] -orientation R0 -exact
foreach name {u_south u_north} {
    set inst [$block findInst $name]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getName] ne "vega_sqs"} { error "macros: $name is no vega_sqs" }
    $inst setPlacementStatus FIRM
}
