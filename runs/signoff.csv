name,figure,value
dsg_tile,bench_sustained_rate_pct,85
dsg_tile,cell_area_um2,4020.01
dsg_tile,core_area_um2,9159.59
dsg_tile,die_area_um2,9371.35
dsg_tile,excepted_endpoints,278
dsg_tile,exceptions,6
dsg_tile,hold_slack_ns,0.007504
dsg_tile,max_delays_ns,0.8889
dsg_tile,period_ns,0.8889
dsg_tile,power_mw,34.02
dsg_tile,setup_slack_ns,0.032854
dsg_tile,synth_cells,20654
dsg_tile,timed_endpoints,22626
dsg_tile,wire_length_um,171453
