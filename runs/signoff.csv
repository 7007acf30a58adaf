name,figure,value
julgoldite_ilc,bench_read_beats_per_cycle,1
julgoldite_ilc,bench_read_beats_per_cycle_12_outstanding,0.81
julgoldite_ilc,bench_read_beats_per_cycle_random_channels,0.955
julgoldite_ilc,bench_read_beats_per_cycle_with_writes,1
julgoldite_ilc,bench_read_round_trip_cycles,110
julgoldite_ilc,bench_request_latency_cycles,10.2
julgoldite_ilc,bench_return_latency_cycles,9.9
julgoldite_ilc,bench_write_beats_per_cycle,1
julgoldite_ilc,bench_write_beats_per_cycle_four_ids_in_step,0.743
julgoldite_ilc,bench_write_beats_per_cycle_random_channels,0.857
julgoldite_ilc,bench_write_beats_per_cycle_with_reads,1
julgoldite_ilc,cell_area_um2,28256.9
julgoldite_ilc,core_area_um2,46698.6
julgoldite_ilc,die_area_um2,50753
julgoldite_ilc,excepted_endpoints,115324
julgoldite_ilc,exceptions,29
julgoldite_ilc,hold_slack_ns,0.002916
julgoldite_ilc,max_delays_ns,8.6048
julgoldite_ilc,period_ns,0.8889
julgoldite_ilc,power_mw,134.087
julgoldite_ilc,setup_slack_ns,0.008217
julgoldite_ilc,synth_cells,127954
julgoldite_ilc,timed_endpoints,303705
julgoldite_ilc,wire_length_um,2.4648e+06
