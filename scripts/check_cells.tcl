# TARGETS
set slvt_limit 0.35
if {[info exists ::env(VEGA_SLVT_LIMIT)]} { set slvt_limit $::env(VEGA_SLVT_LIMIT) }

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}

read_db $::env(VEGA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# THRESHOLD VOLTAGE MIX
# Standard cells count by the flavour that ends their name. Taps, fill and decap are left out.
set counts [dict create L 0 R 0 SL 0]
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        incr unknown
        if {$unknown <= 5} { fail "cell [$inst getName] ($name) has no threshold flavour" }
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} { fail "no standard cells found" ; exit 1 }
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "%-5s %7d cells %5.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# UTILIZATION AT THE OUTLINE
set core [$block getCoreArea]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, %.1f um2; %d placed cells, utilization %.1f%%" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}] $cells [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
if {[info exists ::env(VEGA_CORE_SIZE)] && $::env(VEGA_CORE_SIZE) ne ""} {
    lassign $::env(VEGA_CORE_SIZE) width height
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    if {abs($core_width - $width) > 0.001 || abs($core_height - $height) > 0.001} {
        fail [format "core %.3f x %.3f um is not the frozen %s x %s um" $core_width $core_height $width $height]
    }
}

if {$failures} { exit 1 }
