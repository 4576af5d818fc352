name,figure,value
hsr_eval,bench_cycles,3466
hsr_eval,bench_idle_end_ns,2097
hsr_eval,bench_idle_start_ns,97
hsr_eval,bench_partial_end_ns,2033
hsr_eval,bench_partial_start_ns,753
hsr_eval,bench_same_block_bubbles,3
hsr_eval,bench_samples_per_cycle,64
hsr_eval,bench_sustained_end_ns,2417
hsr_eval,bench_sustained_start_ns,881
hsr_eval,cell_area_um2,7842.74
hsr_eval,core_area_um2,10850.4
hsr_eval,die_area_um2,11397.1
hsr_eval,excepted_endpoints,85
hsr_eval,exceptions,3
hsr_eval,hold_slack_ns,0.006122
hsr_eval,period_ns,1
hsr_eval,power_mw,11.3729
hsr_eval,setup_slack_ns,0.010657
hsr_eval,synth_cells,47918
hsr_eval,timed_endpoints,29238
hsr_eval,wire_length_um,305202
hsr_top,bench_cycles,3466
hsr_top,bench_idle_end_ns,2097
hsr_top,bench_idle_start_ns,97
hsr_top,bench_partial_end_ns,2033
hsr_top,bench_partial_start_ns,753
hsr_top,bench_same_block_bubbles,3
hsr_top,bench_samples_per_cycle,64
hsr_top,bench_sustained_end_ns,2417
hsr_top,bench_sustained_start_ns,881
hsr_top,cell_area_um2,3385.14
hsr_top,core_area_um2,137571
hsr_top,die_area_um2,137691
hsr_top,excepted_endpoints,368
hsr_top,exceptions,4
hsr_top,hold_slack_ns,0.013397
hsr_top,period_ns,1
hsr_top,power_mw,143.016
hsr_top,setup_slack_ns,0.021272
hsr_top,synth_cells,6863
hsr_top,timed_endpoints,29082
hsr_top,wire_length_um,774598
