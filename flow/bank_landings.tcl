# BANK LANDINGS
# The bank grid's vias from the banks' M4 rails to its M5 straps land on the rails, which are
# 0.096 um tall. The banks' abstracts draw no rails in the GDS, so each landing stands alone
# there, and the deck forbids an M4 shape whose height is an even multiple of the 0.024 um
# minimum width (M4.W.3). Each such via is replaced by a copy whose M4 landing is 0.072 um tall
# (three times the minimum), centred in the rail, so that it stays inside the bank's pin and
# encloses the cuts by 0.024 um above and below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_height [expr {round(0.096 * $dbu)}]
set landing_half [expr {round(0.036 * $dbu)}]

set copies [dict create]
foreach via [$block getVias] {
    set bottom [$via getBottomLayer]
    if {$bottom eq "NULL" || [$bottom getName] ne "M4"} continue
    set boxes {}
    set tall 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getName] eq "M4" && [$box yMax] - [$box yMin] == $rail_height} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set coords [list [$box xMin] [expr {$centre - $landing_half}] [$box xMax] [expr {$centre + $landing_half}]]
            set tall 1
        }
        lappend boxes [list $layer $coords]
    }
    if {!$tall} continue
    set copy [odb::dbVia_create $block "[$via getName]_M4L"]
    foreach entry $boxes {
        lassign $entry layer coords
        odb::dbBox_create $copy $layer {*}$coords
    }
    dict set copies [$via getName] $copy
}
if {![dict size $copies]} { error "bank_landings: no via lands on a 0.096 um M4 rail" }

set replaced 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set moves {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || ![dict exists $copies [$via getName]]} continue
            lappend moves [list $sbox [dict get $copies [$via getName]] [$sbox getViaXY] [$sbox getWireShapeType]]
        }
        foreach move $moves {
            lassign $move sbox copy xy shape
            odb::dbSBox_create $swire $copy {*}$xy $shape
            odb::dbSBox_destroy $sbox
            incr replaced
        }
    }
}
puts "bank_landings: $replaced vias of [dict size $copies] kinds land on M4 at 0.072 um"
