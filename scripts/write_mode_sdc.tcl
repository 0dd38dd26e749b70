foreach lib $::env(VEGA_LIBS) { read_liberty $lib }
read_db $::env(VEGA_DB)
source $::env(VEGA_RC)
read_spef $::env(VEGA_SPEF)

# The mode's constraints as sign-off reads them, with every port budget tied to its reference
# register, so that the written file needs neither the mode variable nor the sign-off helpers.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VEGA_MODE)
read_sdc $::env(VEGA_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -digits 6 $::env(VEGA_SDC_OUT)
