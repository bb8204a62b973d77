name,figure,value
hie,bench_hit_latency_cycles,8
hie,bench_hop_latency_cycles,2
hie,bench_long_key_bytes_per_cycle,16
hie,bench_mix_end_ns,20748
hie,bench_mix_start_ns,14739
hie,bench_short_key_cycles_per_cmd,2
hie,cell_area_um2,18418.6
hie,core_area_um2,114953
hie,die_area_um2,117912
hie,excepted_endpoints,390
hie,exceptions,13
hie,hold_slack_ns,0.008308
hie,max_delays_ns,35
hie,period_ns,1
hie,power_mw,120.019
hie,setup_slack_ns,0.003651
hie,synth_cells,87623
hie,timed_endpoints,95272
hie,wire_length_um,2.06805e+06
