name,figure,value
pos_port,bench_nb_latency_cycles,3
pos_port,bench_port_gbps,9.9516
pos_port,bench_tx_latency_cycles,9
pos_port,cell_area_um2,825746
pos_port,core_area_um2,2.03081e+06
pos_port,die_area_um2,2.0753e+06
pos_port,excepted_endpoints,0
pos_port,exceptions,2
pos_port,hold_slack_ns,0.069043
pos_port,period_ns,7.2337
pos_port,power_mw,61.7982
pos_port,setup_slack_ns,0.187797
pos_port,synth_cells,39841
pos_port,timed_endpoints,24926
pos_port,wire_length_um,2.67143e+06
pos_top,bench_nb_latency_cycles,3
pos_top,bench_port_gbps,9.9516
pos_top,bench_tx_latency_cycles,9
pos_top,cell_area_um2,404738
pos_top,core_area_um2,1.04557e+07
pos_top,die_area_um2,1.06471e+07
pos_top,excepted_endpoints,384
pos_top,exceptions,15
pos_top,hold_slack_ns,0.071571
pos_top,max_delays_ns,7.2337
pos_top,period_ns,7.2337
pos_top,power_mw,293.506
pos_top,setup_slack_ns,0.231363
pos_top,synth_cells,11895
pos_top,timed_endpoints,15338
pos_top,wire_length_um,3.97764e+06
