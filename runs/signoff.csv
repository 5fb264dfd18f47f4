name,figure,value
biskra_cpe,bench_key_latency_cycles,8
biskra_cpe,bench_uniform_rows_per_cycle,6.006
biskra_cpe,bench_virus_bank_read_pct,100
biskra_cpe,bench_virus_bank_write_pct,97.66
biskra_cpe,bench_virus_lane_busy_pct,97.66
biskra_cpe,bench_virus_window_cycles,2050
biskra_cpe,bench_virus_window_end_ns,4054.32
biskra_cpe,bench_virus_window_start_ns,2272.87
biskra_cpe,cell_area_um2,11680.5
biskra_cpe,core_area_um2,28290.2
biskra_cpe,die_area_um2,29262.6
biskra_cpe,excepted_endpoints,9838
biskra_cpe,exceptions,10
biskra_cpe,hold_slack_ns,0.007738
biskra_cpe,max_delays_ns,2.869
biskra_cpe,period_ns,0.869
biskra_cpe,power_mw,74.4577
biskra_cpe,setup_slack_ns,0.010995
biskra_cpe,synth_cells,73832
biskra_cpe,timed_endpoints,51106
biskra_cpe,virus_window_rows,16016.2
biskra_cpe,wire_length_um,640361
biskra_cpe_dense,bench_key_latency_cycles,8
biskra_cpe_dense,bench_uniform_rows_per_cycle,6.006
biskra_cpe_dense,bench_virus_bank_read_pct,100
biskra_cpe_dense,bench_virus_bank_write_pct,97.66
biskra_cpe_dense,bench_virus_lane_busy_pct,97.66
biskra_cpe_dense,bench_virus_window_cycles,2050
biskra_cpe_dense,bench_virus_window_end_ns,4054.32
biskra_cpe_dense,bench_virus_window_start_ns,2272.87
biskra_cpe_dense,cell_area_um2,11682.7
biskra_cpe_dense,core_area_um2,23619.6
biskra_cpe_dense,die_area_um2,24509
biskra_cpe_dense,die_aspect,2
biskra_cpe_dense,excepted_endpoints,9838
biskra_cpe_dense,exceptions,10
biskra_cpe_dense,hold_slack_ns,0.010321
biskra_cpe_dense,max_delays_ns,2.869
biskra_cpe_dense,period_ns,0.869
biskra_cpe_dense,power_mw,74.1358
biskra_cpe_dense,setup_slack_ns,0.014916
biskra_cpe_dense,synth_cells,73832
biskra_cpe_dense,timed_endpoints,51106
biskra_cpe_dense,virus_window_rows,16016.2
biskra_cpe_dense,wire_length_um,646291
biskra_cpe_eco1,bench_key_latency_cycles,8
biskra_cpe_eco1,bench_uniform_rows_per_cycle,6.006
biskra_cpe_eco1,bench_virus_bank_read_pct,100
biskra_cpe_eco1,bench_virus_bank_write_pct,97.62
biskra_cpe_eco1,bench_virus_lane_busy_pct,97.61
biskra_cpe_eco1,bench_virus_window_cycles,2051
biskra_cpe_eco1,bench_virus_window_end_ns,9012.72
biskra_cpe_eco1,bench_virus_window_start_ns,7078.63
biskra_cpe_eco1,cell_area_um2,12137.2
biskra_cpe_eco1,core_area_um2,28290.2
biskra_cpe_eco1,die_area_um2,29262.6
biskra_cpe_eco1,excepted_endpoints,9698
biskra_cpe_eco1,exceptions,10
biskra_cpe_eco1,hold_slack_ns,0.007821
biskra_cpe_eco1,max_delays_ns,2.943
biskra_cpe_eco1,period_ns,0.943
biskra_cpe_eco1,power_mw,74.7602
biskra_cpe_eco1,setup_slack_ns,0.033178
biskra_cpe_eco1,synth_cells,72963
biskra_cpe_eco1,timed_endpoints,50972
biskra_cpe_eco1,wire_length_um,628136
biskra_cpe_sq,bench_key_latency_cycles,8
biskra_cpe_sq,bench_uniform_rows_per_cycle,6.006
biskra_cpe_sq,bench_virus_bank_read_pct,100
biskra_cpe_sq,bench_virus_bank_write_pct,97.66
biskra_cpe_sq,bench_virus_lane_busy_pct,97.66
biskra_cpe_sq,bench_virus_window_cycles,2050
biskra_cpe_sq,bench_virus_window_end_ns,4054.32
biskra_cpe_sq,bench_virus_window_start_ns,2272.87
biskra_cpe_sq,cell_area_um2,11724.6
biskra_cpe_sq,core_area_um2,28385.5
biskra_cpe_sq,die_area_um2,29302.6
biskra_cpe_sq,die_aspect,1
biskra_cpe_sq,excepted_endpoints,9838
biskra_cpe_sq,exceptions,10
biskra_cpe_sq,hold_slack_ns,0.009637
biskra_cpe_sq,max_delays_ns,2.869
biskra_cpe_sq,period_ns,0.869
biskra_cpe_sq,power_mw,74.3778
biskra_cpe_sq,setup_slack_ns,0.010755
biskra_cpe_sq,synth_cells,73832
biskra_cpe_sq,timed_endpoints,51106
biskra_cpe_sq,virus_window_rows,16016.2
biskra_cpe_sq,wire_length_um,629144
