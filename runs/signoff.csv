name,figure,value
nbldpc,bench_bist_cycles,7684
nbldpc,bench_frame_cycles,52819
nbldpc,bench_iteration_cycles,6600
nbldpc,cell_area_um2,18897.4
nbldpc,core_area_um2,68900.4
nbldpc,die_area_um2,71164.7
nbldpc,excepted_endpoints,136
nbldpc,exceptions,8
nbldpc,hold_slack_ns,0.010767
nbldpc,max_delays_ns,1.5
nbldpc,period_ns,1
nbldpc,power_mw,178.853
nbldpc,setup_slack_ns,0.025333
nbldpc,synth_cells,114294
nbldpc,timed_endpoints,142153
nbldpc,wire_length_um,1.2853e+06
