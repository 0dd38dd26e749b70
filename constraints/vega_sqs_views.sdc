# Constraints of the engine's timing views: the layout's own (flow mode, with scan_en free and no
# input drivers), with test_mode held at 0. In test mode the reset pins also drive the resets
# directly, which gives rst_n arcs to ray_in_ready, ray_out_valid and res_out_valid; held at 0,
# the views keep only the paths of the functional mode, in which rst_n reaches the synchronizers
# alone. In shift mode those arcs end at registers whose scan enable selects the scan input.
read_sdc [file join [file dirname [info script]] vega_sqs.sdc]
set_case_analysis 0 [get_ports test_mode]

# UNCLOCKED INPUTS
# The views carry no arc on rst_n, ring_rst_n or scan_en. Their bounds count from the array's
# source without clock latency, which a setup arc against the clock pin cannot hold (the writer
# took the clock insertion off the bound), so the array times its share up to the pins and make
# views checks the engine's share (input_share) beside each view.
# Engines may leave reset at different edges, since each reset pin reaches only its engine's
# synchronizers and the ready and valid pins follow them at clock edges (review row E1, bench
# runs resets and resetalone); scan_en is static in each mode.
set_false_path -from [get_ports rst_n]
set_false_path -from [get_ports ring_rst_n]
set_false_path -from [get_ports scan_en]
