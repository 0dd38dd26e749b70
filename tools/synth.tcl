set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit (ps); the SRAM views are in ns.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
# SLVT leaks most, and the specification allows it on at most 35% of the cells. Sign-off derates
# every path by 5%, and the clock tree and wires of layout take about a tenth of the period more
# than the estimate allows, so synthesis aims at 88% of the period with the derate in.
set_layout_estimate -figures {leak_price 0.25 derate 0.05 aim 0.88}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# REGISTERS
# Registers keep the RTL's names and polarity, so that sign-off and equivalence pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence checker and leave the netlist as it is.
file delete -force $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

# REPORTS
report_results
report_cell_usage
report_design_area
report_wns
report_tns
write_netlist $out_dir/$top.v
