name,figure,value
nvme_qex,bench_cycles,30008
nvme_qex,bench_rd_bytes_per_cycle,16
nvme_qex,bench_release_max_cycles,9
nvme_qex,bench_sq_cmds_per_cycle,1
nvme_qex,bench_steady_end_ns,22530.5
nvme_qex,bench_steady_start_ns,3820
nvme_qex,bench_wd_bytes_per_cycle,16
nvme_qex,cell_area_um2,9652.88
nvme_qex,core_area_um2,27119.2
nvme_qex,die_area_um2,27119.2
nvme_qex,excepted_endpoints,24
nvme_qex,exceptions,4
nvme_qex,hold_slack_ns,0.007055
nvme_qex,max_delays_ns,1.142
nvme_qex,period_ns,1.14286
nvme_qex,power_mw,25.9596
nvme_qex,setup_slack_ns,0.176822
nvme_qex,synth_cells,47943
nvme_qex,timed_endpoints,59500
nvme_qex,wire_length_um,407626
nvme_qex_1g,bench_cycles,30008
nvme_qex_1g,bench_rd_bytes_per_cycle,16
nvme_qex_1g,bench_release_max_cycles,9
nvme_qex_1g,bench_sq_cmds_per_cycle,1
nvme_qex_1g,bench_steady_end_ns,19729
nvme_qex_1g,bench_steady_start_ns,3345
nvme_qex_1g,bench_wd_bytes_per_cycle,16
nvme_qex_1g,cell_area_um2,9708.03
nvme_qex_1g,core_area_um2,27119.2
nvme_qex_1g,die_area_um2,27119.2
nvme_qex_1g,excepted_endpoints,24
nvme_qex_1g,exceptions,4
nvme_qex_1g,hold_slack_ns,0.007043
nvme_qex_1g,max_delays_ns,1
nvme_qex_1g,period_ns,1
nvme_qex_1g,power_mw,27.9754
nvme_qex_1g,setup_slack_ns,0.139032
nvme_qex_1g,synth_cells,47861
nvme_qex_1g,timed_endpoints,59500
nvme_qex_1g,wire_length_um,415070
nvme_qex_1g_eco2,bench_cycles,30008
nvme_qex_1g_eco2,bench_rd_bytes_per_cycle,16
nvme_qex_1g_eco2,bench_release_max_cycles,9
nvme_qex_1g_eco2,bench_sq_cmds_per_cycle,1
nvme_qex_1g_eco2,bench_steady_end_ns,19729
nvme_qex_1g_eco2,bench_steady_start_ns,3345
nvme_qex_1g_eco2,bench_wd_bytes_per_cycle,16
nvme_qex_1g_eco2,cell_area_um2,9734.34
nvme_qex_1g_eco2,core_area_um2,27119.2
nvme_qex_1g_eco2,die_area_um2,27119.2
nvme_qex_1g_eco2,excepted_endpoints,24
nvme_qex_1g_eco2,exceptions,4
nvme_qex_1g_eco2,hold_slack_ns,0.007043
nvme_qex_1g_eco2,max_delays_ns,1
nvme_qex_1g_eco2,period_ns,1
nvme_qex_1g_eco2,power_mw,27.9905
nvme_qex_1g_eco2,setup_slack_ns,0.136474
nvme_qex_1g_eco2,synth_cells,48165
nvme_qex_1g_eco2,timed_endpoints,59524
nvme_qex_1g_eco2,wire_length_um,419741
nvme_qex_eco1,bench_cycles,30008
nvme_qex_eco1,bench_rd_bytes_per_cycle,16
nvme_qex_eco1,bench_release_max_cycles,9
nvme_qex_eco1,bench_sq_cmds_per_cycle,1
nvme_qex_eco1,bench_steady_end_ns,22530.5
nvme_qex_eco1,bench_steady_start_ns,3820
nvme_qex_eco1,bench_wd_bytes_per_cycle,16
nvme_qex_eco1,cell_area_um2,9616.06
nvme_qex_eco1,core_area_um2,27119.2
nvme_qex_eco1,die_area_um2,27119.2
nvme_qex_eco1,excepted_endpoints,24
nvme_qex_eco1,exceptions,4
nvme_qex_eco1,hold_slack_ns,0.006981
nvme_qex_eco1,max_delays_ns,1.142
nvme_qex_eco1,period_ns,1.14286
nvme_qex_eco1,power_mw,48.4533
nvme_qex_eco1,setup_slack_ns,0.145343
nvme_qex_eco1,synth_cells,47812
nvme_qex_eco1,timed_endpoints,59482
nvme_qex_eco1,wire_length_um,411699
nvme_qex_eco2,bench_cycles,30008
nvme_qex_eco2,bench_rd_bytes_per_cycle,16
nvme_qex_eco2,bench_release_max_cycles,9
nvme_qex_eco2,bench_sq_cmds_per_cycle,1
nvme_qex_eco2,bench_steady_end_ns,22530.5
nvme_qex_eco2,bench_steady_start_ns,3820
nvme_qex_eco2,bench_wd_bytes_per_cycle,16
nvme_qex_eco2,cell_area_um2,9676.86
nvme_qex_eco2,core_area_um2,27119.2
nvme_qex_eco2,die_area_um2,27119.2
nvme_qex_eco2,excepted_endpoints,24
nvme_qex_eco2,exceptions,4
nvme_qex_eco2,hold_slack_ns,0.007055
nvme_qex_eco2,max_delays_ns,1.142
nvme_qex_eco2,period_ns,1.14286
nvme_qex_eco2,power_mw,25.9711
nvme_qex_eco2,setup_slack_ns,0.176573
nvme_qex_eco2,synth_cells,48383
nvme_qex_eco2,timed_endpoints,59524
nvme_qex_eco2,wire_length_um,411076
