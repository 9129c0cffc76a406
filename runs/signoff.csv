name,figure,value
vpe,bench_cycles_per_symbol,1536
vpe,bench_latency_cycles,14
vpe,cell_area_um2,535678
vpe,core_area_um2,3.86113e+06
vpe,die_area_um2,3.96367e+06
vpe,excepted_endpoints,7418
vpe,exceptions,35
vpe,hold_slack_ns,-0.013718
vpe,max_delays_ns,11.111
vpe,period_ns,11.111
vpe,power_mw,140.014
vpe,setup_slack_ns,-3.05603
vpe,synth_cells,51873
vpe,timed_endpoints,61074
vpe,wire_length_um,3.1689e+06
