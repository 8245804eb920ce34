name,figure,value
its,bench_hit_latency_cycles,4
its,bench_hit_throughput_pct,100
its,cell_area_um2,5578.79
its,core_area_um2,19782.1
its,die_area_um2,20914.3
its,excepted_endpoints,708
its,exceptions,15
its,hold_slack_ns,0.006041
its,max_delays_ns,11.111
its,period_ns,1.111
its,power_mw,37.0692
its,setup_slack_ns,0.169527
its,synth_cells,29060
its,timed_endpoints,30843
its,wire_length_um,254554
its_eco1,bench_hit_latency_cycles,4
its_eco1,bench_hit_throughput_pct,100
its_eco1,cell_area_um2,5578.79
its_eco1,core_area_um2,19782.1
its_eco1,die_area_um2,20914.3
its_eco1,excepted_endpoints,708
its_eco1,exceptions,15
its_eco1,hold_slack_ns,0.006041
its_eco1,max_delays_ns,11.111
its_eco1,period_ns,1.111
its_eco1,power_mw,37.0693
its_eco1,setup_slack_ns,0.171941
its_eco1,synth_cells,28827
its_eco1,timed_endpoints,30843
its_eco1,wire_length_um,254662
