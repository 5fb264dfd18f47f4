name,figure,value
biskra_cpe,bench_key_latency_cycles,8
biskra_cpe,bench_uniform_rows_per_cycle,6.006
biskra_cpe,cell_area_um2,11985.4
biskra_cpe,core_area_um2,28290.2
biskra_cpe,die_area_um2,29262.6
biskra_cpe,excepted_endpoints,9688
biskra_cpe,exceptions,10
biskra_cpe,hold_slack_ns,0.005725
biskra_cpe,max_delays_ns,2.943
biskra_cpe,period_ns,0.943
biskra_cpe,power_mw,69.4478
biskra_cpe,setup_slack_ns,0.047983
biskra_cpe,synth_cells,72935
biskra_cpe,timed_endpoints,50962
biskra_cpe,wire_length_um,626592
