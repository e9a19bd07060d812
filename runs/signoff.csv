name,figure,value
dsg_tile,bench_rate_2to1_pct,88.2
dsg_tile,bench_rate_worst_direction_pct,54.1
dsg_tile,bench_sustained_rate_pct,81.3
dsg_tile,cell_area_um2,4141.61
dsg_tile,core_area_um2,9159.59
dsg_tile,die_area_um2,9371.35
dsg_tile,excepted_endpoints,11004
dsg_tile,exceptions,9
dsg_tile,hold_slack_ns,0.011053
dsg_tile,max_delays_ns,0.8
dsg_tile,period_ns,0.8
dsg_tile,power_mw,25.7398
dsg_tile,setup_slack_ns,0.03702
dsg_tile,synth_cells,21980
dsg_tile,timed_endpoints,17222
dsg_tile,wire_length_um,151242
dsg_top,bench_rate_2to1_pct,88.2
dsg_top,bench_rate_worst_direction_pct,54.1
dsg_top,bench_sustained_rate_pct,81.3
dsg_top,cell_area_um2,2406.44
dsg_top,core_area_um2,63458.6
dsg_top,die_area_um2,64551.6
dsg_top,excepted_endpoints,8246
dsg_top,exceptions,13
dsg_top,hold_slack_ns,0.012169
dsg_top,max_delays_ns,10.8
dsg_top,period_ns,0.8
dsg_top,power_mw,122.717
dsg_top,setup_slack_ns,0.020516
dsg_top,synth_cells,10109
dsg_top,timed_endpoints,14658
dsg_top,wire_length_um,186647
