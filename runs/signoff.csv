name,figure,value
carvel_xbar,bench_cycles,5596
carvel_xbar,bench_flits_per_port_cycle,1
carvel_xbar,bench_head_latency_cycles,6
carvel_xbar,bench_workload_all_vcs_end_ns,15047.9
carvel_xbar,bench_workload_all_vcs_start_ns,9839.9
carvel_xbar,bench_workload_one_vc_end_ns,24174.9
carvel_xbar,bench_workload_one_vc_start_ns,18966.9
carvel_xbar,cell_area_um2,3.23975e+06
carvel_xbar,core_area_um2,6.2543e+06
carvel_xbar,die_area_um2,6.29247e+06
carvel_xbar,excepted_endpoints,54116
carvel_xbar,exceptions,5
carvel_xbar,hold_slack_ns,0.073978
carvel_xbar,max_delays_ns,23
carvel_xbar,period_ns,6.51
carvel_xbar,power_mw,259.657
carvel_xbar,setup_slack_ns,0.303323
carvel_xbar,synth_cells,118142
carvel_xbar,timed_endpoints,198712
carvel_xbar,wire_length_um,1.24715e+07
carvel_xbar-eco160,bench_cycles,5596
carvel_xbar-eco160,bench_flits_per_port_cycle,1
carvel_xbar-eco160,bench_head_latency_cycles,6
carvel_xbar-eco160,bench_workload_all_vcs_end_ns,15047.9
carvel_xbar-eco160,bench_workload_all_vcs_start_ns,9839.9
carvel_xbar-eco160,bench_workload_one_vc_end_ns,24174.9
carvel_xbar-eco160,bench_workload_one_vc_start_ns,18966.9
carvel_xbar-eco160,cell_area_um2,3.23975e+06
carvel_xbar-eco160,core_area_um2,6.2543e+06
carvel_xbar-eco160,die_area_um2,6.29247e+06
carvel_xbar-eco160,excepted_endpoints,54116
carvel_xbar-eco160,exceptions,5
carvel_xbar-eco160,hold_slack_ns,0.073978
carvel_xbar-eco160,max_delays_ns,23
carvel_xbar-eco160,period_ns,6.25
carvel_xbar-eco160,power_mw,270.456
carvel_xbar-eco160,setup_slack_ns,0.043323
carvel_xbar-eco160,synth_cells,118142
carvel_xbar-eco160,timed_endpoints,198712
carvel_xbar-eco160,wire_length_um,1.24715e+07
