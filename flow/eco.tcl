# LOAD
define_corners slow fast
foreach lib $::env(VEGA_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(VEGA_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(VEGA_DB)
read_sdc $::env(VEGA_SDC)
source $::env(VEGA_RC)
set_propagated_clock [all_clocks]
set_dont_use $::env(VEGA_DONT_USE)
set block [ord::get_db_block]

# CHAIN OUTPUTS AGAINST THE NEIGHBOUR
# A chain output meets the neighbour's input, whose setup arcs take more of the period than the
# engine's own 35% leaves it: on the layout of 8b91616 the pair's flat timing missed setup at
# ray_out_data[78] by 1.8 ps at SS, where the engine's own budget had left the path 106.8 ps. The
# rounds below repair the chain outputs against VEGA_CHAIN_OUTPUT ps outside instead; sign-off
# and the views keep the specification's 35%. The port names come from the constraints' own list,
# since the stage's written SDC keeps none of their variables.
source $::env(VEGA_CHAIN_PORTS)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_output_delay {*}[at_mean_arrival clk] -max $::env(VEGA_CHAIN_OUTPUT) [get_ports $chain_output_names]

# A swap to another threshold voltage keeps the cell's pins, so cells are compared without the
# suffix that names it.
proc cell_shape {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK TREE ON ROUTED WIRES
# The tree was balanced on estimated wires, and routing spreads it by 10 to 20 ps. A hook of the
# tools evens the routed tree out on extracted wires before timing is repaired.
if {$::env(VEGA_ECO_CLOCK_TCL) ne ""} {
    source $::env(VEGA_ECO_CLOCK_TCL)
}

# ROUNDS
# Each round repairs on extracted wires and routes the touched nets again. The new wires take
# some slack back, so a round that ends short of the setup margin is followed by another, up to
# VEGA_ECO_ROUNDS. Sign-off's extraction read setup 4 ps below this stage's (runs/signoff-05), so
# a layout that ends between zero and the margin is not taken as closed.
for {set round 1} {$round <= $::env(VEGA_ECO_ROUNDS)} {incr round} {

    # EXTRACTED PARASITICS
    # Read back from a SPEF file, as the timing report does, so that the repair sees the same slack.
    extract_parasitics -ext_model_file $::env(VEGA_RCX) {*}$::env(VEGA_EXTRACT_ARGS)
    write_spef $::env(VEGA_SPEF)
    read_spef $::env(VEGA_SPEF)
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    puts [format "eco: round %d starts at setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
    if {$round > 1 && $setup_slack >= $::env(VEGA_SETUP_MARGIN) && $hold_slack >= 0} break

    # CELLS BEFORE REPAIR
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_shape $inst]
    }

    # REPAIR
    remove_fillers
    global_route -start_incremental
    # Each round's extraction shows where the last round's legalization and routes left the
    # latest clock pins, so the cap is applied again in every round.
    source [file join [file dirname [info script]] clock_cap.tcl]
    source [file join [file dirname [info script]] clock_slew.tcl]
    # Setup repair keeps to threshold swaps and sizing, which leave most wires in place. It aims
    # above zero because the hold buffers and the new wires that follow take some slack back.
    repair_timing -setup -setup_margin $::env(VEGA_SETUP_MARGIN) -sequence {vt_swap size} -verbose
    repair_timing -hold -hold_margin $::env(VEGA_HOLD_MARGIN) -verbose
    detailed_placement

    # TOUCHED NETS
    # A net whose pins were added, resized or moved keeps wires that no longer reach them, so its
    # wires are removed and it is routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_shape $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    # ROUTE
    detailed_route -output_drc $::env(VEGA_DRC_REPORT) -droute_end_iter 64 -verbose 1
    for {set call 0} {$call < 2} {incr call} {
        set stream [open $::env(VEGA_DRC_REPORT)]
        set left [regexp -all {violation type:} [read $stream]]
        close $stream
        if {$left == 0} break
        puts "eco: $left violations left, routing again"
        detailed_route -output_drc $::env(VEGA_DRC_REPORT) -droute_end_iter 64 -verbose 1
    }
    filler_placement $::env(VEGA_FILL_CELLS)
    global_connect
}

# CHAIN OUTPUTS IN SLVT
# A chain output meets the neighbour engine's input, which takes more of the period than the
# engine's own 35% budget gives it (its views' setup arcs). The engine's budget left the path to
# ray_out_valid 130 ps of slack, so the rounds kept its cells in LVT and RVT, and the pair's
# flat timing against the neighbour's figures missed setup there by 11.1 ps at SS. Each cell on
# the latest path to every chain output on clk, registers aside, is swapped to its SLVT twin,
# which keeps its footprint and wires; the repair below takes back any hold it costs.
set swapped 0
foreach port [get_ports $chain_output_names] {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
        foreach point [get_property $end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || [get_property $cell is_sequential]} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} continue
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
            set master [[ord::get_db] findMaster $twin]
            if {$master eq "NULL"} continue
            $inst swapMaster $master
            incr swapped
        }
    }
}
puts "eco: $swapped cells on the paths to the chain outputs swapped to SLVT"
if {$swapped == 0} { error "eco: no cell on the paths to the chain outputs was swapped" }

# LAST VIOLATIONS
# A hook of the tools repairs what the rounds left on the routed layout, with its own extraction
# and routing, and keeps a round only where it gains.
if {$::env(VEGA_ECO_FINAL_TCL) ne ""} {
    source $::env(VEGA_ECO_FINAL_TCL)
}

write_db $::env(VEGA_ECO_DB)
