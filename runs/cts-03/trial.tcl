# Builds the tree on a saved placement, with or without the trunk of clock_trunk.tcl, and writes
# the late arrival at every clock pin of clk at SS (x, y, ps, cell) to TRIAL_OUT.
foreach lib $::env(VEGA_LIBS) { read_liberty $lib }
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
if {$::env(TRIAL_TRUNK)} { source [file dirname [info script]]/clock_trunk.tcl }
repair_clock_inverters
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
estimate_parasitics -placement
detailed_placement
set_propagated_clock [all_clocks]
if {$::env(TRIAL_GRT)} {
  source /opt/orfs/flow/platforms/asap7/fastroute.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} else { estimate_parasitics -placement }
# arrivals
set block [ord::get_db_block]
set out [open $::env(TRIAL_OUT) w]
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  puts $out "[expr {$x/1000.0}] [expr {$y/1000.0}] [get_property $pin arrival_max_rise] [get_property [get_cells -of_objects $pin] ref_name]"
}
close $out
foreach name {clk_root clk_repeater clk_branch_1_0 clk_tap_0 clk_tap_7} {
  set i [$block findInst $name]
  if {$i eq "NULL"} { puts "trunk $name missing" } else { puts "trunk $name [[$i getMaster] getName] [$i getLocation] arrival [get_property [get_pins $name/A] arrival_max_rise]" }
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(TRIAL_OUT).odb
