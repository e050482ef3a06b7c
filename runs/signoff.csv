name,figure,value
vru,bench_flood_frag_cycles,2.098
vru,bench_flood_hammer_frag_cycles,2.546
vru,bench_flood_hammer_wait_cycles,8
vru,bench_flood_wait_cycles,8
vru,bench_hammer_frag_cycles,2.126
vru,bench_hammer_wait_cycles,8
vru,bench_latency_cycles,6
vru,bench_pause_stream_frag_cycles,2.538
vru,bench_pause_stream_wait_cycles,8
vru,bench_slot_cycles,1.999
vru,bench_stale_hammer_frag_cycles,2.176
vru,bench_stale_hammer_wait_cycles,10
vru,bench_stale_tick_frag_cycles,3.188
vru,bench_stale_tick_wait_cycles,1032
vru,cell_area_um2,7314.47
vru,core_area_um2,35055.7
vru,die_area_um2,35932.6
vru,excepted_endpoints,848
vru,exceptions,17
vru,hold_slack_ns,0.005018
vru,max_delays_ns,10.833
vru,period_ns,0.833
vru,power_mw,66.5307
vru,setup_slack_ns,0.014011
vru,synth_cells,46521
vru,timed_endpoints,69507
vru,wire_length_um,467371
vru-compact,bench_flood_frag_cycles,2.098
vru-compact,bench_flood_hammer_frag_cycles,2.546
vru-compact,bench_flood_hammer_wait_cycles,8
vru-compact,bench_flood_wait_cycles,8
vru-compact,bench_hammer_frag_cycles,2.126
vru-compact,bench_hammer_wait_cycles,8
vru-compact,bench_latency_cycles,6
vru-compact,bench_pause_stream_frag_cycles,2.538
vru-compact,bench_pause_stream_wait_cycles,8
vru-compact,bench_slot_cycles,1.999
vru-compact,bench_stale_hammer_frag_cycles,2.176
vru-compact,bench_stale_hammer_wait_cycles,10
vru-compact,bench_stale_tick_frag_cycles,3.188
vru-compact,bench_stale_tick_wait_cycles,1032
vru-compact,cell_area_um2,7218.08
vru-compact,core_area_um2,28334.2
vru-compact,die_area_um2,29123.1
vru-compact,excepted_endpoints,832
vru-compact,exceptions,17
vru-compact,hold_slack_ns,0.004301
vru-compact,max_delays_ns,10.833
vru-compact,period_ns,0.833
vru-compact,power_mw,66.4371
vru-compact,setup_slack_ns,0.01138
vru-compact,synth_cells,46375
vru-compact,timed_endpoints,69491
vru-compact,wire_length_um,477915
vru-walker_slot,bench_flood_frag_cycles,2.098
vru-walker_slot,bench_flood_hammer_frag_cycles,2.546
vru-walker_slot,bench_flood_hammer_wait_cycles,8
vru-walker_slot,bench_flood_wait_cycles,8
vru-walker_slot,bench_hammer_frag_cycles,2.126
vru-walker_slot,bench_hammer_wait_cycles,8
vru-walker_slot,bench_latency_cycles,6
vru-walker_slot,bench_pause_stream_frag_cycles,2.538
vru-walker_slot,bench_pause_stream_wait_cycles,8
vru-walker_slot,bench_slot_cycles,1.999
vru-walker_slot,bench_stale_hammer_frag_cycles,2.176
vru-walker_slot,bench_stale_hammer_wait_cycles,10
vru-walker_slot,bench_stale_tick_frag_cycles,3.188
vru-walker_slot,bench_stale_tick_wait_cycles,1032
vru-walker_slot,cell_area_um2,7209.9
vru-walker_slot,core_area_um2,35055.7
vru-walker_slot,die_area_um2,35932.6
vru-walker_slot,excepted_endpoints,832
vru-walker_slot,exceptions,17
vru-walker_slot,hold_slack_ns,0.002683
vru-walker_slot,max_delays_ns,10.833
vru-walker_slot,period_ns,0.833
vru-walker_slot,power_mw,66.3157
vru-walker_slot,setup_slack_ns,0.00792
vru-walker_slot,synth_cells,46310
vru-walker_slot,timed_endpoints,69491
vru-walker_slot,wire_length_um,463178
