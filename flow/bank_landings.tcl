# BANK LANDINGS
# The bank grid's vias from the banks' M4 rails to its M5 straps land on the rails, which are
# 0.096 um tall. The banks' abstracts draw no rails in the GDS, so each landing stands alone
# there, and the deck forbids an M4 shape whose height is an even multiple of the 0.024 um
# minimum width (M4.W.3). Each landing gets an M4 patch 0.120 um tall (five times the minimum)
# on its own net, centred on the rail. The patch stays 0.264 um from the neighbouring rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
set rail_height [expr {round(0.096 * $dbu)}]
set patch_half [expr {round(0.060 * $dbu)}]
set patched 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        set landings {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
                if {[$box yMax] - [$box yMin] != $rail_height} continue
                set cy [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                lappend landings [list [expr {$x + [$box xMin]}] [expr {$cy - $patch_half}] \
                    [expr {$x + [$box xMax]}] [expr {$cy + $patch_half}]]
            }
        }
        foreach landing $landings {
            odb::dbSBox_create $swire $m4 {*}$landing "STRIPE"
            incr patched
        }
    }
}
puts "bank_landings: $patched M4 patches of 0.120 um on the bank grid's M4 landings"
if {$patched == 0} { error "bank_landings: no landing found on the banks' M4 rails" }
