name,figure,value
vega_pair,bench_head_subset_cycles,40050
vega_pair,bench_subset_cycles,55821
vega_pair,cell_area_um2,30.8367
vega_pair,core_area_um2,123732
vega_pair,die_area_um2,123732
vega_pair,excepted_endpoints,16
vega_pair,exceptions,6
vega_pair,hold_slack_ns,0.035583
vega_pair,max_delays_ns,7.609
vega_pair,period_ns,0.709
vega_pair,power_mw,253.405
vega_pair,setup_slack_ns,0.022085
vega_pair,synth_cells,0
vega_pair,timed_endpoints,958
vega_pair,wire_length_um,6736.56
vega_sqs,bench_angle_cycles,50387
vega_sqs,bench_subset_cycles,55749
vega_sqs,cell_area_um2,24240.4
vega_sqs,core_area_um2,53285.8
vega_sqs,die_area_um2,56010.5
vega_sqs,excepted_endpoints,3232
vega_sqs,exceptions,10
vega_sqs,hold_slack_ns,0.008264
vega_sqs,max_delays_ns,9.809
vega_sqs,period_ns,0.709
vega_sqs,power_mw,126.685
vega_sqs,setup_slack_ns,0.016534
vega_sqs,synth_cells,115979
vega_sqs,timed_endpoints,139832
vega_sqs,wire_length_um,1.45146e+06
