name,figure,value
vega_sqs,bench_angle_cycles,50385
vega_sqs,bench_subset_cycles,55747
vega_sqs,cell_area_um2,24203.4
vega_sqs,core_area_um2,53285.8
vega_sqs,die_area_um2,56010.5
vega_sqs,excepted_endpoints,3218
vega_sqs,exceptions,10
vega_sqs,hold_slack_ns,0.007047
vega_sqs,max_delays_ns,4.709
vega_sqs,period_ns,0.709
vega_sqs,power_mw,126.833
vega_sqs,setup_slack_ns,0.004229
vega_sqs,synth_cells,116812
vega_sqs,timed_endpoints,139801
vega_sqs,wire_length_um,1.41938e+06
