# SCAN CHAINS
# Fifteen chains on clk and one on ring_clk, stitched by location. The clk chains are horizontal
# bands of equal length, each running east along the upper half of its band and back west along
# the lower half, so it starts and ends at its own pins on the west edge. A synchronizer's first
# stage is always followed by its second stage, so no chain ends on a first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan_stitch: no clock port reaches [$inst getName]"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# {prefix stage} of a synchronizer stage's flop, or nothing for any other flop.
proc sync_stage {name} {
    if {![regexp {^(.*\.)stage([12])(_n)?(\$.*)?$} $name -> prefix stage]} { return {} }
    return [list $prefix $stage]
}

# FLOPS BY DOMAIN
# A unit is one flop, or a synchronizer's two stages in order, placed where its first flop is.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
}
set units {core {} ring {}}
dict for {name inst} $flops {
    lassign [sync_stage $name] prefix stage
    if {$stage eq "2"} continue
    set members [list $inst]
    if {$stage eq "1"} {
        set partner [dict filter $flops key "${prefix}stage2*"]
        if {[dict size $partner] != 1} { error "scan_stitch: no second stage beside $name" }
        lappend members {*}[dict values $partner]
    }
    lassign [$inst getLocation] x y
    set domain [expr {[clock_root $inst] eq "ring_clk" ? "ring" : "core"}]
    dict lappend units $domain [list $x $y $members]
}
dict for {name inst} $flops {
    lassign [sync_stage $name] prefix stage
    if {$stage eq "2" && ![dict size [dict filter $flops key "${prefix}stage1*"]]} {
        lassign [$inst getLocation] x y
        dict lappend units [expr {[clock_root $inst] eq "ring_clk" ? "ring" : "core"}] [list $x $y [list $inst]]
    }
}

proc band_order {units} {
    set units [lsort -integer -index 1 -decreasing $units]
    set half [expr {([llength $units] + 1) / 2}]
    set upper [lsort -integer -index 0 [lrange $units 0 [expr {$half - 1}]]]
    set lower [lsort -integer -index 0 -decreasing [lrange $units $half end]]
    set order {}
    foreach unit [concat $upper $lower] { lappend order {*}[lindex $unit 2] }
    return $order
}

# Bands from north to south take the chains in the order of their scan_in pins on the west edge.
set pins {}
for {set i 0} {$i < $core_chains} {incr i} {
    set pin [lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0]
    lappend pins [list $i [[$pin getBBox] yMin]]
}
set chain_order [lmap pin [lsort -integer -index 1 -decreasing $pins] { lindex $pin 0 }]

set core_units [lsort -integer -index 1 -decreasing [dict get $units core]]
set count [llength $core_units]
set chains {}
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * $count / $core_chains}]
    set last [expr {($band + 1) * $count / $core_chains - 1}]
    dict set chains [lindex $chain_order $band] [band_order [lrange $core_units $first $last]]
}
dict set chains $core_chains [band_order [dict get $units ring]]

# STITCHING
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc remove_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
}

dict for {chain members} $chains {
    if {![llength $members]} { error "scan_stitch: chain $chain is empty" }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low. The tie and its port buffer give way to a buffer after the
    # chain's last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set tie_net [$input getNet]
            $input disconnect
            remove_tie $tie_net
        }
        odb::dbInst_destroy $driver
    }
    remove_tie $port_net
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set last [lindex $members end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $chain has [llength $members] flops"
}
