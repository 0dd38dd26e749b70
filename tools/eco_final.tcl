# ROUTED TIMING REPAIR
# Repairs setup and hold on extracted wires toward the ECO's margins, routes and extracts again,
# and undoes a round that does not gain. Fillers make way for it and are laid again after.
remove_fillers
repair_routed_timing -setup_margin $::env(VEGA_SETUP_MARGIN) -hold_margin $::env(VEGA_HOLD_MARGIN) \
    -all_gains -more_rounds -extract_args "-ext_model_file $::env(VEGA_RCX) $::env(VEGA_EXTRACT_ARGS)"
filler_placement $::env(VEGA_FILL_CELLS)
global_connect
