# CLOCK GATES AT THEIR REGISTERS
# The tree builder moves each clock gate to the middle of the registers it gates (162 of 163
# gates, up to 245 um, on the first layout with the edge rows open), but not the cells that
# drive its enable. A read gate and its enable flop, placed 170 um from the gate's registers,
# gave -627 ps at the enable pin after the tree, which the repair there never recovered
# (setup -12.4 ps after the ECO). A gate more than VEGA_GATE_REACH um from the middle of its
# registers is moved there before the rows are legalized, with the cells that drive only its
# enable, up to two levels (an inverter and the enable flop), so that the long wire falls on
# the flop's input, which is clocked at the leaves and not at the gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(VEGA_GATE_REACH) * $dbu}]

# The cell that drives the net and nothing else, or nothing.
proc gate_sole_driver {net} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads != 1 || $driver eq "" || [[$driver getMaster] isBlock]} { return "" }
    if {[$driver getPlacementStatus] ne "PLACED"} { return "" }
    return $driver
}

# The net on the cell's data input: a flop's D, or a one-input cell's input.
proc gate_input_net {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend inputs [$iterm getMTerm] [$iterm getNet]
        }
    }
    foreach {mterm net} $inputs { if {[$mterm getName] eq "D"} { return $net } }
    if {[llength $inputs] == 2} { return [lindex $inputs 1] }
    return ""
}

set moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {$count == 0} continue
    set x [expr {$xs / $count}]
    set y [expr {$ys / $count}]
    lassign [$gate getLocation] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) <= $reach} continue

    $gate setLocation $x $y
    set chain [list $gate]
    set net [[$gate findITerm ENA] getNet]
    for {set level 0} {$level < 2 && $net ne "NULL" && $net ne ""} {incr level} {
        set driver [gate_sole_driver $net]
        if {$driver eq ""} break
        $driver setLocation $x $y
        lappend chain $driver
        set net [gate_input_net $driver]
    }
    incr moved
    puts [format "clock_gates: %s and %d enable cells moved %.0f um to its %d registers" [$gate getName] \
        [expr {[llength $chain] - 1}] [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}] $count]
}
puts "clock_gates: $moved gates moved to their registers"
