# Constraints of the engine's timing views: the layout's own (flow mode, with scan_en free and no
# input drivers), with test_mode held at 0. In test mode the reset pins also drive the resets
# directly, which gives rst_n arcs to ray_in_ready, ray_out_valid and res_out_valid; held at 0,
# the views keep only the paths of the functional mode, in which rst_n reaches the synchronizers
# alone. In shift mode those arcs end at registers whose scan enable selects the scan input.
read_sdc [file join [file dirname [info script]] vega_sqs.sdc]
set_case_analysis 0 [get_ports test_mode]
