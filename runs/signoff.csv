name,figure,value
vpe,bench_cycles_per_symbol,1536
vpe,bench_latency_cycles,14
vpe,cell_area_um2,535132
vpe,core_area_um2,3.86007e+06
vpe,die_area_um2,3.9626e+06
vpe,excepted_endpoints,26830
vpe,exceptions,37
vpe,hold_slack_ns,0.027717
vpe,max_delays_ns,11.111
vpe,period_ns,11.111
vpe,power_mw,139.222
vpe,setup_slack_ns,-0.932731
vpe,synth_cells,51829
vpe,timed_endpoints,80045
vpe,wire_length_um,3.17534e+06
