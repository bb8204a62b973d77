name,figure,value
hie,bench_hit_latency_cycles,8
hie,bench_hop_latency_cycles,2
hie,bench_long_key_bytes_per_cycle,16
hie,bench_mix_end_ns,20007
hie,bench_mix_start_ns,14332
hie,bench_short_key_cycles_per_cmd,2
hie,cell_area_um2,16832.8
hie,core_area_um2,114953
hie,die_area_um2,117912
hie,excepted_endpoints,392
hie,exceptions,16
hie,hold_slack_ns,0.008303
hie,max_delays_ns,34.9375
hie,period_ns,0.9375
hie,power_mw,59.3453
hie,setup_slack_ns,0.043032
hie,synth_cells,81089
hie,timed_endpoints,94204
hie,wire_length_um,1.8519e+06
hie-eco,bench_hit_latency_cycles,8
hie-eco,bench_hop_latency_cycles,2
hie-eco,bench_long_key_bytes_per_cycle,16
hie-eco,bench_mix_end_ns,20748
hie-eco,bench_mix_start_ns,14739
hie-eco,bench_short_key_cycles_per_cmd,2
hie-eco,cell_area_um2,16603.5
hie-eco,core_area_um2,114953
hie-eco,die_area_um2,117912
hie-eco,excepted_endpoints,396
hie-eco,exceptions,16
hie-eco,hold_slack_ns,0.012297
hie-eco,max_delays_ns,35
hie-eco,period_ns,1
hie-eco,power_mw,58.8008
hie-eco,setup_slack_ns,0.05223
hie-eco,synth_cells,79519
hie-eco,timed_endpoints,94470
hie-eco,wire_length_um,1.861e+06
