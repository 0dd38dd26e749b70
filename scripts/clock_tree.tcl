# One corner and one mode a session. VEGA_MODE (func or shift) reads the committed constraints
# as sign-off does; without it the stage's own constraints are read.
foreach lib $::env(VEGA_LIBS) { read_liberty $lib }
read_db $::env(VEGA_DB)
source $::env(VEGA_RC)
set mode_name flow
if {[info exists ::env(VEGA_MODE)]} {
    set ::SIGNOFF_MODE $::env(VEGA_MODE)
    set ::clock_tree_built 1
    set mode_name $::env(VEGA_MODE)
}
read_sdc $::env(VEGA_SDC)
set_propagated_clock [all_clocks]
set corner_name [expr {[info exists ::env(VEGA_CORNER)] ? $::env(VEGA_CORNER) : "SS"}]
puts "corner $corner_name mode $mode_name"

# PARASITICS
switch $::env(VEGA_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        set spef [file rootname $::env(VEGA_DB)].spef
        if {![file exists $spef]} {
            extract_parasitics -ext_model_file $::env(VEGA_RCX) {*}$::env(VEGA_EXTRACT_ARGS)
            write_spef $spef
        }
        read_spef $spef
    }
}

# ARRIVALS BY CLOCK AND KIND
# The late arrival at each clock pin is taken, derates included. Clock gates sit higher in the
# tree, so they are listed but left out of the registers' skew. VEGA_CLOCK_LIMITS (a dict of
# insertion and skew in ps) makes the script fail on clk above them; without it, or empty, the
# arrivals are only measured.
set limits [dict create insertion 1e9 skew 1e9]
if {[info exists ::env(VEGA_CLOCK_LIMITS)] && $::env(VEGA_CLOCK_LIMITS) ne ""} { set limits $::env(VEGA_CLOCK_LIMITS) }
set failed 0
proc mean {arrivals} { expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / [llength $arrivals]} }
puts [format "%-10s %-8s %7s %9s %9s %9s %9s %9s" clock kind pins "min ps" "max ps" "skew ps" "slew ps" "mean ps"]
foreach clock {clk ring_clk} {
    set arrivals [dict create flop {} sram {} gate {}]
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind flop
        if {[string match fakeram* $master]} { set kind sram }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        dict lappend arrivals $kind [list $arrival [get_full_name $pin] [get_property $pin slew_max_rise]]
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name=~ICG*"] -filter "name==CLK"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set names {}
        foreach reaching [get_property $pin clocks] { lappend names [get_name $reaching] }
        if {$clock ni $names} continue
        dict lappend arrivals gate [list $arrival [get_full_name $pin] [get_property $pin slew_max_rise]]
    }
    set registers {}
    foreach kind {flop sram gate} {
        set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
        if {[llength $sorted] == 0} continue
        if {$kind ne "gate"} { lappend registers {*}$sorted }
        set low [lindex $sorted 0 0]
        set high [lindex $sorted end 0]
        set slew [lindex [lsort -real -index 2 $sorted] end 2]
        puts [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $sorted] $low $high [expr {$high - $low}] $slew [mean $sorted]]
    }
    set registers [lsort -real -index 0 $registers]
    set low [lindex $registers 0 0]
    set high [lindex $registers end 0]
    set skew [expr {$high - $low}]
    set slew [lindex [lsort -real -index 2 $registers] end 2]
    puts [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock registers [llength $registers] $low $high $skew $slew [mean $registers]]
    puts "  earliest [lindex $registers 0 1]"
    puts "  latest   [lindex $registers end 1]"
    if {$clock eq "clk"} {
        if {$high > [dict get $limits insertion]} {
            puts "FAIL clk insertion at $corner_name in $mode_name [format %.1f $high] ps is over [dict get $limits insertion] ps"
            set failed 1
        }
        if {$skew > [dict get $limits skew]} {
            puts "FAIL clk skew at $corner_name in $mode_name [format %.1f $skew] ps is over [dict get $limits skew] ps"
            set failed 1
        }
    }
}
if {$failed} { exit 1 }
