name,figure,value
ray_engine,bench_bisection_cycles,6
ray_engine,bench_hit_extra_cycles,48
ray_engine,bench_refine_wait_cycles,91
ray_engine,bench_samples_per_cycle,3.568
ray_engine,bench_streaming_samples_per_cycle,0.622
ray_engine,cell_area_um2,840748
ray_engine,core_area_um2,1.85082e+06
ray_engine,die_area_um2,1.88625e+06
ray_engine,excepted_endpoints,6
ray_engine,exceptions,6
ray_engine,hold_slack_ns,0.041155
ray_engine,max_delays_ns,8.547
ray_engine,period_ns,8.547
ray_engine,power_mw,61.4604
ray_engine,setup_slack_ns,0.033374
ray_engine,synth_cells,44794
ray_engine,timed_endpoints,41677
ray_engine,wire_length_um,3.32018e+06
renderer,bench_bisection_cycles,6
renderer,bench_hit_extra_cycles,48
renderer,bench_refine_wait_cycles,91
renderer,bench_samples_per_cycle,3.568
renderer,bench_streaming_samples_per_cycle,0.622
renderer,cell_area_um2,1.37076e+06
renderer,core_area_um2,1.13926e+07
renderer,die_area_um2,1.13929e+07
renderer,excepted_endpoints,4478
renderer,exceptions,17
renderer,hold_slack_ns,0.05065
renderer,max_delays_ns,58.547
renderer,period_ns,8.547
renderer,power_mw,305.577
renderer,setup_slack_ns,0.093175
renderer,synth_cells,90081
renderer,timed_endpoints,52070
renderer,wire_length_um,6.84063e+06
