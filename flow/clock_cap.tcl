# CLOCK INSERTION CAP
# The tree builder sizes each clock buffer for the balance it sees on estimated wires. On the
# routed and extracted layout the latest clock pins of clk sit behind a few weak drivers (a BUFx3
# leaf with twelve flops, a BUFx2 that pads an SRAM's branch), up to 4 ps over the
# specification's 380 ps at SS (runs/signoff-07). Here, on extracted wires, the latest clock pin
# is taken while it arrives after VEGA_CLOCK_CAP (ps, at the slow corner, derates included, as
# the clock tree check reads it): its leaf driver and the two buffers above it are each tried at
# every larger size, and the one trial that gives the earliest latest pin is kept (on a tie, the
# smaller sum of arrivals over the cap); the others are undone. Pins of two leaves can tie at the
# latest arrival, so the leaves over the cap are tried in turn. A larger buffer has a larger
# input and slows its siblings, so each trial is judged on every clock pin near the cap. Sizing
# stops when no pin is over the cap or no trial gains. The wires stay as extracted, so the
# clock cells are held in place when the rows are legalized after sizing: in a trial without
# that, a BUFx10 that replaced a BUFx6f in a full row went 6 um away from the clock gate that
# drives it, and its branch came out 12 ps later than judged (runs/cts-05). The ECO round that
# follows routes the resized cells' nets again and repairs the data paths whose clocks moved.
# Legalization moves flops too, which changes the leaf wires, so flow/eco.tcl sources this in
# every round, on that round's extraction, with the fillers removed and after the cells' shapes
# are taken.

# Buffer sizes by drive, smallest first; a step keeps the cell's threshold voltage.
set cap_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set cap_limit $::env(VEGA_CLOCK_CAP)
set cap_clock [get_clocks clk]

# {pin arrival} of every register clock pin of clk (flops and SRAMs) at or after the floor.
proc cap_arrivals {floor} {
    set found {}
    foreach pin [all_registers -clock $::cap_clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || $arrival < $floor} continue
        lappend found [list $pin $arrival]
    }
    return $found
}

# {size vt} of a buffer cell, or nothing for any other cell.
proc cap_buffer {cell} {
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> size vt]} { return {} }
    return [list $size $vt]
}

# The cell that drives the pin's net, if it is a buffer.
proc cap_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[cap_buffer $cell] eq {}} { return "" }
    return $cell
}

# The larger sizes of the buffer on the ladder, smallest first.
proc cap_larger {cell} {
    lassign [cap_buffer $cell] size vt
    set index [lsearch -exact $::cap_ladder $size]
    if {$index < 0} { return {} }
    return [lmap larger [lrange $::cap_ladder [expr {$index + 1}] end] { string cat $larger _ASAP7_75t_ $vt }]
}

# {latest sum} over the pins: the latest arrival and the sum of arrivals over the cap.
proc cap_measure {pins} {
    set latest 0.0
    set excess 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival > $::cap_limit} { set excess [expr {$excess + $arrival - $::cap_limit}] }
    }
    return [list $latest $excess]
}

# The sizing runs in a procedure of its own, so that its names leave those of flow/eco.tcl alone.
proc cap_run {} {
    set cap_limit $::cap_limit
    set cap_steps 0
    while {1} {
        # Pins within 20 ps of the cap: a trial moves a sibling's arrival by a few picoseconds.
        set near [lsort -real -decreasing -index 1 [cap_arrivals [expr {$cap_limit - 20.0}]]]
        set near_pins [lmap entry $near { lindex $entry 0 }]
        lassign [cap_measure $near_pins] latest excess
        if {$latest <= $cap_limit} break
        # The leaf drivers of the pins over the cap, latest first. Pins of two leaves can tie at
        # the latest arrival, so a step that leaves the latest pin as it is but lowers the sum
        # over the cap is kept too, and the leaves are tried in turn until one gains.
        set leaves {}
        foreach entry $near {
            if {[lindex $entry 1] <= $cap_limit} break
            set leaf [cap_driver [lindex $entry 0]]
            if {$leaf ne "" && [get_full_name $leaf] ni [lmap seen $leaves { get_full_name $seen }]} { lappend leaves $leaf }
            if {[llength $leaves] == 8} break
        }
        set best {}
        foreach leaf $leaves {
            # The leaf and the two buffers above it.
            set candidates [list $leaf]
            set cell $leaf
            for {set level 0} {$level < 2} {incr level} {
                set cell [cap_driver [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
                if {$cell eq ""} break
                lappend candidates $cell
            }
            foreach cell $candidates {
                set before [get_property $cell ref_name]
                foreach larger [cap_larger $cell] {
                    replace_cell $cell $larger
                    lassign [cap_measure $near_pins] trial_latest trial_excess
                    replace_cell $cell $before
                    if {$trial_latest > $latest + 0.05} continue
                    if {$trial_latest > $latest - 0.05 && $trial_excess > $excess - 0.05} continue
                    set key [list [format %.1f $trial_latest] $trial_excess]
                    if {$best eq {} || [lindex $key 0] < [lindex $best 0 0]
                        || ([lindex $key 0] == [lindex $best 0 0] && $trial_excess < [lindex $best 0 1])} {
                        set best [list $key $cell $before $larger]
                    }
                }
            }
            if {$best ne {}} break
        }
        if {$best eq {}} {
            puts "clock cap: no size of the [llength $leaves] latest leaves or the two buffers above each makes a pin earlier"
            break
        }
        lassign $best key cell before larger
        replace_cell $cell $larger
        incr cap_steps
        puts [format "clock cap: %s %s to %s, latest %.1f to %.1f ps, sum over the cap %.1f to %.1f ps" \
            [get_full_name $cell] $before $larger $latest [lindex $key 0] $excess [lindex $key 1]]
    }
    # The resized buffers overlap their neighbours. Every cell that drives a clock net is held
    # in place while the rows are legalized, so that the neighbours make room and each clock
    # buffer stays on the wires it was judged with.
    if {$cap_steps > 0} { cap_legalize }
    set left [lmap entry [cap_arrivals $cap_limit] { lindex $entry 1 }]
    puts [format "clock cap: %d steps; %d clock pins of clk over %.1f ps, the latest at %s ps" $cap_steps \
        [llength $left] $cap_limit [expr {[llength $left] ? [format %.1f [tcl::mathfunc::max {*}$left]] : "-"}]]
}

# Legalizes the rows around the resized buffers with every clock cell held in place.
proc cap_legalize {} {
    set held {}
    set where [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {!$clocked || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
        dict set where [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    # A buffer that grew into a fixed cell (a row's end cap beside a macro) still overlaps it,
    # and is moved by a second pass; each such move is reported.
    if {[catch {check_placement} failure]} {
        puts "clock cap: $failure"
        detailed_placement
    }
    set moved 0
    foreach inst $held {
        lassign [dict get $where [$inst getName]] x y
        lassign [$inst getLocation] new_x new_y
        if {$x == $new_x && $y == $new_y} continue
        incr moved
        puts [format "clock cap: %s moved by %.2f um" [$inst getName] \
            [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
    puts "clock cap: [llength $held] clock cells held while the rows were legalized, $moved moved after"
}
cap_run
