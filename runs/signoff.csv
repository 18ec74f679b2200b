name,figure,value
uwt_port,bench_write_rate_permille,977
uwt_port,cell_area_um2,5241.41
uwt_port,core_area_um2,8966.7
uwt_port,die_area_um2,9406.43
uwt_port,excepted_endpoints,574
uwt_port,exceptions,13
uwt_port,hold_slack_ns,0.003124
uwt_port,max_delays_ns,1
uwt_port,period_ns,1
uwt_port,power_mw,8.06855
uwt_port,setup_slack_ns,0.002848
uwt_port,synth_cells,25106
uwt_port,timed_endpoints,32654
uwt_port,wire_length_um,176347
uwt_top,bench_write_rate_permille,977
uwt_top,cell_area_um2,11699.6
uwt_top,core_area_um2,184459
uwt_top,die_area_um2,186428
uwt_top,excepted_endpoints,104
uwt_top,exceptions,10
uwt_top,hold_slack_ns,-0.003734
uwt_top,max_delays_ns,1
uwt_top,period_ns,1
uwt_top,power_mw,233.554
uwt_top,setup_slack_ns,0.001682
uwt_top,synth_cells,61028
uwt_top,timed_endpoints,62924
uwt_top,wire_length_um,1.58053e+06
