name,figure,value
hsr_eval,bench_cycles,3466
hsr_eval,bench_idle_end_ns,2097
hsr_eval,bench_idle_start_ns,97
hsr_eval,bench_partial_end_ns,2033
hsr_eval,bench_partial_start_ns,753
hsr_eval,bench_same_block_bubbles,0
hsr_eval,bench_samples_per_cycle,64
hsr_eval,bench_sustained_end_ns,2417
hsr_eval,bench_sustained_start_ns,881
hsr_eval,cell_area_um2,6985.03
hsr_eval,core_area_um2,10169.4
hsr_eval,die_area_um2,10698.6
hsr_eval,excepted_endpoints,0
hsr_eval,exceptions,2
hsr_eval,hold_slack_ns,-0.039492
hsr_eval,period_ns,1
hsr_eval,power_mw,10.83
hsr_eval,setup_slack_ns,-0.073297
hsr_eval,synth_cells,45897
hsr_eval,timed_endpoints,27798
hsr_eval,wire_length_um,312632
