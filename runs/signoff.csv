name,figure,value
rockling_tcd,bench_client_gbps,400
rockling_tcd,cell_area_um2,6001.54
rockling_tcd,core_area_um2,149591
rockling_tcd,die_area_um2,151443
rockling_tcd,excepted_endpoints,3077
rockling_tcd,exceptions,29
rockling_tcd,hold_slack_ns,0.006338
rockling_tcd,max_delays_ns,6.241
rockling_tcd,period_ns,0.941
rockling_tcd,power_mw,102.078
rockling_tcd,setup_slack_ns,0.009051
rockling_tcd,synth_cells,28392
rockling_tcd,timed_endpoints,44014
rockling_tcd,wire_length_um,846122
rockling_tcd_eco1,bench_client_gbps,400
rockling_tcd_eco1,cell_area_um2,5550.72
rockling_tcd_eco1,core_area_um2,149591
rockling_tcd_eco1,die_area_um2,151443
rockling_tcd_eco1,excepted_endpoints,3069
rockling_tcd_eco1,exceptions,29
rockling_tcd_eco1,hold_slack_ns,0.004935
rockling_tcd_eco1,max_delays_ns,6.241
rockling_tcd_eco1,period_ns,0.941
rockling_tcd_eco1,power_mw,99.4559
rockling_tcd_eco1,setup_slack_ns,0.014215
rockling_tcd_eco1,synth_cells,26027
rockling_tcd_eco1,timed_endpoints,42222
rockling_tcd_eco1,wire_length_um,773072
tcd_port,bench_client_gbps,400
tcd_port,cell_area_um2,6207.36
tcd_port,core_area_um2,11463.4
tcd_port,die_area_um2,11943.9
tcd_port,excepted_endpoints,636
tcd_port,exceptions,24
tcd_port,hold_slack_ns,0.005177
tcd_port,max_delays_ns,3.08
tcd_port,period_ns,0.941
tcd_port,power_mw,2.54626
tcd_port,setup_slack_ns,0.024608
tcd_port,synth_cells,22839
tcd_port,timed_endpoints,48357
tcd_port,wire_length_um,245486
tcd_port_eco1,bench_client_gbps,400
tcd_port_eco1,cell_area_um2,6161.03
tcd_port_eco1,core_area_um2,11463.4
tcd_port_eco1,die_area_um2,11943.9
tcd_port_eco1,excepted_endpoints,636
tcd_port_eco1,exceptions,24
tcd_port_eco1,hold_slack_ns,0.00746
tcd_port_eco1,max_delays_ns,3.08
tcd_port_eco1,period_ns,0.941
tcd_port_eco1,power_mw,2.51522
tcd_port_eco1,setup_slack_ns,0.028806
tcd_port_eco1,synth_cells,22839
tcd_port_eco1,timed_endpoints,48357
tcd_port_eco1,wire_length_um,223615
