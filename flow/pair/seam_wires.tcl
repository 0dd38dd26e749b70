# SEAM WIRES
# The south pins of u_north touch the north pins of u_south, so the router leaves their nets
# without wires, and extraction then gives them no parasitics. Each such net gets one M5 segment
# of the pins' own width across the seam, which lies within the two pin shapes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[$block getTech] findLayer M5]
set stubs 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set pins [dict create]
    foreach iterm [$net getITerms] { dict set pins [[$iterm getInst] getName] $iterm }
    if {[lsort [dict keys $pins]] ne {u_north u_south}} continue
    set north [[dict get $pins u_north] getBBox]
    set south [[dict get $pins u_south] getBBox]
    if {[$north yMin] != [$south yMax] || [$north xMin] != [$south xMin] || [$north xMax] != [$south xMax]} {
        error "seam: [$net getName] has pins that do not meet"
    }
    set x [expr {([$north xMin] + [$north xMax]) / 2}]
    set reach [expr {min([$north dy], [$south dy]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m5 ROUTED
    $encoder addPoint $x [expr {[$south yMax] - $reach}]
    $encoder addITerm [dict get $pins u_south]
    $encoder addPoint $x [expr {[$north yMin] + $reach}]
    $encoder addITerm [dict get $pins u_north]
    $encoder end
    incr stubs
}
puts "seam: $stubs nets wired across the seam"
