name,figure,value
bsr_part,bench_compared_per_kcycle,2250
bsr_part,cell_area_um2,3887.67
bsr_part,core_area_um2,19488
bsr_part,die_area_um2,20107.4
bsr_part,excepted_endpoints,0
bsr_part,exceptions,7
bsr_part,hold_slack_ns,0.00975
bsr_part,period_ns,0.889
bsr_part,power_mw,79.3623
bsr_part,setup_slack_ns,0.022498
bsr_part,synth_cells,22980
bsr_part,timed_endpoints,29197
bsr_part,wire_length_um,166603
