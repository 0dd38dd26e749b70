# LOAD
foreach lib $::env(VEGA_LIBS) { read_liberty $lib }
read_db $::env(VEGA_DB)
source $::env(VEGA_RC)
read_spef $::env(VEGA_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VEGA_SDC)
set_propagated_clock [all_clocks]
# The views leave clock uncertainty to the level above, so it is cleared here as well.
set_clock_uncertainty 0 [all_clocks]

# READ POINT
# Slew at every input and load at every output are those at which the view's tables are read.
# A load set after timing has run can be timed wrongly until the parasitics are read again, so
# the SPEF is read once more.
set slew $::env(VEGA_VIEW_SLEW)
set load $::env(VEGA_VIEW_LOAD)
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
read_spef $::env(VEGA_SPEF)

set out [open $::env(VEGA_VIEW_TIMING_OUT) w]
puts $out "corner $::env(VEGA_CORNER) slew $slew load $load"
set clocks {clk ring_clk}
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc is_port {pin} { expr {[string first / [get_full_name $pin]] < 0} }
proc names {objects} { lsort [lmap object $objects { get_full_name $object }] }

# SETUP AND HOLD
# Each input is launched at the edge of one clock at its pin, and the worst register, clock gate
# or bounded path of that clock gives the constraint: setup is the capture edge less the slack,
# hold the negative slack less the edge. Paths that end at output ports are combinational arcs
# of the view and stay out.
set data_inputs [get_ports [lmap name [names [all_inputs]] { if {$name in $clocks} continue; set name }]]
foreach clock $clocks {
    set_input_delay 0 -clock $clock $data_inputs
    foreach port [names $data_inputs] {
        foreach edge {rise fall} {
            foreach {side kind} {max setup min hold} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                    -path_delay $side -group_path_count 20 -endpoint_path_count 1]
                set worst ""
                foreach end $ends {
                    if {[$end is_output_delay] || [is_port [$end pin]]} continue
                    set edge_time [$end target_clk_time]
                    set value [expr {$side eq "max" ? $edge_time - [$end slack] : -$edge_time - [$end slack]}]
                    if {$worst eq "" || $value > [lindex $worst 0]} { set worst [list $value [get_full_name [$end pin]]] }
                }
                if {$worst ne ""} { puts $out "$kind $port $clock $edge [ps [lindex $worst 0]] [lindex $worst 1]" }
            }
        }
    }
}

# UNCLOCKED INPUTS
# The views' constraints cut the pins of input_share. Each is timed here by the engine's share
# alone: the share less the worst slack is the longest path from the pin with the setup of the
# register at its end, as in the engine's own constraints.
if {![info exists ::input_share]} { error "view_timing: the constraints set no input_share" }
dict for {pin share} $::input_share {
    unset_path_exceptions -from [get_ports $pin]
    set_max_delay -ignore_clock_latency $share -from [get_ports $pin]
    set worst ""
    foreach end [find_timing_paths -from [get_ports $pin] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set figure [expr {$share - [$end slack] * 1e12}]
        if {$worst eq "" || $figure > [lindex $worst 0]} { set worst [list $figure [get_name [$end target_clk]] [get_full_name [$end pin]]] }
    }
    if {$worst eq ""} { error "view_timing: $pin reaches no register" }
    puts $out [format "bound %s %.2f %.2f %s %s" $pin $share {*}$worst]
}

# CLOCK TO OUTPUT
# The view's delay arcs carry no derate, because the level above derates the engine as a cell
# with its own; its setup and hold arcs carry the engine's. So the derates are cleared here, after
# the checks. The inputs are unclocked again, so every path launched by a clock starts at a register.
unset_input_delay -clock [lindex $clocks end] $data_inputs
foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late 1.0 -$kind
}
foreach clock $clocks {
    foreach port [names [all_outputs]] {
        foreach edge {rise fall} {
            foreach {side kind} {max output_max min output_min} {
                set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                    -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1]
                foreach end $ends {
                    if {[is_port [$end startpoint]]} {
                        error "$port: the path from $clock starts at input port [get_full_name [$end startpoint]]"
                    }
                    puts $out "$kind $port $clock $edge [ps [$end data_arrival_time]] [get_full_name [$end startpoint]]"
                }
            }
        }
    }
}

close $out
