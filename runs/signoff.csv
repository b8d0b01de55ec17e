name,figure,value
arequipa_agc,bench_cycles,162726
arequipa_agc,bench_throughput_msps,95.52
arequipa_agc,cell_area_um2,11189.9
arequipa_agc,core_area_um2,76445.6
arequipa_agc,die_area_um2,78052.7
arequipa_agc,excepted_endpoints,364
arequipa_agc,exceptions,16
arequipa_agc,hold_slack_ns,0.005268
arequipa_agc,max_delays_ns,0.941
arequipa_agc,period_ns,0.941
arequipa_agc,power_mw,119.43
arequipa_agc,setup_slack_ns,0.008011
arequipa_agc,synth_cells,71059
arequipa_agc,timed_endpoints,48957
arequipa_agc,wire_length_um,579276
arequipa_agc-b,bench_cycles,162726
arequipa_agc-b,bench_throughput_msps,95.52
arequipa_agc-b,cell_area_um2,11202
arequipa_agc-b,core_area_um2,76445.6
arequipa_agc-b,die_area_um2,78052.7
arequipa_agc-b,excepted_endpoints,364
arequipa_agc-b,exceptions,16
arequipa_agc-b,hold_slack_ns,0.005194
arequipa_agc-b,max_delays_ns,0.941
arequipa_agc-b,period_ns,0.941
arequipa_agc-b,power_mw,119.434
arequipa_agc-b,setup_slack_ns,0.008155
arequipa_agc-b,synth_cells,71154
arequipa_agc-b,timed_endpoints,48965
arequipa_agc-b,wire_length_um,580808
arequipa_agc-c,bench_cycles,162726
arequipa_agc-c,bench_throughput_msps,95.52
arequipa_agc-c,cell_area_um2,11213.3
arequipa_agc-c,core_area_um2,76445.6
arequipa_agc-c,die_area_um2,78052.7
arequipa_agc-c,excepted_endpoints,364
arequipa_agc-c,exceptions,16
arequipa_agc-c,hold_slack_ns,0.00544
arequipa_agc-c,max_delays_ns,0.941
arequipa_agc-c,period_ns,0.941
arequipa_agc-c,power_mw,119.444
arequipa_agc-c,setup_slack_ns,0.008029
arequipa_agc-c,synth_cells,70851
arequipa_agc-c,timed_endpoints,48985
arequipa_agc-c,wire_length_um,582263
