name,figure,value
rockling_tcd,bench_client_gbps,400
rockling_tcd,cell_area_um2,5625.96
rockling_tcd,core_area_um2,149591
rockling_tcd,die_area_um2,151443
rockling_tcd,excepted_endpoints,3069
rockling_tcd,exceptions,29
rockling_tcd,hold_slack_ns,0.005701
rockling_tcd,max_delays_ns,6.241
rockling_tcd,period_ns,0.941
rockling_tcd,power_mw,119.747
rockling_tcd,setup_slack_ns,0.012403
rockling_tcd,synth_cells,26036
rockling_tcd,timed_endpoints,42186
rockling_tcd,wire_length_um,778363
tcd_port,bench_client_gbps,400
tcd_port,cell_area_um2,6255.72
tcd_port,core_area_um2,11463.4
tcd_port,die_area_um2,11943.9
tcd_port,excepted_endpoints,636
tcd_port,exceptions,24
tcd_port,hold_slack_ns,0.007816
tcd_port,max_delays_ns,3.08
tcd_port,period_ns,0.941
tcd_port,power_mw,2.85498
tcd_port,setup_slack_ns,0.027115
tcd_port,synth_cells,22802
tcd_port,timed_endpoints,48357
tcd_port,wire_length_um,224302
