name,figure,value
its,bench_hit_latency_cycles,4
its,bench_hit_throughput_pct,100
its,cell_area_um2,5628.49
its,core_area_um2,19782.1
its,die_area_um2,20914.3
its,excepted_endpoints,708
its,exceptions,15
its,hold_slack_ns,0.008014
its,max_delays_ns,10.909
its,period_ns,0.909
its,power_mw,45.3039
its,setup_slack_ns,0.065846
its,synth_cells,28457
its,timed_endpoints,30831
its,wire_length_um,248608
its_900,bench_hit_latency_cycles,4
its_900,bench_hit_throughput_pct,100
its_900,cell_area_um2,5628.49
its_900,core_area_um2,19782.1
its_900,die_area_um2,20914.3
its_900,excepted_endpoints,708
its_900,exceptions,15
its_900,hold_slack_ns,0.008014
its_900,max_delays_ns,11.111
its_900,period_ns,1.111
its_900,power_mw,37.3017
its_900,setup_slack_ns,0.267846
its_900,synth_cells,28457
its_900,timed_endpoints,30831
its_900,wire_length_um,248608
its_tall,bench_hit_latency_cycles,4
its_tall,bench_hit_throughput_pct,100
its_tall,cell_area_um2,5608.21
its_tall,core_area_um2,19651.5
its_tall,die_area_um2,20908
its_tall,die_aspect,1.50046
its_tall,excepted_endpoints,708
its_tall,exceptions,15
its_tall,hold_slack_ns,0.006932
its_tall,max_delays_ns,11.111
its_tall,period_ns,1.111
its_tall,power_mw,37.1097
its_tall,setup_slack_ns,0.184891
its_tall,synth_cells,28457
its_tall,timed_endpoints,30831
its_tall,wire_length_um,260645
