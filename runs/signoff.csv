name,figure,value
vpe,bench_cycles_per_symbol,1536
vpe,bench_latency_cycles,14
vpe,cell_area_um2,491534
vpe,core_area_um2,3.85996e+06
vpe,die_area_um2,3.91756e+06
vpe,excepted_endpoints,6822
vpe,exceptions,35
vpe,hold_slack_ns,-0.297566
vpe,max_delays_ns,11.111
vpe,period_ns,11.111
vpe,power_mw,134.744
vpe,setup_slack_ns,-2.95315
vpe,synth_cells,51384
vpe,timed_endpoints,57874
vpe,wire_length_um,3.03699e+06
