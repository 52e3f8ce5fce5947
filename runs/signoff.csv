name,figure,value
ds_fec,bench_bank_conflicts,0
ds_fec,bench_codeword_cycles,6087
ds_fec,bench_lone_latency_cycles,11694
ds_fec,bench_stall_cycles,0
ds_fec,cell_area_um2,22014.1
ds_fec,core_area_um2,81726.6
ds_fec,die_area_um2,84283.8
ds_fec,excepted_endpoints,1224
ds_fec,exceptions,14
ds_fec,hold_slack_ns,-0.102303
ds_fec,max_delays_ns,12.6664
ds_fec,period_ns,0.8888
ds_fec,setup_slack_ns,-0.144184
ds_fec,synth_cells,103308
ds_fec,timed_endpoints,116498
ds_fec,wire_length_um,1.29383e+06
