# CLOCK SLEW AT THE REGISTERS
# The tree builder can hang a few registers on a leaf 30 um away: two flops of the voxel window's
# row gate g_row[3] sat 33 um from their leaf and read 71.5 ps of clock slew at TT against the
# specification's 60 ps (first whole run of signoff-09, 76.2 ps at SS). On each round's
# extraction, a register clock pin of clk whose slew at SS exceeds VEGA_CLOCK_SLEW (ps) is moved
# to the sibling leaf whose driver is nearest to it, behind the same buffer above. A buffer of
# its own at the pins was tried: it cut the slew to 13 ps but made them the latest pins of the
# tree (395 ps), while the sibling leaf's pins arrive with the old ones (349 to 371 ps). Both
# leaf nets lose their wires, and the round routes them again.
proc slew_run {} {
    set block [ord::get_db_block]
    set moved 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $::env(VEGA_CLOCK_SLEW)} continue
        set iterm [$block findITerm [get_full_name $pin]]
        set leaf_net [$iterm getNet]
        set leaf [[$leaf_net getFirstOutput] getInst]
        set input [$leaf findITerm A]
        if {$input eq "NULL"} {
            puts "clock slew: [get_full_name $pin] at [format %.1f $slew] ps hangs on [$leaf getName], not on a buffer"
            continue
        }
        set parent_net [$input getNet]
        lassign [[$iterm getInst] getLocation] x y
        lassign [$leaf getLocation] lx ly

        # Only a pin that lies nearer to a sibling than to its own leaf is moved. A pin beside
        # its leaf is slow because the leaf is loaded, and moving it would load the sibling, so
        # that the next round moves pins back (222 moves in four rounds on one layout).
        set best ""
        set best_distance [expr {abs($lx - $x) + abs($ly - $y)}]
        foreach sibling [$parent_net getITerms] {
            set buffer [$sibling getInst]
            if {[$sibling isOutputSignal] || $buffer eq $leaf || ![string match BUF* [[$buffer getMaster] getName]]} continue
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "clock slew: [get_full_name $pin] at [format %.1f $slew] ps has no sibling leaf nearer than its own"
            continue
        }
        set target [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target
        foreach net [list $leaf_net $target] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts [format "clock slew: %s at %.1f ps moved from %s to %s" [get_full_name $pin] $slew \
            [$leaf getName] [$best getName]]
        incr moved
    }
    puts "clock slew: $moved clock pins moved to a nearer leaf"
}
slew_run
