name,figure,value
vpe,bench_cycles_per_symbol,1536
vpe,bench_latency_cycles,14
vpe,cell_area_um2,536466
vpe,core_area_um2,3.86007e+06
vpe,die_area_um2,3.9626e+06
vpe,excepted_endpoints,26930
vpe,exceptions,37
vpe,hold_slack_ns,0.027634
vpe,max_delays_ns,11.111
vpe,period_ns,11.111
vpe,power_mw,139.736
vpe,setup_slack_ns,-0.956469
vpe,synth_cells,51829
vpe,timed_endpoints,80115
vpe,wire_length_um,3.25361e+06
