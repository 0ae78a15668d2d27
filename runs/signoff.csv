name,figure,value
bsr_part,bench_compared_per_kcycle,2250
bsr_part,cell_area_um2,3924.48
bsr_part,core_area_um2,19488
bsr_part,die_area_um2,20107.4
bsr_part,excepted_endpoints,0
bsr_part,exceptions,7
bsr_part,hold_slack_ns,0.005566
bsr_part,period_ns,0.889
bsr_part,power_mw,79.4743
bsr_part,setup_slack_ns,0.026954
bsr_part,synth_cells,22980
bsr_part,timed_endpoints,29197
bsr_part,wire_length_um,167245
bsr_top,bench_compared_per_kcycle,2250
bsr_top,cell_area_um2,6458.42
bsr_top,core_area_um2,122113
bsr_top,die_area_um2,123629
bsr_top,excepted_endpoints,1594
bsr_top,exceptions,12
bsr_top,hold_slack_ns,0.001394
bsr_top,max_delays_ns,0.889
bsr_top,period_ns,0.889
bsr_top,power_mw,392.565
bsr_top,setup_slack_ns,0.012866
bsr_top,synth_cells,35478
bsr_top,timed_endpoints,64151
bsr_top,wire_length_um,572393
