name,figure,value
vpe,bench_cycles_per_symbol,1536
vpe,bench_latency_cycles,14
vpe,cell_area_um2,494577
vpe,core_area_um2,3.85959e+06
vpe,die_area_um2,3.91465e+06
vpe,excepted_endpoints,6758
vpe,exceptions,27
vpe,hold_slack_ns,-0.308416
vpe,max_delays_ns,11.111
vpe,period_ns,11.111
vpe,setup_slack_ns,-2.10216
vpe,synth_cells,51377
vpe,timed_endpoints,57941
vpe,wire_length_um,2.9741e+06
