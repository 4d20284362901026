name,figure,value
mahaleb_ccd,bench_read_latency_cycles,1
mahaleb_ccd,bench_tile_cycles,1064
mahaleb_ccd,bench_window_latency_cycles,21
mahaleb_ccd,cell_area_um2,14535.5
mahaleb_ccd,core_area_um2,50078
mahaleb_ccd,die_area_um2,51057.9
mahaleb_ccd,excepted_endpoints,1542
mahaleb_ccd,exceptions,15
mahaleb_ccd,hold_slack_ns,0.006366
mahaleb_ccd,max_delays_ns,15.709
mahaleb_ccd,period_ns,0.709
mahaleb_ccd,power_mw,237.259
mahaleb_ccd,setup_slack_ns,0.008264
mahaleb_ccd,synth_cells,82842
mahaleb_ccd,timed_endpoints,65492
mahaleb_ccd,wire_length_um,676784
mahaleb_ccd-eco,bench_read_latency_cycles,1
mahaleb_ccd-eco,bench_tile_cycles,1064
mahaleb_ccd-eco,bench_window_latency_cycles,21
mahaleb_ccd-eco,cell_area_um2,14491.1
mahaleb_ccd-eco,core_area_um2,50078
mahaleb_ccd-eco,die_area_um2,51057.9
mahaleb_ccd-eco,excepted_endpoints,1602
mahaleb_ccd-eco,exceptions,19
mahaleb_ccd-eco,hold_slack_ns,0.00809
mahaleb_ccd-eco,max_delays_ns,17.836
mahaleb_ccd-eco,multicycles,5
mahaleb_ccd-eco,period_ns,0.709
mahaleb_ccd-eco,power_mw,237
mahaleb_ccd-eco,setup_slack_ns,0.010358
mahaleb_ccd-eco,synth_cells,82008
mahaleb_ccd-eco,timed_endpoints,64906
mahaleb_ccd-eco,wire_length_um,688551
mahaleb_ccd-eco1,bench_read_latency_cycles,1
mahaleb_ccd-eco1,bench_tile_cycles,1064
mahaleb_ccd-eco1,bench_window_latency_cycles,21
mahaleb_ccd-eco1,cell_area_um2,13972.9
mahaleb_ccd-eco1,core_area_um2,50078
mahaleb_ccd-eco1,die_area_um2,51057.9
mahaleb_ccd-eco1,excepted_endpoints,1456
mahaleb_ccd-eco1,exceptions,15
mahaleb_ccd-eco1,hold_slack_ns,0.006423
mahaleb_ccd-eco1,max_delays_ns,15.709
mahaleb_ccd-eco1,period_ns,0.709
mahaleb_ccd-eco1,power_mw,352.2
mahaleb_ccd-eco1,setup_slack_ns,0.0071
mahaleb_ccd-eco1,synth_cells,82342
mahaleb_ccd-eco1,timed_endpoints,64540
mahaleb_ccd-eco1,wire_length_um,641801
