name,figure,value
tcd_port,bench_client_gbps,400
tcd_port,cell_area_um2,6293.95
tcd_port,core_area_um2,11463.4
tcd_port,die_area_um2,11943.9
tcd_port,excepted_endpoints,636
tcd_port,exceptions,24
tcd_port,hold_slack_ns,0.008422
tcd_port,max_delays_ns,3.08
tcd_port,period_ns,0.941
tcd_port,power_mw,2.88212
tcd_port,setup_slack_ns,0.014552
tcd_port,synth_cells,22802
tcd_port,timed_endpoints,48357
tcd_port,wire_length_um,225238
