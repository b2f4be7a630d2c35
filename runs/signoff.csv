name,figure,value
lompoc_kc,bench_latency_cycles,6
lompoc_kc,bench_reads_per_clock,8
lompoc_kc,cell_area_um2,10107.6
lompoc_kc,core_area_um2,29314.9
lompoc_kc,die_area_um2,30104.3
lompoc_kc,excepted_endpoints,1264
lompoc_kc,exceptions,14
lompoc_kc,hold_slack_ns,0.002811
lompoc_kc,max_delays_ns,12.25
lompoc_kc,period_ns,1
lompoc_kc,power_mw,70.1248
lompoc_kc,setup_slack_ns,0.001103
lompoc_kc,synth_cells,56752
lompoc_kc,timed_endpoints,46376
lompoc_kc,wire_length_um,804954
