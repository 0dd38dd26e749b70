# ROUTED CLOCK TREE
# Evens out the routed tree on extracted wires, routes the changed clock nets again and keeps a
# round only where it gains. The repair rounds that follow take back the setup and hold it moves.
repair_clock_tree -max_skew 40 -max_slew 55 -extract_args "-ext_model_file $::env(VEGA_RCX) $::env(VEGA_EXTRACT_ARGS)"
