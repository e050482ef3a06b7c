name,figure,value
vru,bench_latency_cycles,6
vru,bench_slot_cycles,1.999
vru,cell_area_um2,7178.05
vru,core_area_um2,35055.7
vru,die_area_um2,35932.6
vru,excepted_endpoints,832
vru,exceptions,17
vru,hold_slack_ns,0.002683
vru,max_delays_ns,10.833
vru,period_ns,0.833
vru,power_mw,66.1968
vru,setup_slack_ns,0.011687
vru,synth_cells,46063
vru,timed_endpoints,69302
vru,wire_length_um,461401
