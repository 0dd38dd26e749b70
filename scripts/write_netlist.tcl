read_db $::env(VEGA_DB)

# PHYSICAL-ONLY CELLS
# Tap, fill and decap cells have supply pins only, and are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(VEGA_NETLIST)
