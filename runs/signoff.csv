name,figure,value
uwt_port,cell_area_um2,5274.33
uwt_port,core_area_um2,8966.7
uwt_port,die_area_um2,9406.43
uwt_port,excepted_endpoints,572
uwt_port,exceptions,13
uwt_port,hold_slack_ns,-0.004932
uwt_port,max_delays_ns,1
uwt_port,period_ns,1
uwt_port,setup_slack_ns,-0.009331
uwt_port,synth_cells,25004
uwt_port,timed_endpoints,32615
uwt_port,wire_length_um,176474
