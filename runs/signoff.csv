name,figure,value
gpf_bank,bench_host_line_cycles,2
gpf_bank,bench_idle_end_ns,3117
gpf_bank,bench_idle_start_ns,2816
gpf_bank,bench_mbist_cycles,2625
gpf_bank,bench_power_end_ns,778
gpf_bank,bench_power_start_ns,507.5
gpf_bank,bench_release_after_close_cycles,0
gpf_bank,bench_release_cycles,6
gpf_bank,bench_release_epochs,12
gpf_bank,bench_release_unmeasured_epochs,4
gpf_bank,bench_workload_drain_lines_per_cycle,0.5
gpf_bank,bench_workload_host_lines_per_cycle,0.5
gpf_bank,cell_area_um2,5273.78
gpf_bank,core_area_um2,14698.8
gpf_bank,die_area_um2,15075.4
gpf_bank,excepted_endpoints,0
gpf_bank,exceptions,4
gpf_bank,hold_slack_ns,0.013368
gpf_bank,period_ns,1.176
gpf_bank,power_mw,35.601
gpf_bank,setup_slack_ns,0.100036
gpf_bank,synth_cells,26600
gpf_bank,timed_endpoints,46794
gpf_bank,wire_length_um,285150
gpf_top,bench_host_line_cycles,2
gpf_top,bench_idle_end_ns,3117
gpf_top,bench_idle_start_ns,2816
gpf_top,bench_mbist_cycles,2625
gpf_top,bench_power_end_ns,778
gpf_top,bench_power_start_ns,507.5
gpf_top,bench_release_after_close_cycles,0
gpf_top,bench_release_cycles,6
gpf_top,bench_release_epochs,12
gpf_top,bench_release_unmeasured_epochs,4
gpf_top,bench_workload_drain_lines_per_cycle,0.5
gpf_top,bench_workload_host_lines_per_cycle,0.5
gpf_top,cell_area_um2,10487.2
gpf_top,core_area_um2,28637.5
gpf_top,die_area_um2,92935.8
gpf_top,excepted_endpoints,1748
gpf_top,exceptions,22
gpf_top,hold_slack_ns,0.006148
gpf_top,max_delays_ns,51.176
gpf_top,period_ns,1.176
gpf_top,power_mw,181.046
gpf_top,setup_slack_ns,0.072367
gpf_top,synth_cells,40780
gpf_top,timed_endpoints,107607
gpf_top,wire_length_um,898099
gpf_top_eco,bench_drain_overrun_cycle,37
gpf_top_eco,bench_host_line_cycles,2
gpf_top_eco,bench_idle_end_ns,3297
gpf_top_eco,bench_idle_start_ns,2995.9
gpf_top_eco,bench_mbist_cycles,2625
gpf_top_eco,bench_power_end_ns,778
gpf_top_eco,bench_power_start_ns,507.5
gpf_top_eco,bench_release_after_close_cycles,0
gpf_top_eco,bench_release_cycles,6
gpf_top_eco,bench_release_epochs,12
gpf_top_eco,bench_release_unmeasured_epochs,4
gpf_top_eco,bench_workload_drain_lines_per_cycle,0.5
gpf_top_eco,bench_workload_host_lines_per_cycle,0.5
gpf_top_eco,cell_area_um2,10673.6
gpf_top_eco,core_area_um2,28637.5
gpf_top_eco,die_area_um2,92935.8
gpf_top_eco,excepted_endpoints,1844
gpf_top_eco,exceptions,22
gpf_top_eco,hold_slack_ns,0.005341
gpf_top_eco,max_delays_ns,51.176
gpf_top_eco,period_ns,1.176
gpf_top_eco,power_mw,181.189
gpf_top_eco,setup_slack_ns,0.073563
gpf_top_eco,synth_cells,41716
gpf_top_eco,timed_endpoints,108582
gpf_top_eco,wire_length_um,925591
gpf_top_host,bench_drain_overrun_cycle,37
gpf_top_host,bench_host_line_cycles,2
gpf_top_host,bench_idle_end_ns,3297
gpf_top_host,bench_idle_start_ns,2995.9
gpf_top_host,bench_mbist_cycles,2625
gpf_top_host,bench_power_end_ns,778
gpf_top_host,bench_power_start_ns,507.5
gpf_top_host,bench_release_after_close_cycles,0
gpf_top_host,bench_release_cycles,6
gpf_top_host,bench_release_epochs,12
gpf_top_host,bench_release_unmeasured_epochs,4
gpf_top_host,bench_workload_drain_lines_per_cycle,0.5
gpf_top_host,bench_workload_host_lines_per_cycle,0.5
gpf_top_host,cell_area_um2,10774.3
gpf_top_host,core_area_um2,28637.5
gpf_top_host,die_area_um2,92935.8
gpf_top_host,excepted_endpoints,1844
gpf_top_host,exceptions,22
gpf_top_host,hold_slack_ns,0.0059
gpf_top_host,max_delays_ns,51.176
gpf_top_host,period_ns,1.176
gpf_top_host,power_mw,181.321
gpf_top_host,setup_slack_ns,0.070507
gpf_top_host,synth_cells,42413
gpf_top_host,timed_endpoints,108606
gpf_top_host,wire_length_um,940104
