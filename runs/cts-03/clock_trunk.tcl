# CLOCK TRUNK
# The clock runs from the west pin to the middle of the strip and branches there, level by level,
# into eight taps at fixed columns. Every tap sees the same buffers and the same length of wire,
# so the west taps are padded by the way back from the middle and the taps match at every corner.
# Each tap drives the clock pins of its column, and the tree builder builds the leaf tree below
# it. Trunk cells and wires are dont_touch, so later steps keep them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set trunk_cell $::env(VEGA_TRUNK_CELL)
set taps 8
set column [expr {($core_x1 - $core_x0) / $taps}]

# The trunk runs at the height of the clock pin.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

# Trunk cells stand clear of the banks and their halos, at the nearest free x.
set ::vega_keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {$::env(VEGA_HALO) + 1.0}]
    lappend ::vega_keepouts [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box xMax]) / $dbu + $margin}] \
        [expr {double([$box yMin]) / $dbu - $margin}] [expr {double([$box yMax]) / $dbu + $margin}]]
}
proc vega_free_x {x y} {
    foreach box $::vega_keepouts {
        lassign $box x0 x1 y0 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    return $x
}

# One trunk cell driving the given pins, placed at x and y.
proc vega_trunk_cell {name loads x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [vega_free_x $x $y]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::vega_trunk_cells $inst
    return [$inst findITerm A]
}
set ::vega_trunk_cells {}

# CLOCK PINS
# Buffers that repair put on the clock net before the tree are taken out: every clock pin of clk
# (registers, clock gates and banks) goes to the tap of its column.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set stale {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] && ![$inst isDoNotTouch]} {
            lappend stale $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach inst $stale {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# TAPS
set columns [dict create]
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set index [expr {min($taps - 1, max(0, int(($x - $core_x0) / $column)))}]
    dict lappend columns $index $iterm
}
set level {}
for {set index 0} {$index < $taps} {incr index} {
    if {![dict exists $columns $index]} { error "clock_trunk: column $index has no clock pin" }
    set x [expr {$core_x0 + ($index + 0.5) * $column}]
    lappend level [vega_trunk_cell clk_tap_$index [dict get $columns $index] $x $trunk_y]
}
puts "clock_trunk: [llength $stale] buffers taken out; [join [lmap index [dict keys $columns] { llength [dict get $columns $index] }] { }] clock pins at the taps"

# BRANCHES
# Each level joins pairs of the level below at the middle of their span.
set span [expr {2 * $column}]
set depth 3
while {[llength $level] > 1} {
    set upper {}
    for {set index 0} {$index < [llength $level] / 2} {incr index} {
        set x [expr {$core_x0 + ($index + 0.5) * $span}]
        set loads [list [lindex $level [expr {2 * $index}]] [lindex $level [expr {2 * $index + 1}]]]
        lappend upper [vega_trunk_cell clk_branch_${depth}_$index $loads $x $trunk_y]
    }
    set level $upper
    set span [expr {2 * $span}]
    incr depth -1
}

# The way from the pin to the middle is repeated, since one cell could not drive it sharply.
set middle [expr {($core_x0 + $core_x1) / 2}]
set level [vega_trunk_cell clk_repeater $level [expr {($core_x0 + $middle) / 2}] $trunk_y]
set root [vega_trunk_cell clk_root [list $level] [expr {$core_x0 + 1.0}] $trunk_y]
$root disconnect
$root connect $clock_net
global_connect

# WIRES
# The trunk's wires run on M6 and M7 at double width and spacing. The taps' own nets are left to
# the tree builder, and every trunk cell and wire is kept as it stands.
create_ndr -name vega_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets [list [$clock_net getName]]
foreach inst $::vega_trunk_cells {
    set name [$inst getName]
    if {![string match clk_tap_* $name]} { lappend trunk_nets $name }
}
foreach net $trunk_nets {
    assign_ndr -ndr vega_trunk -net $net
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells [lmap inst $::vega_trunk_cells { $inst getName }]]
puts "clock_trunk: [llength $::vega_trunk_cells] cells, [llength $trunk_nets] nets"
