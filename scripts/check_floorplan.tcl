# TARGETS
set utilization_range {0.60 0.75}    ;# placed cells, taps and macros over the core
set aspect 5.0
set aspect_tolerance 0.01
set top_signal_layer M7
set west_layers {M4 M6}
set chain_layer M5
set core_chains 15

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}

# DESIGN AND SETTINGS
if {[info exists ::env(VEGA_DB)]} {
    read_db $::env(VEGA_DB)
} else {
    foreach lef $::env(VEGA_LEFS) { read_lef $lef }
    read_def $::env(VEGA_DEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set settings {}
set stream [open $::env(VEGA_CONFIG)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $stream
set ::env(VEGA_HALO) [dict get $settings VEGA_HALO]
set ::env(VEGA_CHANNEL) [dict get $settings VEGA_CHANNEL]
set halo [expr {round([dict get $settings VEGA_HALO] * $dbu)}]

proc layer_number {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
if {abs($die_width / $die_height - $aspect) > $aspect * $aspect_tolerance} {
    fail [format "outline %.2f x %.2f um is no %g:1 strip with its long edges north and south" $die_width $die_height $aspect]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "outline %.2f x %.2f um, utilization %.1f%%" $die_width $die_height [expr {100 * $utilization}]]

# PINS
set groups {}
set stream [open $::env(VEGA_PIN_ORDER)]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "group"} {
        lappend groups [list [lindex $line 2] [lindex $line 3] {}]
    } else {
        set group [lindex $groups end]
        lset group 2 [concat [lindex $group 2] [list $line]]
        lset groups end $group
    }
}

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "$name is no port"; return {} }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} { fail "$name is not placed"; return {} }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set listed 0
foreach group $groups {
    lassign $group edges layer rows
    set last_x -1
    foreach row $rows {
        incr listed [llength $row]
        if {$edges eq "north_south"} {
            lassign $row north south
            set north_box [pin_box $north]
            set south_box [pin_box $south]
            if {![llength $north_box] || ![llength $south_box]} continue
            lassign $north_box nx0 ny0 nx1 ny1 north_layer
            lassign $south_box sx0 sy0 sx1 sy1 south_layer
            if {$ny1 != [$die yMax]} { fail "$north is not on the north edge" }
            if {$sy0 != [$die yMin]} { fail "$south is not on the south edge" }
            if {$north_layer ne $chain_layer || $south_layer ne $chain_layer} { fail "$north or $south is not on $chain_layer" }
            if {$nx0 != $sx0 || $nx1 != $sx1} {
                fail [format "%s at x %.3f is not at its north partner %s at x %.3f" $south [expr {double($sx0) / $dbu}] $north [expr {double($nx0) / $dbu}]]
            }
            if {$nx0 <= $last_x} { fail "$north is out of the pin order" }
            set last_x $nx0
        } else {
            set box [pin_box [lindex $row 0]]
            if {![llength $box]} continue
            lassign $box x0 y0 x1 y1 pin_layer
            if {$x0 != [$die xMin]} { fail "[lindex $row 0] is not on the west edge" }
            if {[lsearch -exact $west_layers $pin_layer] < 0} { fail "[lindex $row 0] is on $pin_layer" }
        }
    }
}
set signal_ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$listed != $signal_ports} { fail "the pin order lists $listed of $signal_ports signal ports" }

# BANKS
# Every bank stands upright (R0 or MY) where the plan puts it.
source [file join [file dirname [info script]] .. flow plan.tcl]
set plan [vega_plan]
set banks [dict get $plan macros]
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(u_(image|grad|denom|resid)[0-9])[./]u_macro$} [$inst getName] -> bank]} {
        fail "macro [$inst getName] is no bank of the plan"
        continue
    }
    dict set found $bank $inst
    lassign [dict get $banks $bank] x y orient
    lassign [$inst getLocation] at_x at_y
    if {[$inst getOrient] ni {R0 MY}} { fail "$bank is [$inst getOrient], not upright" }
    if {[$inst getOrient] ne $orient} { fail "$bank is [$inst getOrient], the plan has $orient" }
    if {abs($at_x - round($x * $dbu)) > 1 || abs($at_y - round($y * $dbu)) > 1} {
        fail [format "%s is at %.3f %.3f, the plan has %.3f %.3f" $bank [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}] $x $y]
    }
    set box [$inst getHalo]
    if {$box eq "NULL" || -[$box xMin] < $halo || -[$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
        fail "$bank has no halo of [dict get $settings VEGA_HALO] um"
    }
}
foreach bank [dict keys $banks] {
    if {![dict exists $found $bank]} { fail "$bank is missing" }
}

# FACING PAIRS
# In each pair the signal pins of the west column lie on its east edge and those of the east
# column on its west edge, with the channel between them.
proc pin_edge {inst} {
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend edges [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [lsort -unique -integer $edges]
}
set channel [expr {round([dict get $settings VEGA_CHANNEL] * $dbu)}]
set pair_count 0
foreach inst [dict values $found] {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set west_column [expr {[$inst getOrient] eq "MY"}]
    set near [expr {$west_column ? [$box xMax] : [$box xMin]}]
    if {[llength $edge] != 1 || abs([lindex $edge 0] - $near) > round(0.024 * $dbu)} {
        fail "the pins of [$inst getName] are not on its [expr {$west_column ? "east" : "west"} ] edge"
        continue
    }
    if {!$west_column} continue
    set partner ""
    foreach other [dict values $found] {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] < 2 * $channel
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} { set partner $other }
    }
    if {$partner eq ""} { fail "[$inst getName] faces no bank across a channel"; continue }
    set width [expr {[[$partner getBBox] xMin] - [$box xMax]}]
    if {abs($width - $channel) > round(0.432 * $dbu)} {
        fail [format "the channel east of %s is %.2f um wide, not %.2f" [$inst getName] [expr {double($width) / $dbu}] [dict get $settings VEGA_CHANNEL]]
    }
    incr pair_count
}
puts "[dict size $found] banks upright, $pair_count west banks facing their partners"

# KEEP-OUTS
# Above and below each column lies a placement blockage, which leaves the two rows along the
# core edge to the port buffers, and no cell sits in a halo.
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set edge_rows [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach column [dict get $plan columns] {
    lassign $column x y0 y1
    set x0 [expr {round($x * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    foreach span [list [list [expr {[$core yMin] + $edge_rows}] $y0] [list $y1 [expr {[$core yMax] - $edge_rows}]]] {
        lassign $span low high
        if {$high <= $low} continue
        set covered 0
        foreach box $blockages {
            if {[$box xMin] <= $x0 && [$box xMax] >= $x0 + round(16.72 * $dbu) && [$box yMin] <= $low && [$box yMax] >= $high} { set covered 1 }
        }
        if {!$covered} { fail [format "no placement blockage between the column at x %.3f and the core edge" $x] }
    }
}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}] [$inst getName]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fail "[$inst getName] lies in the halo of $name"
        }
    }
}

# ROUTING LAYERS
foreach name {MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MIN_ROUTING_LAYER} {
    if {![dict exists $settings $name]} { fail "the flow sets no $name"; continue }
    if {[layer_number [dict get $settings $name]] > [layer_number $top_signal_layer]} {
        fail "$name is [dict get $settings $name], above $top_signal_layer"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > [layer_number $top_signal_layer]} {
            fail "net [$net getName] is routed above $top_signal_layer"
            break
        }
    }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SI and QN, stays in one clock domain and
# ends on no synchronizer's first stage. Every scan flop is in exactly one chain.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend loads [$iterm getInst] }
    }
    return $loads
}

proc through_buffers {net} {
    # follows buffers that repair put on a scan net, and returns the nets reached
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} continue
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend nets {*}[through_buffers [$out getNet]] }
    }
    return $nets
}

set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[string match DFFHQN* $name] || [string match DFFLQN* $name]} { fail "[$inst getName] is no scan flop" }
}
set chained 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set domain [expr {$chain == $core_chains ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set loads {}
        foreach reached [through_buffers $net] { lappend loads {*}[scan_loads $reached] }
        if {[llength $loads] != 1} break
        set last [lindex $loads 0]
        incr length
        if {[clock_root $last] ne $domain} { fail "chain $chain reaches [$last getName], which is not on $domain" }
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$last eq "" || $net eq "NULL"} { fail "chain $chain is broken after $length flops"; continue }
    set reaches_out 0
    foreach reached [through_buffers $net] {
        foreach bterm [$reached getBTerms] { if {[$bterm getName] eq "scan_out\[$chain\]"} { set reaches_out 1 } }
    }
    if {!$reaches_out} { fail "chain $chain ends at [$last getName], which does not drive scan_out\[$chain\]" }
    if {[regexp {\.stage1(\$|$)} [$last getName]]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
    incr chained $length
}
if {$chained != $scan_flops} { fail "the chains hold $chained of $scan_flops scan flops" }
puts "$chained scan flops in [expr {$core_chains + 1}] chains"

puts "floorplan check: $failures failed"
if {$failures} { exit 1 }
