name,figure,value
ds_fec,bench_bank_conflicts,0
ds_fec,bench_codeword_cycles,7595
ds_fec,bench_lone_latency_cycles,13263
ds_fec,bench_stall_cycles,0
ds_fec,cell_area_um2,19533.4
ds_fec,core_area_um2,73534.1
ds_fec,die_area_um2,75960.6
ds_fec,excepted_endpoints,1232
ds_fec,exceptions,14
ds_fec,hold_slack_ns,0.001926
ds_fec,max_delays_ns,12.6664
ds_fec,period_ns,0.8888
ds_fec,power_mw,150.838
ds_fec,setup_slack_ns,0.010601
ds_fec,synth_cells,98990
ds_fec,timed_endpoints,102444
ds_fec,wire_length_um,1.11646e+06
